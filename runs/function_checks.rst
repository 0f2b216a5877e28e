Bench and mutants
=================

The bench's runs and the mutant check ran with the sign-off command
(``--only lock,design,bench,mutants``) on the RTL of the commits named below.

First mutant run
----------------

On commit 1803626, before any mutant had been drawn, every bench run passed in
the bench's own Verilator build, but the mutant check refused to start:

    error run: with no mutant on, run test=singular of pectolite_tb does not
    pass on the RTL as Yosys reads it: ... register 11 reads 0000 after the
    case writes, expected 0001

Runs ``singular`` and ``spi`` failed there because CODE writes were lost. The
register file held the 16 codes in one packed vector written through a
variable part-select inside the asynchronous-reset process. The RTL as the
mutant flow reads it did not keep those writes. We moved the codes into a plain
array of 16 registers, which both readings agree on, and both runs passed.

Survivors and the tests that followed
-------------------------------------

With the bench passing, 23 of 30 mutants over all modules were caught (76.7%,
bar 85%), and the control set passed. Three survivors could be reached by a
better test:

* ``u_sram_m.men`` stuck at 1 at the macro pin. Assertions are not part of the
  mutated RTL, so the wrapper's BIST-enable assertion could not see it. The
  project's SRAM models now check the datasheet rule at the macro pins and
  print BENCH FAIL when an enable is high around a change of BIST_EN.
* ``u_rx_b.marker_err`` stuck at 0. No case had a lane B marker error. The
  markers case now carries one inside the frame that lane A already leaves
  invalid, so the reports stay the same and the bench's STATUS check must see
  the lane B bit.
* ``u_rst_adc`` bypassed. The specification now states that the receivers take
  no word at the first two adc_clk edges after rst_n, and the resets run puts a
  frame marker there and expects that frame to be lost. With the synchronizer
  bypassed in a copy of the RTL the run failed as it should:

      BENCH FAIL 2704774.8 ns: a frame reported 60105 cycles after rst_n: the
      marker at the first adc edges was taken

============================= ================ ================
figure                        commit 1803626   commit d54604b  
============================= ================ ================
mutants caught, all           23 of 30         26 of 30
mutants caught, control       passed           passed
bench runs passing            11 of 11         11 of 11
============================= ================ ================

Hold latch clear, commit 95fe6bd
--------------------------------

Once the SPI host waited four core cycles after rst_n before its first
transfer, the mutant that ties ``cs_n`` low in the hold latch's clear
(``rst_n || cs_n``) survived: the bench had caught it only because every first
transfer started in the instant of the reset release. The spi run now starts
one write in that instant and expects it to be taken. On a copy of the RTL
with the mutation:

    BENCH FAIL ... write starting as rst_n rises: register 05 reads 0000,
    expected 0033

The mutant check on the frozen RTL then caught 26 of 30 over all modules
(86.7%, bar 85%) and 18 of 20 in control logic (90%, bar 70%), with 4 more
proved equivalent. The survivors of that draw change nothing at the pins; each
was probed in a copy of the RTL with a check on the exact condition where it
would differ, over all eleven runs and an extra run that starts MBIST, a soft
reset and an enable change at 12 points after a frame end. None fired.

================================= ==============================================
survivor                          why no pin shows it
================================= ==============================================
position unit, ``div_wait_q``     the divider finishes only while the unit
stuck at 1                        waits; interrupted divisions end with the
                                  unit's clock off (MBIST) or in reset
MBIST ``clock_enable`` stuck at 1 the idle MBIST logic changes no register
divider owner in the tracker's    the tracker and the position unit never
qualifier                         divide at once (specification, Processing
                                  schedule)
tracker ``!job_waits``            the pending chip update starts about 4
                                  cycles before the loop's first read
position unit ``div_den``         taken only at the divider start, by which
                                  time the mutant has loaded the same value
position unit ``peak_pen``        the grant of the same pen's X read comes
                                  just before, so the pen is unchanged
================================= ==============================================

MBIST faults, the IRQ race and the MBIST clock
----------------------------------------------

These runs were made with the RTL of ee43215 unchanged, and the tests below
landed with the own check ``make mbist-clock`` after the release run of
50df807.

Two hazards had no test that could fail on them. A March element whose reads
are not compared, or a background whose pattern is replaced by another, keeps
the run length and leaves a fault-free memory passing, so the mbist run could
not see it. Dropping a whole element or background was caught only through
the run length or through words read before they were written. The IRQ clear
sweep of the spi run landed near the publication but never proved that one
clear fell in the same core cycle, and with the clear given priority over the
publication the spi run still passed.

The SRAM models now hold a fault set, selected by ``+sram_faults=march``, and
the new run ``mbist_faults`` checks the fail flag and the first failing
address of all twelve macros:

====== ================================================= ================ ==========
macro  fault                                             needed           first fail
====== ================================================= ================ ==========
A0     coupling, bit 12 of 36 rising sets bit 12 of 38   element 1        38
A1     coupling, bit 40 of 88 falling clears that of 90  element 2        90
A2     coupling, bit 2 of 144 rising sets bit 2 of 142   element 3        142
A3     coupling, bit 62 of 198 rising clears that of 200 element 4        200
A4     coupling, bit 30 of 248 falling sets that of 250  element 5        250
B0     neighbourhood, bit 4 of 20 reads 1 beside 0 0 0   solid            20
B1     neighbourhood, bit 9 of 45 reads 1 beside 1 1 1   checkerboard     45
B2     neighbourhood, bit 17 of 102 reads 1 beside 1 1 0 row stripes      102
B3     neighbourhood, bit 33 of 150 reads 0 beside 1 1 0 column stripes   150
B4     none                                                               passes
M      bit 30 of 131 cannot rise                         any read         131
T      bit 0 of 63 stuck at 1                            any read         63
====== ================================================= ================ ==========

The neighbours are the same bit one address below and above, then the other
bit of the pair in the same word. The coupling victims sit at even addresses
and even bits, where every background stores the data value itself, so the
element order alone decides which read sees them. The neighbourhood patterns
occur only in the last read element and only under one background. Element 0
is needed by every macro, because without it the first reads find words that
were never written. We chose the set with a small model of the controller's
operation order that was run from every start value of the cells involved,
and the first failing addresses are the bench's expected values.

For the IRQ race the spi run now measures the delay from spi_cs_n to the fall
of irq for one clear. It then aims one clear at each of the next three
publications, which are predicted from the last one, landing one cycle before,
in the same cycle and one cycle after (interface, Interrupt). A low pulse of 8 cycles for the early clear
and none for the one in the same cycle show that the aim was exact:

    NOTE 2104092.2 ns: clear -1 cycles from a publication, 1208.8 ns after spi_cs_n: 1 irq falls
    NOTE 2349852.2 ns: clear 0 cycles from a publication, 1208.8 ns after spi_cs_n: 0 irq falls

Each hand patch was applied to a copy of the RTL outside the repository, and
each was selected in its own run. The bench before this change is the one of
commit ee43215.

=================================== ================= =====================
patch in the RTL copy               bench of ee43215  bench now
=================================== ================= =====================
none                                pass              pass
background 0, 1, 2 or 3 skipped     fail, run length  fail, B0 to B3
background pattern replaced by the  pass              fail, B0 to B3
next one's, for each of 0 to 3
element 0 to 5 skipped              fail              fail
reads of element 1 to 4 not         pass              fail, A0 to A3
compared
reads of element 5 not compared     pass              fail, A4 and B0 to B3
clear wins over the publication     pass              fail, spi run
=================================== ================= =====================

With the clear given priority the spi run fails as it should:

    BENCH FAIL 2349852.2 ns: clear 0 cycles from a publication: irq 0, IRQ reads 0800, expected 0801

The MBIST clock cannot be watched by the sign-off bench, which must not reach
inside the design. An own check (``tb/mbist_clock_tb.sv``) counts the edges of
the gated MBIST clock for 2,000 idle cycles after reset, over one MBIST run
through the TAP and for 2,000 idle cycles after it. The clean RTL gives
10,250 edges, all inside the run. With ``clock_enable`` tied high the check
fails, which is also its bad input (tests/cases, ``mbist_clock_always``):

    BENCH FAIL 15348.8 ns: after reset: the MBIST clock ran 1999 edges in 2000 idle core cycles

The mutant check counts only the sign-off bench, so this survivor stays in its
figures. The whole run ``--only lock,design,bench,coverage,mutants`` passed:

============================= ================ =====================
figure                        commit 95fe6bd   RTL of ee43215
============================= ================ =====================
bench runs passing            11 of 11         12 of 12
bench run time, all runs      20.5 s           18.0 s
lines covered                 98.7%            98.7%
branches covered              95.0%            95.0%
mutants caught, all           26 of 30         26 of 30
mutants caught, control       18 of 20         18 of 20
hand patches caught           10 of 21         21 of 21
============================= ================ =====================

Gate-level runs of the new run and of the changed spi run were not made.

Survivors that remain
---------------------

The draw is the same as at commit 95fe6bd, because the RTL has not changed.
None of these six can be seen at the pins, so each stays as a weakness:

* ``u_pos.div_wait_q`` stuck at 1. The divider finishes only while the unit
  waits, and an interrupted division ends with the unit's clock off (MBIST)
  or in reset.
* ``div_owner[1]`` stuck at 0 in the tracker's qualifier. The tracker and the
  position unit never divide at once (specification, Processing schedule).
* ``u_mbist.clock_enable`` stuck at 1. The idle MBIST logic changes no
  register. The own MBIST clock check above sees it.
* ``!job_waits`` stuck at 0 in the tracker's fetch block. The pending chip
  update starts about 4 cycles before the loop's first read.
* ``y_complete`` inverted for ``div_den`` in the position unit. The
  denominator is taken only at the divider start, by which time the mutant
  has loaded the same value.
* The case match on ``t_gnt`` for ``peak_pen``. The grant of the same pen's X
  read comes just before, so the pen is unchanged.
