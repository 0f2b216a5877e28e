Closure from a clean checkout
=============================

These runs took the frozen RTL from L14 to the layout that the clean-checkout
sign-off judged. Layout figures are sign-off's unless marked as the flow's.

L15, shared tie cells and the tck tree
--------------------------------------

Commit c0daf7a shares tie cells after global placement and removes the tck
tree buffers that fed only the moved clock inverter (runs/, Placed area by
cause). Sign-off's checks on L15, all but the bench, coverage, mutants and
faults (``build/signoff_l15_layout``)::

    FAIL  antenna      0 of 1 items passed, 168 s
            fail nets: 1 nets break an antenna rule: net9986 on Metal4 at
            u_core.u_sram_a3.u_macro/A_BIST_ADDR[2] (ratio 202.59, at most 200.00)
    PASS  slack        84 of 84 items passed, 317 s
    PASS  drc          3 of 3 items passed, 2286 s
    PASS  lvs          27 of 27 items passed, 2518 s

Every other layout check passed. The router counted the same net at 199.09
against 200 and so did not repair it. Its Metal2 part counts from the macro
pin's own metal in sign-off and not in the router.

L16, routed antenna repair
--------------------------

Commit 43793b7 holds the routed nets 10% under the antenna limits in the
routed ECO and mends them with metal bridges, which need no row room: 62
jumpers on 59 nets, and the net above reads 11.9 on Metal4 afterwards. The
router's DRC stayed at 0. ``--only antenna,slack,electrical,routing`` on L16
passed every item (``build/signoff_l16q``), with the same slacks as L15.

========================== ========= ========= =========
figure                     L14       L15       L16
========================== ========= ========= =========
setup slack, ns            +0.029    +0.513    +0.513
hold slack, ns             +0.063    +0.093    +0.093
antenna nets               0         1         0
placed cells, um2          987,932   955,730   955,730
power at the peak, mW      99.98     100.03
========================== ========= ========= =========

Extra DRC rules
---------------

The kit's extra rules ran once, on L14's GDS (``decks.extra_rules = true`` in
a copy of the configuration, ``--only drc``, 5,183 s)::

    FAIL  drc          3 of 4 items passed, 5183 s
            fail rule/M2Fil.a1: 972066 of 'Min. Metal2:filler width = 1.00'

Every extra rule but M2Fil.a1 is clean. The markers are our Metal2 fill
tiles, 0.8, 0.5 and 0.3 um wide, which the main deck accepts and which gave
Metal2 the global density of M2.j (36.9%) in L14. Tiles of at least 1 um
would fit fewer gaps between the routes, and we did not have a run to show
that M2.j then still passes, so the fill was not changed at release 1.0.
The release leaves the extra rules out for a die of over 10,000 cells, and
the whole run here had them off. Release 1.0.1 redrew the Metal2 fill in
tiles of at least 1 um, and its clean-checkout run passed the extra rules
(runs/, Release 1.0.1).

Planted faults
--------------

Each fault was planted in a copy of the project by the sign-off faults check
and caught as listed. The bench faults ran on the bench of commit 39c017a and
the timing faults on layout L14. Run times are
those of the catching check in the copy, on one core unless noted.

========================== ============================= ============================================ ==========
fault                      undoes                        caught by                                    run time
========================== ============================= ============================================ ==========
r1_jtag_budgets_in_scan    R1, test_mode case analysis   slack:output_setup/shift and capture, tdo    532 s on
                           and JTAG budgets in scan      -27.67 ns, and setup from tms -4.43 ns       2 cores
r2_sclk_reset_synchronizer R2, no synchronizer on        bench test=spi, first write after rst_n      99 s
                           spi_sclk                      reads 0000
r3_pivot_in_row_order      R3, partial pivoting          bench test=singular, singular_a differs in   105 s
                                                         14 pens
r4_bist_en_without_idle    R4, idle cycle before the     bench test=mbist_traffic, BIST_EN assertion  109 s
                           rise of BIST_EN               in the u_sram_m wrapper
r5_irq_single_cycle        R5, irq multicycle            slack:output_setup/func and mbist, irq       1,010 s
                                                         -25.51 ns (slow)
s1_request_reset_by_cs     S1, request held by rst_n     bench test=spi, CODE9 to 14 wrong after an   123 s
                           alone                         early spi_cs_n rise
s2_unswept_column_ignored  S2, pens invalid on an        bench test=singular, singular_b pen 2        122 s
                           unswept column                reported valid
s3_t_kept_after_mbist      S3, T cleared after MBIST     bench test=mbist_traffic, offset write       126 s
                                                         never taken, register reads wrong
s4_report_copy_unlocked    S4, report copy lock          bench test=spi, 9 reports of the 2 MHz read  116 s
                                                         differ
s5_irq_clear_any_frame     S5, clear names frame_seq     bench test=spi, clear of another frame       115 s
                                                         dropped irq
checkerboard_written_solid checkerboard data in the      bench test=mbist_faults, B1 passes with its  117 s
                           collar                        fault at address 45
march_compare_dropped      read compare of March element bench test=mbist_faults, A3 passes with its  121 s
                           4 (r1, w0, descending)        fault at address 200
lockup_latch_removed       lockup latch scan_lockup_0    make scan-chains, FAIL lockups_missing 1     3 s
irq_clear_beats_publish    S5, publication wins over a   bench test=spi, irq low after the sweep's    113 s
                           clear                         clear that lands on a publication
========================== ============================= ============================================ ==========

The clean runs of the same checks took 118 s (bench), 488 s on 2 cores
(slack) and about 2 s (scan chains). A single timing fault takes over 10
minutes on one core, so R1 and R5 are planted at a release only.

The two MBIST faults keep the run length at 10,248 cycles, and test=mbist
passes with either of them. Only the array faults of the bench run
``test=mbist_faults +sram_faults=march`` catch them. They ran later than the
others, on the bench of commit 3df4469, with the faults check's copies four
at a time.

The first R4 fault, a halt acknowledged while a correlator group is still
accessing the banks, was not caught and is not listed. The hold gate on the
functional enables keeps the macro pins quiet in that case, so the fault
does not break the datasheet rule. R1 was also tried with only the tdo case
analysis removed and the JTAG budgets added, which passed every slack item,
because the test_mode case analysis alone turns the tdo enable off.


Release run
-----------

``signoff run signoff/pectolite.toml --release --out build/signoff_release``
ran on commit 50df807 with the build of L16 (the same final DEF as the clean
checkout builds), from 12:30 to 13:58 while a clean-checkout build and CI
shared the machine. Its report::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  antenna      1 of 1 items passed, 195 s
    PASS  bench        17 of 17 items passed, 259 s
    PASS  grid         11 of 11 items passed, 284 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  parasitics   3 of 3 items passed, 325 s
    PASS  electrical   37 of 37 items passed, 330 s
    PASS  slack        84 of 84 items passed, 375 s
    PASS  coverage     3 of 3 items passed, 376 s
    PASS  crossings    22 of 22 items passed, 377 s
    PASS  corners      18 of 18 items passed, 384 s
    PASS  exceptions   3 of 3 items passed, 601 s
    PASS  constrained  33 of 33 items passed, 602 s
    PASS  clocks       50 of 50 items passed, 602 s
    PASS  sdc          41 of 41 items passed, 604 s
    PASS  gatesim      22 of 22 items passed, 868 s
    PASS  macros       51 of 51 items passed, 968 s
    PASS  power        6 of 6 items passed, 1207 s
    PASS  mutants      2 of 2 items passed, 1248 s
    PASS  routing      6 of 6 items passed, 1328 s
    PASS  ir           2 of 2 items passed, 1422 s
    PASS  rtl          7 of 7 items passed, 1594 s
    PASS  lvs          27 of 27 items passed, 2569 s
    PASS  drc          3 of 3 items passed, 2726 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       14 of 14 items passed, 2031 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pectolite: 31 passed; not applicable: frozen, rebuilt, levels

Every planted fault was caught (14 of 14, R1 and R5 among them, 2,031 s).
The run left the kit's extra DRC rules out, as a release of over 10,000
cells does, and compared its figures with runs/signoff.csv of 50df807, all
21 within 2%.

Clean-checkout sign-off
-----------------------

A clone of commit 8a4e3f0 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` in a clean environment (only PATH, PDK_ROOT and
FLOW_HOME set, an empty HOME). It rebuilt the chip from synthesis to the
filled and sealed GDS, whose final DEF equals L16's (same SHA-256), and ran
the whole sign-off. Its lock item had no locked copy beside the checkout to
compare with, so it was not applicable there (its line is left out below)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  placement    3 of 3 items passed, 51 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  antenna      1 of 1 items passed, 118 s
    PASS  grid         11 of 11 items passed, 135 s
    PASS  bench        18 of 18 items passed, 156 s
    PASS  parasitics   3 of 3 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  electrical   37 of 37 items passed, 220 s
    PASS  slack        84 of 84 items passed, 242 s
    PASS  crossings    22 of 22 items passed, 248 s
    PASS  corners      18 of 18 items passed, 257 s
    PASS  coverage     3 of 3 items passed, 261 s
    PASS  clocks       50 of 50 items passed, 337 s
    PASS  exceptions   3 of 3 items passed, 337 s
    PASS  constrained  33 of 33 items passed, 338 s
    PASS  sdc          41 of 41 items passed, 346 s
    PASS  gatesim      24 of 24 items passed, 532 s
    PASS  macros       51 of 51 items passed, 555 s
    PASS  mutants      2 of 2 items passed, 803 s
    PASS  power        6 of 6 items passed, 810 s
    PASS  routing      6 of 6 items passed, 912 s
    PASS  ir           2 of 2 items passed, 1002 s
    PASS  rtl          7 of 7 items passed, 1117 s
    PASS  drc          3 of 3 items passed, 2154 s
    PASS  lvs          27 of 27 items passed, 2340 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       12 of 12 items passed, 171 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pectolite: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The clone stood where no locked limits lie beside it, so lock was not
applicable; the release run compared the lock and passed. The faults check
planted the 12 faults that are not kept for a release. The runs/signoff.csv
that the run wrote equals the one committed at 50df807, so nothing changed
in it. The MBIST power run then passed (107.9 mW, IR drop 0.669%), and so
did every own check and bad input:

======================================= ======================================
own check                               L16
======================================= ======================================
four-state reset, RTL, synthesis, final PASS reset_x, three times
MBIST clock still while idle            10,250 edges, all inside the run
hold buffer share                       0.30% (235 cells, 2,839.5 um2)
utilization                             62.67%
scan chains                             6 x 1,258 flops, 8 lockups
clock insertion                         adc_clk 0.949 ns, SRAM lead 0.645 ns
scan shift, final netlist               6 chains, 3,966 cycles
MBIST through the TAP, final netlist    12 of 12 pass, 10,333 cycles to done
pad list                                equal to doc/pad_list.csv
area breakdown                          59,275 cells, 955,730 um2
======================================= ======================================

The target ended ``make signoff: passed`` after 3,996 s. An earlier clean
run of 43793b7 was stopped during its sign-off run once we saw that its
``make signoff`` would not build the routed report (``11_eco.spef`` and the
area report), which the own checks read. Commit 3df4469 makes ``signoff``
depend on ``route``.

CI on a clean clone
-------------------

``.ci/run`` on a fresh clone of 50df807, with only PATH, PDK_ROOT and
FLOW_HOME set, passed its three steps in 972 s (``3 passed, 0 failed``),
while the release run and the clean-checkout build shared the machine. That
includes the flow through routing and the own checks, so nothing was moved
out of CI.

Views from the clean checkout
-----------------------------

After its ``make signoff``, ``make views`` in the same clone of 8a4e3f0 wrote
all 14 views in 69 s: the GDS, LEF, the netlist with and without supplies,
Liberty and SPEF at the slow, typical and fast corners, and SDC for func,
mbist, shift and capture (integration notes, Views).
