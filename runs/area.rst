Placed area by cause, L14 and L15
=================================

Layout L14, flow of commit 11d9b69, places 987,932 um2 of standard cells,
where the synthesized netlist holds 746,292 um2. The growth of 241,640 um2
(32.4%) takes the core from 56.1% full with the macros at RTL freeze to
63.7%. One point of utilization is about 31,700 um2 of cells. Synthesis
reports 745,957 um2 for the same cells by their Liberty areas. The breakdown
uses the LEF outlines, as placement does.

Method
------

``make area-breakdown PECTOLITE_BUILD=build/pectolite_l14`` lists the cells
of each stage database (4_scan, 6_global, 6_stitch, 6_place, 7_cts, 8_hold,
9_groute) and follows every cell name from the synthesized netlist to the
routed database 11_eco. The scan stitch and the repair on global routes both
add cells, so 6_stitch and 9_groute are read too. The table goes to
``area_breakdown.rpt`` in the build folder. Each database took under a second
to read, and the whole target about 4 s.

* A cell added after synthesis is classed by the name that the step which
  made it gives (rebuffer, fanout, load_slew, hold, clkbuf and so on), tie
  cells by their master and the pin they drive. It counts at its routed size
  under the first stage that holds it.
* A synthesized cell that changes master is resizing of the stage that
  changed it, except the scan swap. A synthesized cell that disappears
  counts negative at its synthesized size.
* Fill cells, pads and macros are listed apart.

The target fails when a routed cell matches no class or more than one, when
the classes differ from the placed cell area by more than 0.01 um2, or when
cells and macros differ from the router's own design area by more than
1 um2. ``make area-breakdown-bad`` runs it on a copy of the routed database
with one rebuffer cell renamed, and on a design area report with its last
three digits zeroed. Both fail as they must::

    FAIL area_breakdown unclassified 1: {spare_cell_7127 (sg13g2_inv_4)}
    FAIL area_breakdown total 2019714.7 um^2 placed with macros, 2019000 um^2 reported

Breakdown
---------

Counts in brackets are synthesized cells whose master changed, once for each
stage that changed it. The last column gives layout L15, the flow of commit
c0daf7a with shared tie cells, from the same target on its build folder.
L15 also has one clone of the tck clock inverter (11 um2) in a class of its
own.

========================= ======= ======== ====== ==================== ==================
class                     cells   area um2 growth stage                L15 cells / um2
========================= ======= ======== ====== ==================== ==================
synthesized netlist       48,121  746,292         synthesis            48,121 / 746,292
scan flops                (7,548) 109,561  45.3%  4_scan               (7,548) / 109,561
scan enable tree          802     5,931    2.5%   6_stitch             922 / 6,788
scan output muxes         6       111      0.0%   6_stitch             6 / 111
lockup latches and ties   16      290      0.1%   6_stitch             16 / 290
tie cells                 7,126   51,718   21.4%  6_global             2,685 / 19,487
rebuffer                  7,786   60,641   25.1%  6_global, 6_place    7,905 / 62,504
fanout                    1,229   9,304    3.9%   6_place to 9_groute  622 / 4,678
load_slew                 337     3,789    1.6%   6_place to 11_eco    326 / 3,841
max_cap and wire          5       44       0.0%   6_place, 11_eco      6 / 73
remap                     394     4,092    1.7%   7_cts, 9_groute      547 / 5,585
clock tree                1,757   25,567   10.6%  7_cts                2,118 / 26,285
SRAM clock branch         16      290      0.1%   7_cts                16 / 290
hold buffers              262     3,003    1.2%   6_place to 11_eco    235 / 2,840
antenna diodes            10      54       0.0%   9_groute, 11_eco     6 / 33
resizing                  (3,258) 3,181    1.3%   6_global to 11_eco   (3,131) / 3,930
synthesis buffers removed -3,811  -32,398  -13.4% 6_global to 7_cts    -3,874 / -32,764
synthesis gates removed   -325    -3,536   -1.5%  6_global to 9_groute -383 / -4,102
growth                    15,610  241,640  100%                        11,154 / 209,438
placed standard cells     63,731  987,932         11_eco               59,275 / 955,730
fill cells, apart         93,891  914,137         11_eco               94,101 / 946,338
========================= ======= ======== ====== ==================== ==================

The cells present at 6_global and at 11_eco, from the same report, give the
figures by name at those stages::

    6_global     tie cells                        7126      51717.7
    6_global     rebuffer                         9147      70716.2
    11_eco       scan flops                       7548     480028.6
    11_eco       fanout                           1229       9304.2
    11_eco       load_slew                         337       3788.5
    11_eco       clock tree                       1757      25566.7
    11_eco       hold buffers                      262       3002.8

Needs of the design
-------------------

* Scan. Every flop becomes its scan twin, 14.5 um2 larger on average, which
  is 109,561 um2 and the largest single cause. With the enable tree, the
  output muxes and the lockup latches, scan adds 115,893 um2 (48% of the
  growth). The stitch builds the enable tree as 1,079 buf_4 cells (15,662
  um2) at a fanout of 8. Placement repair keeps 802 of them at smaller
  sizes (5,931 um2), and repair adds 594 buffers of its own (3,398 um2), so
  the tree ends at 9,329 um2.
* Fanout limit of 8. On the 2,607 nets that repair buffered, the trees hold
  11,431 buffers and inverters (87,924 um2), where a fanout of 8 needs at
  least 5,360, about 38,900 um2 at the smallest buffer. The repair cells add
  73,777 um2, and the 3,811 synthesis buffers that placement took out give
  32,398 um2 back, so buffering grows the area by 41,379 um2 net. That is
  close to the fanout minimum, but the trees have twice the cells the limit
  asks for.
* Clock tree. The tree takes 25,857 um2 with the SRAM branch. Its 1,435 leaf
  buffers (16,767 um2) serve about 7,560 clock pins, where clusters of 8
  would need about 945. We did not trace how much of the difference the
  60 um cluster diameter makes. The upper levels are 322 cells (8,800 um2),
  mostly buf_8 and buf_16.
* Hold. 262 cells of 3,003 um2 (1.2%), 104 of them from the scan-test hold
  stage.

Settings of the flow
--------------------

* Tie cells. Placement puts one tie cell at each tied pin, 5 um from it,
  before the timing-driven placement. That gives 7,126 cells (51,718 um2, or
  21.4% of the growth), among them 5,637 on flop resets and 1,484 on the
  SRAM bit-mask and delay pins. The separate cells keep the constant nets
  out of buffer trees, but a tie cell can drive several pins.
  At 8 pins a cell, 891 cells (6,467 um2) would serve, about 45,250 um2 less,
  which takes the core from 63.7% to 62.3%. This count ignores where the
  pins lie.
* Constant and relaxed nets. test_mode is constant in every mode, yet repair
  put 198 buffers (1,510 um2) on it, 160 of them in the timing-driven
  placement. scan_en is constant in normal operation, and 581 of the 594
  repair buffers in its tree come from placement repair, which times normal
  operation alone. The timing-driven placement had also built 1,295 buffers
  on scan_en, which the stitch took out again. In all, 805 repair buffers
  (5,042 um2) drive pins with no timed path in normal operation. The reset
  nets, timed by a maximum delay and never for hold, carry 519 repair
  buffers (4,964 um2).
* Buffering and sizing beyond the slack. At the slow corner on the routed
  wires, 7,884 of the 9,357 repair buffers (62,551 of 73,777 um2) drive pins
  with more than 1 ns of setup slack, and 3,300 of them (26,107 um2) more
  than 3 ns. Only 668 (6,184 um2) lie within 1 ns. The buffers with slack to
  spare answer the fanout limit and the slew and capacitance limits, with
  their margins of 20% and 10%, not timing. The timing-driven placement
  alone takes out 3,648 synthesis buffers and builds 9,147 of its own,
  39,251 um2 net. Resizing of synthesized cells is small by comparison
  (3,181 um2 net, most of it at placement).

Fixes and trials
----------------

Shared tie cells (commit c0daf7a, layout L15). After global placement the
tie cells of pins that lie in one 40 um square are merged into one cell for
up to 8 pins, the Liberty fanout limit, at the middle of its pins. The
placement repair then gives the SRAM bit-mask and delay pins their own tie
cells again (``RSZ-9912``, 1,295 cells), so 2,685 tie cells remain. The same
commit removes the chain of four tck tree buffers that fed only the clock
inverter which the tree step moves to the pad net.

==================================== ========= =========
figure                               L14       L15
==================================== ========= =========
tie cells                            7,126     2,685
tie cell area, um2                   51,718    19,487
placed standard cells, um2           987,932   955,730
growth on synthesis                  +32.4%    +28.1%
utilization, cells and macros        63.7%     62.7%
core_clk slack, flow, slow, ns       +0.113    +0.646
setup slack, sign-off, ns            +0.029    +0.513
hold slack, sign-off, ns             +0.063    +0.093
==================================== ========= =========

The sign-off slacks are from ``--only slack,electrical`` on each layout.
The clock trees of L15 have 361 more buffers than L14's (of them 312 more
core_clk leaf buffers, 1,640 against 1,328, +718 um2) for the same sinks, and
the tree step's settings did not change. The tree builder kept its leaf slew
aim on L15's data-path timing where it eased it on L14's, as traced in the
clock tree record (runs/clock_tree.rst).

Two more settings were tried on L15's flow and judged at global route and
after the routed ECO. Neither was kept:

* Slack given for area in placement and setup repair (``set_opt_config
  -spend_slack 1`` before global placement) placed 1,979,277 um2 with the
  macros, 8,236 um2 (0.8%) less, and took core_clk from +0.646 to +0.186 ns
  at the flow's routed timing. We keep the margin, since the die is fixed at
  RTL freeze and the saving does not reach it.
* No repair in the timing-driven placement (``-keep_resize_below_overflow
  0``) left the fanout and timing buffering to the repair after
  legalization, and global routing then failed with congestion (``GRT-0116``,
  up to 182% of the free tracks near (1526, 936) um, between u_sram_a4 and
  u_sram_t).

Not checked
-----------

The tree roots, the fanout minimum and the slack figures come from a
separate session on the routed database with the slow-corner views, the
constraints of normal operation and the flow's own extraction. They are not
part of the breakdown target, and sign-off did not judge them. The tie
cell count at 8 pins a cell is an estimate, not a placed run. A repair step
that names its cells in a new way makes the target fail until a class is
added for it.
