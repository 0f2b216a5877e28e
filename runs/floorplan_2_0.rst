Floorplan trial for release 2.0: a 1,700 um core
================================================

Release 2.0 is to be a derivative of the chip on a smaller die, with a core
of 1,700 um (die 2,400 um) in place of 1,782 um. We took the present netlist,
the RTL of release 1.1 unchanged, through placement, the clock trees and
global routing on the smaller core, with the same six macro rows, central
channel and three bands. Every run is from the worktree at commit c59c04a
with uncommitted floorplan changes, on 4 threads, each in a build folder of
its own.

The core side is now a trial setting. ``CORE_SIDE`` in the environment (or
on make's command line) replaces the released 1,782 um in the settings, and
the die, the pad pitch, the seal ring width, the grid straps and the
floorplan check follow it. Without it the flow gives the released outline.
The floorplan is rebuilt whenever the side given to a build folder changes.

Rows, channel and bands
-----------------------

The macro stage reads the core from the floorplan and the macro sizes from
their LEFs, so nothing in it changed for the trial beyond a fit check and a
log of the rows and bands it draws.

* Width. The two columns are 2 x 784.48 = 1,568.96 um. The channel keeps its
  100 um and stays on the core's centre line, each column snapped outwards
  to the site grid. What is left goes to the two side edges: 14.88 and
  14.72 um on the 1,700 um core, against 56.16 and 56.00 um on 1,782 um.
* Halo. The 10 um halo is kept. Each side edge must hold at least one halo,
  so the columns need a core of 1,688.96 um across, and the stage stops with
  an error on anything narrower (a 1,680 um core stops 9.44 um short).
  1,700 um fits with 10.2 um to spare.
* Height. The six rows take 712.68 um and the two back-to-back gaps one cell
  row each, 3.78 um plus rounding. The rest is split between the bands in
  the released ratio of 270 to 480 to 270, since beta holds about
  27,000 of the 48,000 cells, and each row is put on the nearest cell row.
  The bands are at least 257 um high, far more than the two halos that the
  facing pin edges need.

Height does not bind. Width does, because the macros block Metal1 to Metal4
and every wire between two bands must pass a back-to-back row pair upright,
on Metal2 or Metal4, in the channel or in a side edge. That crossing width is
the core width less the two columns, 130.24 um at 1,700 um and 212.32 um at
1,782 um, whichever way it is split between channel and sides.

Results
-------

================================== ======================== ========================
figure                             1,700 um trial           1,782 um, released side
================================== ======================== ========================
core, um                           1,699.20 x 1,697.22      1,781.28 x 1,780.38
die, um                            2,400                    2,482
pad slot pitch, um                 110.0                    115.1
grid straps, TopMetal1 a net       22                       23 (VDD), 24 (VSS)
channel between columns, um        100.64                   100.16
side edges, um                     14.88 and 14.72          56.16 and 56.00
bands alpha, beta, gamma, um       257.04, 457.38, 259.22   279.72, 495.18, 281.90
band density, cells over band      50%, 58%, 51%            36%, 57%, 37%
nets past rows 2-3 and rows 4-5    467 and 375              395 and 288
placed utilization, with macros    68.4% (window 52-66%)    61.6%
WNS / TNS at placement, ns         +0.238 / 0 (tck)         +0.989 / 0 (core_clk)
WNS / TNS after the trees, ns      -2.355 / -2.355 (tdo)    +0.425 / 0 (tck)
WNS / TNS at global route, ns      -1.99 / -1.99 (tdo),     +0.47 / 0
                                   congested, no repair
global route                       failed, GRT-0116         passed
overflow Metal2, 3, 4, 5, tracks   13,183, 891, 4,821, 261  4,339, 331, 1,249, 93
gcell edges over capacity          7,266, 2,899 of them     3,066, all with free
                                   short of tracks          tracks
tightest area                      214% at (1929.6, 936.0)  142% at (2088.0, 964.8)
run time, s: place, trees, route   21, 36, 5 (stopped)      15, 26, 14
================================== ======================== ========================

Band density is the placed cell area of a band over its full width and
height. The crossing counts are nets with pins both above and below the row
pair in ``8_hold.def``, counted outside the flow. Overflow per layer is the
router's last congestion table, in tracks over the adjusted capacity. The
trial's slack at global route comes from a separate session on its
``8_hold.odb`` that routed with congestion allowed and did no repair, since
the flow stage stops at the error. Core_clk had +0.740 ns at placement,
+0.886 ns after the trees and +0.49 ns on those congested routes.

On the 1,700 um core the router gave up after 11 of its 50 extra
iterations, within 5 s, so no run had to be stopped::

    Metal2          286845         76573           26.69%             0 / 11 / 13183
    Metal4          727718        150823           20.73%             0 /  4 / 4821
    [ERROR GRT-0116] Global routing finished with congestion.

Nearly all of the overflow is upright and lies beside the two back-to-back
row pairs: 5,000 to 6,000 tracks in the channel at each pair, about 2,000
in the west edge and 1,000 to 1,600 in the east edge. In the picture
(``6_place.png``) the channel and the side edges beside the macro rows hold
almost no cells, so the overflow is wires passing through. The same places
carry most of the overflow on the released side, where they still have free
tracks. A second hot spot is the strip of about 54 um between A4 and T,
which is shut in by the two macros. T stands at the beta edge of its row, so
the cells that the placer puts in that strip leave it only at its two ends,
and 427 nets had 386 tracks there.

The smaller core also makes beta spill. Beta sits at 57 to 58% in both
runs, about the placer's density target once the halos and the channel
blockage are counted, so the cells that beta cannot hold go to alpha and
gamma. Counting the cells that keep their unit's name, alpha holds
28,000 um2 of the decorrelator and gamma 37,000 um2 of the position unit at
1,700 um, against 2,000 and 8,000 um2 on the released side. Their wires then cross the row pairs, 18 to 30% more of them
than at 1,782 um, through 39% less crossing width.

Smallest core
-------------

Three more sides bound the smallest core for the present netlist. Each ran
the same stages as the trial.

====== ========== ============== ================ ============================
side   crossing   nets past      placed           global route
       width, um  rows 2-3, 4-5  utilization
====== ========== ============== ================ ============================
1,700  130.24     467, 375       68.4%            failed, 2,899 edges short
1,740  170.56     427, 337       64.7%            failed, 436 edges short,
                                                  146% by the A4 and T strip
1,750  180.64     423, 355       64.4%            passed, 4,341 edges over,
                                                  139%, WNS +0.52 ns
1,760  190.24     413, 350       63.1%            passed, 3,729 edges over,
                                                  134%, WNS +0.32 ns
1,782  212.32     395, 288       61.6%            passed, 3,066 edges over,
                                                  142%, WNS +0.47 ns
====== ========== ============== ================ ============================

At 2.5 upright tracks an um (Metal2 and Metal4 at 0.48 um with the flow's
adjustments of 0.65 and 0.15), the nets past rows 2-3 used 143% of the
crossing width's tracks at 1,700 um, 100% at 1,740 um, 94% at 1,750 um and
74% at 1,782 um. With this arrangement and the present netlist the smallest
core that routed globally is 1,750 um (die 2,450 um), and 1,740 um failed,
so 1,700 um is missed by 40 to 50 um. The 1,750 um run is marginal: its
overflow is 70% above the released side's, and it was not routed in detail.
At 1,740 um the trees also left the reset recovery (the asynchronous group)
at -0.049 ns on 10 ends.

On 1,700 um the derivative's netlist will route past the row pairs only if
at most about 305 nets cross the busier pair, which is 94% of the 326
upright tracks there, against 467 now. A smaller netlist lowers that count
only as far as beta stops spilling into the outer bands.

Failed or unchecked
-------------------

* Global routing fails on the 1,700 um core (GRT-0116), and the placed
  utilization, 68.4%, is outside the window of 52 to 66% of the settings, so
  ``make check-floorplan`` fails on it. All other floorplan checks pass,
  among them the new outline and channel checks.
* tdo misses by 2.355 ns after the trees on the 1,700 um core. The scan
  stitch had joined the tdo_en register's output to the tdo register's scan
  input, so the net behind the pad had two loads, and the step that puts the
  tdo registers beside the pad stopped there. tdo_en stayed in gamma, about
  1,100 um from the pad. This comes from the placement and stitch order, not
  from the core itself, and the flow was not changed for it.
* Not tried: bands sized to the cell area of their units, fences that keep
  the beta units in beta, and T put against the back edge of its row (or a
  blockage in the strip under it). Each would lower the crossing count or
  remove the A4 and T strip, and each changes the released floorplan too.
* No run reached detailed routing, the hold stage at global route or
  sign-off. Sign-off's outline goals still give the released die of
  2,482 um.
* The released side gives a core of 1,781.28 um across in this flow, one
  site less than the 1,781.76 um of the specification.

Commands
--------

The trial, from synthesis to global routing (the ``9_groute`` stage)::

    make LAYOUT_THREADS=4 PECTOLITE_BUILD=build/core_1700 CORE_SIDE=1700 synth floorplan place cts
    make LAYOUT_THREADS=4 PECTOLITE_BUILD=build/core_1700 CORE_SIDE=1700 build/core_1700/9_groute.odb
    make LAYOUT_THREADS=4 PECTOLITE_BUILD=build/core_1700 CORE_SIDE=1700 check-floorplan

The released side in the same setup::

    make LAYOUT_THREADS=4 PECTOLITE_BUILD=build/core_1782 synth floorplan place cts build/core_1782/9_groute.odb

The bounding runs took the trial's netlist::

    make LAYOUT_THREADS=4 PECTOLITE_BUILD=build/core_1750 NETLIST=build/core_1700/synth.v CORE_SIDE=1750 \
        floorplan place cts build/core_1750/9_groute.odb

and the same with 1740 and 1760 in place of 1750.

Fenced bands: a 1,719 um core
-----------------------------

The planned core of about 1,719 um (die 2,420 um, design review D12) was
tried again on the present netlist, with the floorplan changes that the
review named. Every run below is from the worktree at commit 63a5ecd with
uncommitted changes to the flow, on 4 threads and in a build folder of its
own, with the netlist that synthesis gives at that commit (48,163 cells,
the same file as the earlier trial's). Each was judged at global route, and
none was routed in detail.

Cause
~~~~~

Beta's units did not stay in beta on any earlier side. On the released
outline the placer put most of the matrix unit in alpha and half of the
tracker in gamma, with the MBIST controller, the TAP and the lane A receiver
beside the gamma pads. The cells below are counted in ``8_hold.def`` of the
earlier 1,782 um run, each cell taking the unit of its nearest named
neighbours.

================ ======== ======= ======== ======= ========
unit             alpha    rows    beta     rows    gamma
                          2-3              4-5
================ ======== ======= ======== ======= ========
matrix unit      8,230    787     2,149    0       0
tracker          0        0       2,614    592     3,262
MBIST            4        0       14       3       971
lane A receiver  3        8       10       4       814
TAP              6        4       14       6       666
================ ======== ======= ======== ======= ========

Beta's units hold 833,000 of the 946,000 um2 of placed cells (88%), so the
band heights of 270, 480 and 270 um could not hold them, and the wires of a
spilled unit cross the back-to-back rows on their way home. The crossing
count is therefore set by the split of the logic between the bands, not by
the netlist's real interface between them.

Fix
~~~

The flow now gives every cell a band and fences it there
(``flow/bands.tcl``, used by the macro and placement stages).

* Band of a cell. Registers, SRAMs and a few modules keep their unit's name
  after synthesis, and ``band_units`` in the settings names the units of
  alpha and gamma (the SRAM wrappers of their rows, the lane B receiver and
  the AFE outputs), with beta for the rest. Every other cell takes the band
  of most of its labelled neighbours, one net step at a time, over nets of
  at most 32 pins. Single cells then move between beta and the other bands
  wherever that lowers the number of nets that join two bands. The SRAMs
  must be seeds as well, or the correlator slice adders between an SRAM's
  output register and its input pins are split between alpha and beta.
* Band heights. Each band gets its two halos and a share of the remaining
  height in proportion to its cell area, but never less than 110 um
  (``band_min_height``). On 1,719 um that gives 109.62, 774.90 and
  108.02 um.
* Fences. Each band is an inclusive region over the band itself and the free
  parts of the two macro rows that face it (the strip in front of T and the
  part of row 3 beside M). The channel and side edges beside the macro rows
  stay outside every fence. The groups are filled before global placement,
  after the scan swap. The legalizer keeps a cell without a group out of the
  fences, so the cells that placement, scan stitching and repair add join
  the fence they stand in before each legalization, and the fences are
  removed once the placement is legal.
* T stands against the back edge of row 4, on a row boundary, so the 54 um
  strip in front of its pins opens onto beta.
* The tdo registers leave their fence to stand beside the pad, and go back
  to it where the pad faces no fence (on 1,700 um the piece of row beside
  the pad was too narrow for them, and legalization failed).

``make check-floorplan`` now also prints the nets past each back-to-back row
pair against the upright tracks beside it. This is a note, not a check,
because the 1,700 um run below routed with 102% of those tracks taken.

Results
~~~~~~~

The crossing counts are nets with pins both above and below the row pair in
``8_hold.def``, as in the earlier trial. Overflow is the router's first
summary line (gcell edges over the adjusted capacity, by how many tracks,
and how many of them have no free track left). Placement slack is core_clk
in ``6_place_timing.rpt``, the tree figure is the worst group in
``8_hold_timing.rpt``, and the global route figures are from the end of the
global route stage, after its repair.

======= ====== ============================ =========== ============================ ======== ============ ============= ============
run     side   flow                         nets past   overflow at global route     tightest placement    after the     global route
                                            rows 2-3,                                area     WNS / TNS,   trees, worst  WNS / TNS,
                                            4-5                                               ns           group, ns     ns
======= ====== ============================ =========== ============================ ======== ============ ============= ============
before  1,700  earlier trial, c59c04a       467, 375    failed, GRT-0116, 2,899      214%     +0.740 / 0   -2.355 (tdo)  not reached
                                                        edges short
before  1,750  earlier trial                423, 355    4,341 edges, 10,218 tracks,  139%     +0.806 / 0   +0.470 (tck)  +0.52 / 0
                                                        all with free tracks
before  1,782  earlier trial                395, 288    3,066 edges, 6,012 tracks,   142%     +0.989 / 0   +0.425 (tck)  +0.47 / 0
                                                        all with free tracks
F1      1,719  fences, heights by area,     423, 260    7,947 edges, 22,803 tracks,  138%     -2.157 /     +0.294 (tck)  -1.11 /
               T at the back edge                       8 short, 457 short after              -171                       -39.83
                                                        repair
F2      1,719  F1, 110 um floor, moves      406, 279    2,291 edges, 5,409 tracks,   109%     -6.483 /     -0.972        -1.16 /
               that lower the cut                       all with free tracks                  -779         (core_clk)    -23.67
F3      1,719  F2, SRAMs as seeds           318, 226    1,704 edges, 2,759 tracks,   100%     -2.109 /     +0.168 (tck)  +0.30 / 0
                                                        all with free tracks                  -554
F3      1,782  the same                     312, 242    2,366 edges, 4,095 tracks,   109%     -2.084 /     -0.845 (tck)  -0.72 / -0.72
                                                        all with free tracks                  -129                       (tdo)
F4      1,719  F3, T on a row boundary,     321, 249    2,694 edges, 4,229 tracks,   105%     -3.383 /     +0.319 (tck)  +0.43 / 0
               tdo registers back in                    all with free tracks                  -554
               their fence
F4      1,700  the same                     332, 244    2,993 edges, 4,818 tracks,   110%     -12.342 /    +0.189        +0.45 / 0
                                                        all with free tracks                  -6,276       (core_clk)
F4      1,782  the same                     298, 242    2,223 edges, 3,712 tracks,   107%     -2.902 /     +0.268 (tck)  +0.48 / 0
                                                        all with free tracks                  -466
F4      1,690  the same                     none        not reached, legalization    none     none         none          none
                                                        failed (DPL-0036)
======= ====== ============================ =========== ============================ ======== ============ ============= ============

F1 moved beta's cells home, and the nets past rows 4-5 fell to 260, but its
bands of 68 and 59 um could not carry the wires that run along them to the
channel and the west edge. Most of its overflow lay there, 6,450 tracks
along alpha and 5,429 along gamma, and the floor of 110 um in F2 removed
it. Labelling the SRAMs in F3 cut the nets that join alpha and beta in the
band split from 407 to 367 (counted outside the flow on F1's
``5_grid.odb``), and the crossings past rows 2-3 from 406 to 318. F4 is F3 with the two small
corrections above, and its differences from F3 at 1,719 um (1,704 against
2,694 edges over) are of the size that a changed placement gives.

The congestion report places the overflow as follows, in tracks over the
capacity summed over the gcells of each area (west edge, channel and east
edge beside the row pairs, and the length of the two thin bands).

================================ ============== ==============
area                             before, 1,750  F4, 1,719
================================ ============== ==============
rows 2-3, upright, west edge     1,783          43
rows 2-3, upright, channel       2,274          1,261
rows 2-3, upright, east edge     633            3
rows 4-5, upright, west edge     448            0
rows 4-5, upright, channel       1,932          1,034
rows 4-5, upright, east edge     1,236          3
alpha, along the band            96             499
gamma, along the band            23             389
================================ ============== ==============

The tightest area of F4 at 1,719 um is 105% at (964.8, 1857.6) um, in alpha
over the left column. With the final flow the smallest core
that routed globally is 1,700 um (die 2,400 um), and 1,690 um did not reach
global routing, since its fenced rows were 1,006 sites short at 69.7%
utilization. The released outline routes with less overflow than before
(2,223 against 3,066 edges over, 107% against 142%), and ``make
check-floorplan`` and ``make check-placed`` pass on it.

Failed or unchecked
~~~~~~~~~~~~~~~~~~~

* No run reached zero overflow. Every fenced run from F2 on ended with all
  edges within their free tracks, as the released side did before, but with
  1,700 to 3,000 edges over the adjusted capacity. None was routed in
  detail, so whether the detailed router clears them is unknown.
* Placement slack is far from met on every fenced run, -2.1 to -3.4 ns on
  1,719 um and -12.3 ns on 1,700 um, against +0.8 ns before. The worst paths
  run from the correlator's select registers (``proc_set``, ``sel_a``,
  ``group_sign``) through the slices to the decorrelator's ``x_q`` registers
  or to the SRAM inputs, and cross rows 2-3 several times where the band
  split cuts a cone. The clock tree stage's repair meets them (+0.32 ns
  worst group on 1,719 um), and global routing ends with +0.43 ns and no
  negative slack. Hold there is +0.26 ns in normal operation, and the test
  modes were not timed on the global routes.
* F3 at 1,782 um left tdo 0.845 ns short after the trees, which F4 met with
  0.268 ns. We did not trace the difference.
* Of the CI flow's checks, only ``check-floorplan`` and ``check-floorplan-bad``
  (on F4 at 1,782 um) and ``check-placed`` (on F4 at 1,719 and 1,782 um) were
  run. Equivalence and the early sign-off run on the placed layout were
  not, and the released outline, whose bands and fences change with the
  flow, was neither routed in detail nor signed off.
* The utilization window of 52 to 66% fails on 1,719 um (66.9%) and 1,700 um
  (68.6%) with the present netlist. The derivative's netlist has not been
  tried.
* The specification still gives bands of about 270, 480 and 270 um (Floorplan,
  Sizes), which the flow no longer draws.
* The band split counts nets, not wire length or timing, and single moves
  stop at a local minimum. The 367 nets that join alpha and beta are about
  twice the 128 bits of read data that slices 0 and 1 pass to the
  decorrelator with their few tens of control nets, which a better split
  could approach.

Commands
~~~~~~~~

Synthesis ran once, on the 8 threads of its script, and every layout took
its netlist. The build folders lay outside the worktree, and are shown here
under ``build/``::

    make LAYOUT_THREADS=4 PECTOLITE_BUILD=build/synth synth
    make LAYOUT_THREADS=4 PECTOLITE_BUILD=build/fence_1719 NETLIST=build/synth/synth.v \
        RTL_LIST=build/synth/rtl.f CORE_SIDE=1719 floorplan place cts build/fence_1719/9_groute.odb

and the same with 1700, 1690 and 1782 in place of 1719. The floorplan check
ran on ``8_hold.def`` with ``CORE_SIDE`` set to the run's side::

    CORE_SIDE=1719 python3 scripts/check_floorplan.py --def build/fence_1719/8_hold.def --settings flow/settings.tcl

The derivative's netlist
------------------------

The frozen release 2.0 RTL gives 1.635 mm2 of cells and macros and, at 56%,
a core of 1,709 um. With the banded floorplan of F4 its layout R6 reached
global routing with 1,705 gcell edges over their adjusted capacity and none
short, routed with no DRC or antenna violation, and placed at 61.8%
(runs/closure_2_0.rst).
