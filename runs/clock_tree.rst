Clock tree size of L15 and L16
==============================

The clock trees of L15 and L16 hold 361 more buffers than those of L14 for
the same sinks, and the tree settings did not change. We compared the stage
databases of L14 (``build/pectolite_l14``) and L16 (``build/pectolite``,
whose placement flow is that of L15) with
``scripts/metrics/clock_tree_compare.tcl``, and ran the tree step alone on
copies of both ``6_place.odb`` in ``build/h3_clock_tree``, where the trial
scripts and their logs are kept.

The inputs of the tree step are the same in both runs. The tree builder
counts the same sinks (core_clk 6,995, adc_clk 343, spi_sclk 73, tck 149).
The tie cells are shared after global placement, which is the same in both
runs, so the registers stay where they were. The median clock pin moved
0.0 um between L14 and L16, and 440 of 7,580 clock pins moved more than 5 um
in legalization. Cluster size, diameter, fanout limit, cell family (buffers
only) and the leaf slew aim of 83.6 ps are the same in both logs. The shared
tie cells do free room near the registers, since the cell area in a 30 um
square round each core_clk register fell from 62.8% to 60.3% on average.
The clusters shrank by about one register at every level of cell area
though, and as much away from the merged tie cells (5.67 to 4.58 registers
a leaf) as beside them (5.80 to 4.79). With all 7,134 tie cells taken out of
L14's placed database, the tree step still built 1,327 leaf buffers, against
1,328.

What changed is how the tree builder treats its leaf slew aim. In L14 it
eased it, so 2,013 of the 6,994 core_clk register clock pins came out above
84 ps and the worst at 102.1 ps. In L16 it kept it, with 39 pins above 84 ps
and the worst at 85.5 ps, and with buffers only that takes a sg13g2_buf_2
for about every four registers. The leaf fanout counts show it: L14 had 172
leaf buffers driving four registers and 635 driving five or six, while L16
has 978 driving four and 216 driving five or six, and 1,640 leaf buffers
against 1,328.

The 361 buffers are 312 more core_clk leaf buffers, 50 more core_clk buffers
above them and 7 more on adc_clk, less 8 on tck (four of them removed with
the moved tck inverter). spi_sclk has 20 in both.

Whether the aim is kept follows the data-path timing that the tree builder
reads, not the sinks. Without its timing-driven step, both placed databases
give about 1,300 leaf buffers at the eased slew (1,328 and 1,298), and with
83.6 ps given as a limit both give about 1,650 (1,679 and 1,639). With the
timing-driven step and no data-path checks at all, L16 gives 1,298. Its data
paths differ from L14's because placement repair ran on the netlist with
shared tie cells. It resized 9,356 cells and inserted 2,145 buffers, against
5,662 and 1,724 in L14, and the setup slack of 3,588 core_clk registers moved
by more than 0.1 ns. We found no single path that makes the difference while
the tree is held to buffers. The extra buffers are a side effect of the tie
sharing through that timing, not of a setting or of the sinks.

========================================== ======== ========
tree step on the placed database of        L14      L16
========================================== ======== ========
as in the flow                             1,328    1,640
all tie cells removed                      1,327
no timing-driven step, buffers only        1,328    1,298
the same with a 83.6 ps limit              1,679    1,639
no data-path checks, buffers only                   1,298
83.6 ps limit                              1,266    1,640
90 ps limit                                1,267    1,614
100 ps limit, buffers only                 1,269    1,358
========================================== ======== ========

The counts are the tree builder's leaf buffers of core_clk. A fix, if one
is wanted, is to give the leaf slew limit in the tree settings instead of
the builder's default, at 100 ps with buffers only. The two placements then
differ by 89 leaf buffers instead of 312. On L16 the tree step with that
limit gave the figures below. It brings back L14's slower clock edges, still
well inside the 1 ns transition limit, and saves 3,157 um2 of tree cells, or
0.3% of the placed cell area. L16 stays as released, with the sharper tree.

=================================== ============= ============= =============
core_clk, after the tree step       L14           L16           L16, 100 ps
=================================== ============= ============= =============
tree buffers, SRAM branch apart     1,608         1,970         1,626
leaf buffers                        1,324         1,636         1,355
registers a leaf buffer             5.28          4.28          5.16
leaves on buf_2 and buf_4           650, 551      1,289, 252    843, 413
tree cell area, um2                 22,665        23,591        20,434
register clock pins over 90 ps      1,372         4             1,679
worst register clock slew, ps       102.1         85.5          101.6
latency, ps                         1,847-1,937   1,878-1,976   1,759-1,841
skew, ps                            89.8          98.1          82.0
SRAM lead, ns                       0.583         0.627         0.660
setup slack, flow estimate, ns      +0.454        +0.440        +0.423
=================================== ============= ============= =============

The first five rows and the pins over 90 ps are read from each ``7_cts.odb``
after the stage's repair, the worst slew, latency and skew are the tree
builder's own, and the slack is the setup repair's last row in the stage
log.

When the tree builder may use inverters, it did so in 9 of our trials, for
example with the tdo output check left out while the trees were built (1,299
leaf cells, most of them sg13g2_inv_4). The inverted branch pass in
``flow/cts.tcl`` takes every inverter that drives only clock pins for the
tck inverter. On such a tree it moved 925 leaf inverters to the pad nets,
and setup repair ended at -0.159 ns at tdo. The released trees hold
buffers only, apart from the tck inverter and its copy, so L16 is not
affected. A change of the tree settings must keep the tree to buffers, or
the pass must be limited to the tck inverter.

Not checked
~~~~~~~~~~~

The 100 ps limit ran only through the tree stage, on copies of the placed
databases. It was not routed, and sign-off did not judge it. The rule by
which the tree builder keeps or eases its aim is not reported, so we only
know which inputs move it. Slew and slack are estimated from placement at
the slow corner.
