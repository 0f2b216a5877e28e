Closure of release 2.2
======================

Release 2.2 lays out the RTL of release 2.1 with the change of its ECO
(release 2.1.1, the loop update gate) and four mends: the settings gate
(clearing ``CTRL.enable`` abandons the frame in progress, and
``STATUS.busy`` covers a valid frame from its last word), three report
copies per pen, and the MBIST start and done handshake between tck and
core_clk. Capture now times scan_en to its 20 ns bound. Outline, macro
rows, bands, pads and spare islands are release 2.1's. Each run went from
synthesis to the routed database on 8 threads; slack and electrical are
sign-off's (``--only slack,electrical``).

T0, the ECO's change alone
--------------------------

The first layout of main, with release 2.1.1's change in the RTL and no mend
yet, failed two checks::

    fail setup/func/slow_1p08V_125C: -0.002345 ns (at least 0),
      u_core.u_pos.u_peak_array.g_word[12].word_q[27]$_DLATCH_P_/Q to
      u_core.u_pos.s1_new_peak_q$_DFF_P_/D; 1 of 14114 endpoints miss
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_scan_en/p2c
      1.098 ns (at most 1)

The slew miss is the scan_en pad net. The flow's design repair passes over a
net that every loaded mode holds constant, and scan_en was a case value in
all of them, so the net from the pad was never buffered. With capture
leaving scan_en free (its 20 ns bound), the hold stage repairs it, and every
later run passed electrical with 37 of 37 items.

T1 and T2, the settings gate
----------------------------

T1 took the settings gate and the report copies. The latch read passed, and
a new flag missed::

    fail setup/func/slow_1p08V_125C: -0.051886 ns (at least 0),
      u_core.u_rx_a.u_fifo.rbin[2]$_DFF_PN0_/Q to
      u_core.u_corr.frame_ending$_DFFE_PN0P_/D; 2 of 14108 endpoints miss

The path reads lane A's FIFO into the frame check and carries four delay
cells (2.2 ns) that hold repair put there for scan capture, where the FIFO
storage on adc_clk (insertion about 1.4 ns) meets core_clk (about 3.2 ns)
with the clocks in phase. The delay cells sit on the net shared with the
frame check, so setup repair cannot take them off. The flow's own timing
gave the path +0.043 ns, short of its 0.1 ns margin.

The routed repair (flow/eco_hold.tcl) now gives such a flip-flop a later
clock, as it does behind the latch reads: after the last setup and hold
repair, a flip-flop with less than 0.25 ns of setup whose own paths keep
0.8 ns takes a delay cell on its clock pin, and hold is repaired again. T2
found no register, because the search stopped at 200 endpoints of core_clk
and some 400 latch inputs that borrow sit at zero slack ahead of every
flip-flop. The search now takes 2,000 endpoints a group.

T3, the release layout
----------------------

T3 adds the MBIST handshake. The pass gave 18 flip-flops a later clock
(frame_ending among them, the position unit's divider inputs the most), and
both latch-read passes gave two more::

    registers behind latch reads with a later clock, pass 1: 2
    later clock at u_core.u_pos.div_wait_q$_DFFE_PN0P_: setup 0.077 ns
    registers with a later clock for setup: 18

    PASS  slack        84 of 84 items passed
    PASS  electrical   37 of 37 items passed
    figures: period_ns=7.5 setup_slack_ns=0 hold_slack_ns=0.094355

=============================== ========= ========= ========= =========
figure                          T0        T1        T3        S7
=============================== ========= ========= ========= =========
setup, sign-off (ns)            -0.0023   -0.0519   0.000     0.000
hold, sign-off (ns)             0.0943    0.0964    0.0944    0.0985
electrical                      33 of 37  37 of 37  37 of 37  37 of 37
cells and macros                n/a       n/a       1.82 mm2  1.81 mm2
core utilization                n/a       n/a       62%       62%
global route overflow (edges)   n/a       n/a       1648      1161
router DRC                      n/a       n/a       0         0
=============================== ========= ========= ========= =========

Setup of 0.000 ns is latch borrow, as on S7 (setup_slack_2_0.rst). The
overflow counts the gcell edges of the global route's congestion report.
Every edge still had free tracks, and the router ended with no violation. The
build folders of T0 to T2 were not kept, so their area and route figures
are not given.

What was not run on T0 to T2: the whole sign-off.

Clean-checkout sign-off
-----------------------

Two clean-checkout ``make signoff SIGNOFF_ARGS=--record`` runs rebuilt T3
(the final DEF of both, and of the build where T3 was first made, has one
SHA-256). The first, of 88b19f1, failed in 4,096 s::

    ERROR faults       15 of 16 items passed
      error s4_report_copy_unlocked: patch exited with 1: 1 out of 1 hunk FAILED
    FAIL area_breakdown unclassified 18: {setup_skew28097 (sg13g2_dlygate4sd1_1)} ...

The planted fault S4 was written against the two-copy register file, and the
area breakdown had no class for the new later-clock cells. A CI run beside
it (68d9db5) found three more: the committed clock gate list was release
2.1's, the tracker bad input with the delays kept through reset now first
differs in frame 2 (the loop update gate skips frames 0 and 1), and the
tracker's capture patterns left 9 faults of u_k undetected, because the core
now passes the tracker its sums from bits 27:14 of T's offset word and the
settings gate reads frame_ending, neither of which the patterns loaded. Each
was mended (2f485a2, 1fd9409, a76b316, bd37543, 0ea3c0e); the sign-off items
that ran all passed, and the equivalence runs passed.

The second, of f8d78db, passed in 4,434 s::

    SIGNOFF PASS pectolite: 31 passed; not applicable: frozen, levels, record
    own-check branch: passed
    make signoff: passed

=============================== ===========
figure (f8d78db)                T3
=============================== ===========
setup, sign-off                 0.000 ns
hold, sign-off                  +0.0944 ns
power at the peak window        71.7 mW
IR drop, peak and MBIST         0.561%, 0.771%
placed utilization              62.33%
hold buffers                    0.98%
scan chains                     731 x 6, 8 lockups
adc_clk insertion               1.192 ns
SRAM clock lead                 1.348 ns
scan_en settling (slow, fast)   6.11 ns, 2.62 ns
=============================== ===========
