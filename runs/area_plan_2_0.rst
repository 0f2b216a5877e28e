Area plan for release 2.0: where the standard cells are
=======================================================

Release 2.0 is to be the same chip on a smaller die, so we broke the
synthesized standard-cell area down by unit before any RTL change. The run
is ``make area-units`` at commit 563c5e8 (the folded release 1.1 RTL), a
synthesis with every module kept and logic optimized across their borders,
read by ``scripts/area_units.py``. It took 12 s on 4 threads.

The units add up to the run's own total (48,584 cells, 3,045,927.0 um2 with
macros and pads). Its standard cells, 48,444 of 747,584 um2, are 0.33% over
the flat synthesis (48,163 cells, 745,144 um2), within the 1% that the
script allows. The plan and the chosen changes stand in the specification
(Size, Area plan of release 2.0).

Units
-----

Own cells of each unit, children aside, in um2. "hold" is the logic in front
of registers that keep their value; "arrays" the per-pen words and lane
vectors held in flip-flops.

===================== ======= ======== ====== ======== ======== ======== ========== ======
unit                  cells   area     regs   reg area hold     arrays   arithmetic read
===================== ======= ======== ====== ======== ======== ======== ========== ======
matrix unit           9,651   138,845  1,220  59,777   14,358   21,947   27,604     5,177
position unit         6,811   118,879  1,483  72,663   22,828   55,651   4,848      8,448
offset tracker        5,521   97,646   1,187  58,152   17,647   34,488   5,961      3,544
MAC lane 0            2,671   40,580   397    19,450   5,136    12,541   9,689      1,897
MAC lanes 1 to 3      8,036   122,041  1,188  58,237   15,424   37,623   29,193     5,664
decorrelator          2,915   30,832   80     3,919    927      0        208        0
core glue             2,110   19,443   2      98       18       0        3,595      7,358
register file         859     15,686   198    9,700    2,323    4,703    470        894
divider               1,094   14,999   123    6,027    1,593    0        1,604      0
correlator            871     12,922   120    5,891    1,280    0        1,383      2,579
correlator slices (5) 2,043   20,573   0      0        0        0        16,254     0
TAP                   652     11,528   145    7,103    2,708    0        82         0
ADC FIFOs (2)         916     18,676   268    13,129   3,858    11,365   686        0
SRAM wrappers (12)    2,002   47,038   736    36,058   0        0        775        741
rest                  2,292   37,895   402    19,672   2,563    0        2,006      938
total                 48,444  747,584  7,549  369,877  90,662   178,319  104,357    37,240
===================== ======= ======== ====== ======== ======== ======== ========== ======

The rows are sums over the run's ``area_units.csv``. "rest" holds the MBIST
controller and its twelve collars, the ADC receivers, the AFE outputs, the
sequencer, the SPI target, the T arbiter, the clock gates, the synchronizers
and the chip level.

Method and limits
-----------------

* Hold logic is found in the netlist as cells that feed a register its own
  output when no load comes. Synthesis builds almost none of it from
  ``mux2`` (three in the flat netlist): 2,898 registers have ``a22oi_1`` with
  an inverter (47,214 um2) and 1,839 ``nand2_1`` with ``o21ai_1`` (30,030
  um2). Of 5,612 registers with an enable in the RTL, 5,338 have hold logic
  found, and the rest have their enable merged into counters or state
  machines.
* An enable group is the set of held registers whose hold condition is the
  same function. The largest are the tracker's snapshot (198 registers), its
  peaks (112), the position unit's report word (61), and one 256-register
  group in each lane for its vector.
* Read multiplexing counts logic that joins two words of one array at one bit
  position. Arithmetic counts XOR and XNOR cells and the gates within four
  levels of them. Both are estimates: compares without XOR, shifters and
  clamps count as "other", and logic that synthesis moved across a border is
  counted where it sits (most of the position unit's read multiplexers sit in
  the core glue).
* The decorrelator's own 25,777 um2 of "other" is, by the RTL, its sixteen
  scaling shifters with clamps; the netlist does not show that by itself.

Unit costs
----------

Synthesized 16-word arrays with write decode and read multiplexer, in um2 a
bit (``python3 variants.py`` and the cost script in the run's ``costs``
folder, not committed, since the variants are throwaway modules):

====================== ======================= ========================= ==========================
word width             flip-flops, hold logic  flip-flops, a clock gate  ``dlhrq_1`` latches, a
                                               a word                    clock gate a word
====================== ======================= ========================= ==========================
16 (lane vector)       79.6                    61.0                      39.8
24                     79.2                    60.2                      39.2
44 (tracker word)      78.8                    59.0                      38.2
72 (position word)     78.9                    58.7                      37.8
====================== ======================= ========================= ==========================

These are synthesis areas only. Timing, layout, the latch write path, scan
and hold at the latch gates were not measured in these variants.

RTL changes of release 2.0
--------------------------

The changes A1 to A5 landed one unit at a time, each with a lockstep bench
that runs the unit beside its released form (``make lockstep``) and the
locked bench with mutants and coverage (``make test``). Figures are
synthesis areas of standard cells in um2. A1, A3 and A4 are read off the
flat netlist before and after the change, A2 off the kept build, and A5 off
the two flat builds of the frozen RTL with and without clock gates
(``make area-units`` prints both).

====== ========== ========== ============================================================
change plan       synthesis  notes
====== ========== ========== ============================================================
A1     38,900     44,049     one 256-bit word a lane behind one gate; load decoded into a
                             register a lane
A2     30,500     33,966     three arrays (previous, best/left/peak, right); best and
                             previous read a stage early with a bypass (D7, D8)
A3     18,100     18,461     ``k``, ``latch``, ``snap``, ``next_peak``; ``k`` written from the
                             tracker's own registers, ``next_peak`` write deferred at a
                             frame start (D10)
A4     15,900     20,608     pivot products enter the row a cycle after M, row map reads
                             masked (D14)
A5     19,000     22,150     228 gates in 63 groups (runs/clock_gate_groups.csv)
total  122,400    139,234
====== ========== ========== ============================================================

The frozen RTL (5227254) synthesizes flat to 38,239 cells and 603,234 um2 of
standard cells, 141,910 um2 less than the folded release 1.1 (745,144 um2).
The per-change figures add up to 139,234 um2, and the rest is synthesis
moving logic between units. The post-freeze change to plain ``always_latch``
words (runs/closure_2_0.rst) gives 38,210 cells and 603,000 um2 at synthesis.

Units after the changes, from the kept build without clock gates (41,733
cells, 628,266 um2). Registers count flip-flops and latches:

===================== ======= ======== ====== ======== ========
unit                  cells   area     regs   reg area hold
===================== ======= ======== ====== ======== ========
matrix unit           8,052   116,359  1,249  51,442   6,909
position unit         4,754   79,982   1,515  49,486   4,108
offset tracker        4,207   73,242   1,201  45,948   8,123
MAC lane 0            2,106   30,211   397    13,882   956
MAC lanes 1 to 3      6,306   90,673   1,188  41,517   2,854
decorrelator          2,997   31,106   80     3,919    915
core glue             2,094   19,137   2      98       18
register file         883     15,858   198    9,703    2,348
divider               1,122   15,155   123    6,026    1,363
correlator            854     12,942   120    5,888    1,206
correlator slices (5) 2,055   20,781   0      0        0
TAP                   654     11,573   145    7,103    2,724
ADC FIFOs (2)         909     18,638   268    13,129   3,832
SRAM wrappers (12)    2,029   47,350   736    36,056   0
rest                  2,711   45,259   402    19,674   2,411
total                 41,733  628,266  7,624  303,871  37,767
===================== ======= ======== ====== ======== ========

"rest" now also holds the 240 word gates of the arrays. The matrix,
position and tracker units together fell from 355,370 to 269,583 um2.

What was run on each change and what was not:

* Every lockstep bench passes on three or more seeds and fails on its bad
  input (tests/cases/lockstep_*). The matrix unit's run does not see the
  unit clock enable term of the word enables, because every clock stop there
  is followed by ``init``, and removing the position unit's bypass alone
  passes in zero-delay simulation, where an open latch gives the same value.
* ``make test`` passed after the integration: bench 18 of 18 items, coverage
  98.7% of lines and 95.0% of branches, mutants 26 of 30 and 18 of 20. The
  survivors are listed in runs/closure_2_0.rst.
* No formal equivalence of a changed unit with its released form was run.
  The sign-off equivalence and RTL checks compare the netlist with the new
  RTL only.
