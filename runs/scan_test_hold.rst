Hold in scan test
=================

In scan test every clock comes from its own pad at 25 MHz in phase, so a path
from an adc_clk register (0.86 ns of insertion at the slow corner) to a
core_clk register (2.1 ns) has about 1.2 ns less hold than in normal
operation, where such paths are crossings with no hold check. L2 failed hold
in shift and capture on the lane FIFOs' read paths.

::

    fail hold/shift/slow_1p08V_125C: -0.30428 ns (at least 0), u_core.u_rx_b.u_fifo.storage[2][7]$_DFFE_PP_/Q to u_core.u_corr.sample_b[7]$_DFFE_PP_/D; 15 of 16093 endpoints miss

What was tried
--------------

===== ============================================== ================ =============
run   hold repair for scan test                      normal WNS (ns)  scan hold (ns)
===== ============================================== ================ =============
L2    one mode at a time after the tree, margin 0.05  0.386           -0.304
L3    the same with a margin of 0.3                   0.503           -0.337
L4    L2, then one mode at a time on routed wires     -1.087          not judged
L5    all modes together, also at global route        -0.986          not judged
L6    all modes after the tree and on routed wires,   0.136           0.081
      normal operation alone at global route
===== ============================================== ================ =============

L3 shows the cause of the misses: the hold cells were put in before global
routing, whose setup repair in normal operation sees those paths only as
bounded crossings and took buffers out again (338 in that run). A larger
margin only added cells (8,229 in the shift stage) and mended nothing.

L4 mended hold on routed wires, but in a session that knew only the scan mode.
Its delay cells went on the shared end of the FIFO read mux, where the
register-to-register path of normal operation also runs, and cost it 1.09 ns.

The stages that repair hold for scan test now load normal operation, shift and
capture together, each at the slow and fast corner, so a hold cell is only put
where setup in every mode allows it. Global routing repairs normal operation
alone, and the last stage mends hold in all modes on the extracted wires and
routes the touched nets again. In L5 the global route stage ran with all modes
too, and its setup repair did not reach the slow corner of normal operation.

In L6 sign-off's slack check passed all 84 items: setup 0.136 ns at the slow
corner and hold 0.081 ns at the fast one.
