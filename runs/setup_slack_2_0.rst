Setup slack of release 2.0
==========================

Sign-off gave R4 and R6 a setup slack of exactly 0.000 ns in normal
operation, MBIST and scan capture, at every corner. We read the reports of the
clean sign-off of R6 (f6c440b) and timed R6 again in sessions of our own to
find the paths behind the figure. The 0.000 is time borrowed at the D pins of
two latch arrays. No path between flip-flops is at 0.000.

Method
------

Sign-off's ``sta.tsv`` lists one worst path for each endpoint and its
``setup.rpt`` five paths for each group, which shows neither the borrow of
every latch nor the paths behind a latch-launched worst path. We therefore ran
one timer session for each mode and corner on the layout that sign-off timed
(its own export of R6), with its parasitics and its ``effective.sdc``. The
sessions used the same libraries, propagated clocks, on-chip variation,
recovery and gating checks as its ``sta.tcl``, and the 5% derates of the SDC.
Every figure that both hold agrees to the last digit (worst endpoint, 1,084
endpoints at 0.000, 0.1096 ns for the worst flip-flop endpoint). MBIST reads
the constraints of normal operation, and its ``effective.sdc`` is identical to
that of func, so its figures are those of func.

Worst endpoints
---------------

At the slow corner in func and MBIST 1,084 endpoints are at 0.000 ns, and
every one of them is a latch D pin with time borrowed. The ten with the most
borrow are all bits of the MAC lane vectors, written from the correlator's
``proc_set[1]``::

    Startpoint: u_core.u_corr.proc_set[1]$_DFF_PN0_
    Endpoint: u_core.u_dec.g_lane[3].u_lane.u_x.g_word[0].word_q[85]$_DLATCH_P_
                 7.4097   data arrival time
       1.6616    7.4097   time borrowed from endpoint
                 7.4097   data required time
                 0.0000   slack (MET)

    Startpoint: u_core.u_corr.proc_set[1]$_DFF_PN0_
    Endpoint: u_core.u_dec.g_lane[0].u_lane.u_x.g_word[0].word_q[85]$_DLATCH_P_
                 7.4092   data arrival time
       1.6543    7.4092   time borrowed from endpoint
                 7.4092   data required time
                 0.0000   slack (MET)

    Startpoint: u_core.u_corr.proc_set[1]$_DFF_PN0_
    Endpoint: u_core.u_dec.g_lane[2].u_lane.u_x.g_word[0].word_q[85]$_DLATCH_P_
                 7.4097   data arrival time
       1.6483    7.4097   time borrowed from endpoint
                 7.4097   data required time
                 0.0000   slack (MET)

    Startpoint: u_core.u_corr.proc_set[1]$_DFF_PN0_
    Endpoint: u_core.u_dec.g_lane[1].u_lane.u_x.g_word[0].word_q[85]$_DLATCH_P_
                 7.4097   data arrival time
       1.6392    7.4097   time borrowed from endpoint
                 7.4097   data required time
                 0.0000   slack (MET)

    Startpoint: u_core.u_corr.proc_set[1]$_DFF_PN0_
    Endpoint: u_core.u_dec.g_lane[3].u_lane.u_x.g_word[0].word_q[84]$_DLATCH_P_
                 7.4015   data arrival time
       1.6381    7.4015   time borrowed from endpoint
                 7.4015   data required time
                 0.0000   slack (MET)

    Startpoint: u_core.u_corr.proc_set[1]$_DFF_PN0_
    Endpoint: u_core.u_dec.g_lane[0].u_lane.u_x.g_word[0].word_q[84]$_DLATCH_P_
                 7.4015   data arrival time
       1.6377    7.4015   time borrowed from endpoint
                 7.4015   data required time
                 0.0000   slack (MET)

    Startpoint: u_core.u_corr.proc_set[1]$_DFF_PN0_
    Endpoint: u_core.u_dec.g_lane[2].u_lane.u_x.g_word[0].word_q[84]$_DLATCH_P_
                 7.4013   data arrival time
       1.6364    7.4013   time borrowed from endpoint
                 7.4013   data required time
                 0.0000   slack (MET)

    Startpoint: u_core.u_corr.proc_set[1]$_DFF_PN0_
    Endpoint: u_core.u_dec.g_lane[1].u_lane.u_x.g_word[0].word_q[84]$_DLATCH_P_
                 7.4015   data arrival time
       1.6153    7.4015   time borrowed from endpoint
                 7.4015   data required time
                 0.0000   slack (MET)

    Startpoint: u_core.u_corr.proc_set[1]$_DFF_PN0_
    Endpoint: u_core.u_dec.g_lane[2].u_lane.u_x.g_word[0].word_q[87]$_DLATCH_P_
                 7.2299   data arrival time
       1.5050    7.2299   time borrowed from endpoint
                 7.2299   data required time
                 0.0000   slack (MET)

    Startpoint: u_core.u_corr.proc_set[1]$_DFF_PN0_
    Endpoint: u_core.u_dec.g_lane[3].u_lane.u_x.g_word[0].word_q[83]$_DLATCH_P_
                 7.2480   data arrival time
       1.4974    7.2480   time borrowed from endpoint
                 7.2480   data required time
                 0.0000   slack (MET)

The first five are the core_clk paths of sign-off's own ``setup.rpt``, with
the same figures. The largest allowed borrow of these latches is 2.65 to
2.73 ns. The worst endpoint that is not a latch is
``u_core.u_pos.s1_new_peak_q`` at 0.1096 ns, a read out of the position
unit's peak array.

In scan capture (40 ns) the 192 endpoints at 0.000 are the tracker's
``u_snap`` words, loaded from ``u_latch`` words in the same half cycle. The
ten worst borrow 1.894 to 1.918 ns of about 18.9 ns allowed. The largest is
``u_core.u_trk.u_snap.g_word[0].word_q[130]`` from
``u_core.u_trk.u_latch.g_word[10].word_q[10]`` (arrival and required 23.3240
ns, borrow 1.9183 ns). At the typical and fast corners in func and MBIST the
same 192 snap words are the only endpoints at 0.000 (largest borrow 0.663 ns
at the typical corner), because the lane writes arrive before their words
open there (0.635 ns spare). Shift has no borrow, and its worst setup slack is
4.245 ns.

Latch arrays
------------

The table is for the slow corner in func and MBIST. A latch-launched path
starts at the latch and runs to the next register, macro pin or port, with the
borrowed time included. Where an array borrows nothing, its borrow column
gives in parentheses the smallest slack of its writes at D. The last column is
the worst path between flip-flops that ends in the same unit.

============================== ======= ========= =================== =============================== ================= ===========================
array                          latches borrowing largest borrow (ns) worst latch-launched slack (ns) into              flip-flop to flip-flop (ns)
============================== ======= ========= =================== =============================== ================= ===========================
``u_dec.g_lane[0].u_lane.u_x`` 256     222       1.6543              0.7644                          ``in_x_q[5]``     0.5628
``u_dec.g_lane[1].u_lane.u_x`` 256     224       1.6392              0.9383                          ``in_x_q[4]``     0.7105
``u_dec.g_lane[2].u_lane.u_x`` 256     222       1.6483              0.7845                          ``in_x_q[5]``     0.7964
``u_dec.g_lane[3].u_lane.u_x`` 256     224       1.6616              1.0856                          ``in_x_q[5]``     0.7241
``u_trk.u_snap``               192     192       0.9433              1.0769                          ``rmw_x[8]``      1.0050
``u_trk.u_latch``              192     0         (1.1490)            0.0000                          ``u_snap`` D pins 1.0050
``u_trk.u_k``                  96      0         (0.8494)            1.8167                          ``rmw_k[5]``      1.0050
``u_trk.u_next_peak``          112     0         (0.9185)            2.6634                          ``peak[11][3]``   1.0050
``u_pos.u_peak_array``         624     0         (0.8414)            0.1096                          ``s1_new_peak_q`` 0.7843
``u_pos.u_prev_array``         256     0         (1.0205)            1.4197                          ``s1_prev_q[10]`` 0.7843
``u_pos.u_right_array``        256     0         (0.7811)            0.3159                          ``div_den[14]``   0.7843
``u_mat.u_prow``               384     0         (1.1940)            1.5373                          ``mul_a_q[7]``    0.4326
``u_mat.u_rowmap``             64      0         (2.0051)            0.7177                          M ``A_ADDR[7]``   0.4326
============================== ======= ========= =================== =============================== ================= ===========================

The ``u_latch`` words feed only the snap words, so their 0.000 is the borrow
at ``u_snap``, and their reads continue through it into ``rmw_x``. The
position unit's 0.1096 and 0.3159 ns are reads launched when the word opens,
with no borrow in them.

The worst path between flip-flops in the whole design is 0.2888 ns, from
``u_core.u_rx_a.u_fifo.rbin[2]`` to ``u_core.u_corr.sample_b[6]`` (arrival
9.4904 ns, required 9.7792 ns). The worst path out of a latch is the 0.1096 ns
read above. Both keep the flow's setup margin of 0.1 ns, so the flow scripts
were left as they are.

Bounds on the borrow
--------------------

Where a write borrows, the timer reports 0.000 at the latch whatever the
amount, and carries the borrowed time into the read behind it, whose slack
then includes it (the latch-launched column above). A write that grows slower
therefore fails at the read, which sign-off times in every mode and corner,
and no error goes unseen. A bound (``set_max_time_borrow``) would only move
that failure from the read to the latch, and would fail a layout whose reads
still meet. On the first layout of release 2.1 the lane writes borrow up to
1.94 ns and their reads still meet, so we set no bound. A trial bound of
1.7 ns on the lanes and 1.0 ns on the snap words (each the largest borrow of
R6 rounded up) failed that layout at 59 latches (worst -0.2415 ns, lane 3
``word_q[90]``) while every read behind them met.

The one case that a bound must cover is a word read in the cycle of its write,
where the borrowed time would not be in the read's path. No unit does that
(specification, Area plan of release 2.0), and it was not checked here.

Not looked at
-------------

* R4 was not timed again, since its database was not at hand. Its 0.000 is
  taken to have the same cause from the closure record alone.
* Our sessions read sign-off's export of R6. The first layout of release 2.1
  was timed only by sign-off's timing checks (``--only timing``): with the
  trial bounds it failed as above, and without them it missed by itself at
  ``u_core.u_pos.div_start`` (-0.1325 ns) and at two SRAM data pins
  (-0.0066 ns), which the closure of release 2.1 takes up
  (runs/closure_2_1.rst).
* The typical and fast corners were checked for borrow and for negative
  slack with the trial bounds, but the table is for the slow corner only.
* Whether a lane word that borrows is ever read in the cycle of its write was
  not checked here. The specification (Size, Area plan of release 2.0) states
  that no unit does so.
