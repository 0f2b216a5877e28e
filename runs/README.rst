Layout runs
===========

Each run took the placed database to a routed one with the targets of
``tools/tools.mk`` on 8 threads. Slack is the slow corner's setup and the
worst hold of all modes and corners. Where a sign-off run judged it, the
figures are sign-off's (``--only slack,electrical``), otherwise they are the
flow's own report on extracted wires. Overflow is the global route's count of
gcell edges over their adjusted capacity, all of which still had free tracks.
Area is the placed cell and macro area and the core utilization.

==== ============================== ======== ========= ====== ======== ============ ===== ===================
run  state                          reached  WNS (ns)  TNS    hold     overflow     DRC   area
==== ============================== ======== ========= ====== ======== ============ ===== ===================
L1   first routed, SDC of 985b7b7   route    0.603     0      0.055    2042 edges   0     1.95 mm2, 59 %
L2   reset slew margin, bond pad    route    0.386     0      -0.304   2399 edges   0     1.96 mm2, 59 %
     overlap, tdo load
L3   scan-test hold margin 0.3      route    0.503     0      -0.337   2545 edges   0     1.98 mm2, 60 %
     before routing
L4   routed hold ECO, scan modes    route    -1.087    -4.98  n/a      2443 edges   0     n/a
     alone
L5   all modes in global route      route    -0.986    -5.37  n/a      2463 edges   0     n/a
L6   normal mode at global route,   route    0.136     0      0.081    2407 edges   0     1.98 mm2, 60 %
     all modes in routed hold ECO
L7   as L6, RTL of d54604b          GDS      0.475     0      0.066    2584 edges   0     1.98 mm2, 60 %
L8   commit d242c1b, plain SDC,     route    0.247     0      0.092    2413 edges   0     1.98 mm2, 60 %
     tck inverter moved, corner
     fill, bond pad views
L9   frozen RTL, outline 2,482 um,  route    0.742     0      n/a      3309 edges   0     n/a
     macro row gap
L10  bond pad a pad cell            route    -0.255    -0.26  0.096    3144 edges   0     n/a
L11  tie cells before placement,    route    -0.738    -0.74  0.068    2243 edges   0     2.02 mm2, 64 %
     setup in the routed ECO
L12  tdo registers at the pad       GDS      0.530     0      0.081    2594 edges   0     2.02 mm2, 64 %
L13  power ring sides turned        route    0.530     0      0.081    2594 edges   0     n/a
L14  commit 11d9b69, bond pads as   GDS      0.029     0      0.063    2603 edges   0     2.02 mm2, 64 %
     cover cells for the grid
L15  commit c0daf7a, shared tie     GDS      0.513     0      0.093    2291 edges   0     1.99 mm2, 63 %
     cells, tck tree fix
L15a slack given for area           route    0.186     0      n/a      n/a          0     1.98 mm2, 62 %
L15b no repair in placement         groute   n/a       n/a    n/a      GRT-0116     n/a   n/a
L16  commit 43793b7, routed         GDS      0.513     0      0.093    2291 edges   0     1.99 mm2, 63 %
     antenna bridges
L16  release 1.0.1, b80aa36: L16    GDS      0.513     0      0.093    2291 edges   0     1.99 mm2, 63 %
     with 1 um Metal2 fill
E1   release 1.1, ECO on L16: 96    GDS      0.513     0      0.093    n/a          0     1.99 mm2, 63 %
     cells at the macro pins
R1   release 2.0, outline 2,409 um  route    -0.656    -13.55 n/a      n/a          0     1.80 mm2, 62 %
R2   buffer tree, useful skew       route    -0.517    -11.20 n/a      n/a          0     n/a
R3   word gate inverter moved up    route    -0.068    -0.28  0.101    n/a          0     n/a
R4   setup after hold in the ECO    route    0.000     0      0.101    n/a          0     n/a
R5   plain latch words, e8e8a0e     route    -0.058    -0.06  0.098    n/a          0     n/a
R6   delay cells behind latch       GDS      0.000     0      0.098    1705 edges   0     1.80 mm2, 62 %
     reads, a0a958b; from e5d0650
     with Metal2 fill by shape
S1   release 2.1, spare islands     route    -0.155    -0.16  n/a      n/a          0     n/a
S2   second latch-read delay cell   route    -0.029    -0.06  0.098    n/a          0     n/a
S3   routed setup margin 0.2 ns     route    -0.008    -0.01  0.098    n/a          0     n/a
S4   S3 with setup priced higher    route    -0.014    n/a    0.098    n/a          0     n/a
S5   SRAM write skew, bound 0.1 ns  route    0.000     0      n/a      n/a          0     n/a
S6   SRAM write skew, bound 0.3 ns  GDS      0.000     0      0.098    1161 edges   0     1.81 mm2, 62 %
S7   S6 with tie nets renamed,      GDS      0.000     0      0.098    1161 edges   0     1.81 mm2, 62 %
     ecc7fe5 and 090f8c1
E2   release 2.1.1, ECO on S7: 12   GDS      0.000     0      0.098    n/a          0     1.81 mm2, 62 %
     spares rewired, 25 nets
T0   release 2.1.1's change in the  GDS      -0.002    -0.002 0.094    n/a          0     n/a
     RTL, no mend
T1   settings gate, report copies,  GDS      -0.052    -0.08  0.096    n/a          0     n/a
     scan_en timed in capture
T2   later clock for the last       GDS      -0.052    -0.08  0.096    n/a          0     n/a
     setup misses (none found)
T3   MBIST handshake; the search    GDS      0.000     0      0.094    1648 edges   0     1.82 mm2, 62 %
     past the borrowing latches
==== ============================== ======== ========= ====== ======== ============ ===== ===================

L4 and L5 were stopped at the flow's report (slow corner, extracted), so
sign-off did not judge them. L1 to L3 and L6 were judged by sign-off's slack
and electrical checks, and L7 by the whole sign-off.

L8 was judged by sign-off's slack, electrical, routing and antenna checks
only (``build/signoff_l8``): slack 84 of 84, routing and antennas clean,
electrical open on the output bond pad pins and reset pins as in L7. The
whole sign-off has not been run on it.

L9 is the flow's own report on extracted wires. L10 to L14 were judged by
sign-off's slack and electrical checks, and L14 by the whole sign-off. From
L9 on, overflow is the last count at global route (GRT-9010).

L15 was judged by every layout check of the sign-off (antenna failed on one
net), L16 by the clean-checkout ``make signoff`` and the release run, and
again with the fill of release 1.0.1 and the extra DRC rules. E1, the
release 1.1 ECO, routes only its own nets incrementally, so it has no
overflow count; it was judged by its own whole sign-off and release run.
L15a is
the flow's own report, and L15b stopped at global routing with congestion.
R1 and R2 are the flow's report, R3 to R6 sign-off's slack and electrical
checks; R6 is the layout of release 2.0's clean-checkout ``make signoff``
runs, the fourth of which (f6c440b, with the Metal2 fill by shape of
e5d0650) passed, as did the release run that followed it.

Records: ``first_route.rst`` (L1, L2), ``scan_test_hold.rst`` (L3 to L6),
``scan_inputs.rst`` (the chain starts), ``signoff.rst`` (L7),
``frozen_outline.rst`` (L9 to L14), ``area.rst`` (placed area by cause, L14,
L15, L15a, L15b), ``closure.rst`` (L15, L16, the extra DRC rules, the planted
faults, the clean-checkout sign-off and the release),
``netlist_simulations.rst`` (scan shift and MBIST on the final netlist),
``function_checks.rst`` (mutants and the tests that followed),
``clock_tree.rst`` (the tree size of L15 and L16) and ``release_1_0_1.rst``
(the fill, the extra rules, the MBIST faults and the runs of release 1.0.1),
``eco_1_1.rst`` (the release 1.1 ECO), ``area_plan_2_0.rst`` (the
standard-cell area by unit behind the release 2.0 area plan) and
``floorplan_2_0.rst`` (the core trials for release 2.0, placed and
globally routed only), ``closure_2_0.rst`` (R1 to R6, the derivative's
layout and closure), ``closure_2_1.rst`` (S1 to S7, the spare islands and
the closure of release 2.1), ``closure_2_2.rst`` (T0 to T3, the layout of
release 2.2), ``settings_and_handshake_tests.rst`` (the benches of the
settings gate, the report copies and the MBIST handshake), ``eco_2_1_1.rst`` (the ECO stage of release
2.1.1 on S7), ``eco_2_1_1_function.rst`` (the function patches of the
release 2.1.1 ECO and their runs), ``setup_slack_2_0.rst`` (what the setup
slack of 0.000 ns is), ``mutants_2_1.rst`` (the six surviving mutants and
the proofs of two of them), ``mutants_2_2.rst`` (survivor 109 and the
register-read run that kills it), ``ci_time.rst`` (where CI's time goes),
``shift_quiet_proof.rst`` (the macro pins in shift, by proof) and
``clock_gate_groups.csv`` (the clock gates that
synthesis adds, written by scripts/clock_gate_groups.py).

``signoff.csv`` is written by the sign-off command (``--record``) and is
committed as written. Its rows are those of release 2.2's layout T3, written
by the clean-checkout ``make signoff`` of 88b19f1 and written again,
unchanged, by that of f8d78db.

Items of the reading of release 2.0
-----------------------------------

==== ============================================ ==================================== ========================
item finding                                      result                               record
==== ============================================ ==================================== ========================
A1   setup slack of 0.000 ns with no path shown   borrow at the lane vectors and snap  setup_slack_2_0.rst
                                                  words only; flip-flop to flip-flop
                                                  +0.2888 ns, latch reads +0.1096 ns
                                                  on R6; no bound on the borrow is
                                                  needed
A2   six mutants surviving since release 1.0      mutants 1 and 100 proved equal at    mutants_2_1.rst
                                                  their units' outputs; 0, 7, 31 and
                                                  90 have no test or proof (open)
A3   CI at 1,679 s against about 20 minutes       740 s on a clean clone of fc6fee1,   ci_time.rst
                                                  no check dropped
A4   own simulation targets judged by exit        reset-x, mbist-clock and the         tools/README.rst, Notes
     status and PASS lines only                   netlist runs also fail on the
                                                  simulator's error line, each seen
                                                  once on a bad input
A5   macro pins quiet in shift on random runs     proved 0 at test_mode = 1 and        shift_quiet_proof.rst
     only                                         scan_en = 1 from any register
                                                  state; the ungated netlist is
                                                  found not equal at all 84 pins
A6   README targets of release 1.0.1 on top;      the first table holds releases 2.1   README, Targets;
     extraction comparison of L16                 and 2.1.1 measured on S7 and its     integration notes,
                                                  ECO; the comparison is measured on   Views
                                                  release 2.1
==== ============================================ ==================================== ========================
