Bench and mutants
=================

The bench's eleven runs and the mutant check ran with the sign-off command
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

Survivors that remain
---------------------

These four stand with no test that reaches them, and are listed as weaknesses:

* ``u_pos.div_wait_q`` stuck at 1 and ``div_owner[1]`` stuck at 0 in the
  tracker's qualifier. Both let a unit take another unit's divider result. The
  sequencer never runs two divider users at once, so no input sequence shows
  them. The qualifiers guard against a sequencing fault that the design does
  not have.
* ``u_mbist.clock_enable`` stuck at 1. The MBIST clock then runs while idle,
  which costs power and changes no output.
* ``!job_waits`` stuck at 0 in the tracker's fetch block. It lets the loop
  update read a pen's sums while a chip update other than chip 0 is still
  pending. The update in progress already holds the fetch by its second term,
  so the bench's frames never show a difference.

The control-logic survivors (``y_complete`` and the case match on ``t_gnt`` in
the position unit) stay within the control bar.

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
