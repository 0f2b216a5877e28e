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
