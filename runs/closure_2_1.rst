Closure of release 2.1
======================

Release 2.1 lays out release 2.0's frozen RTL again on its outline (die
2,409 um, core 1,708.32 x 1,704.78 um) with spare islands for metal-only
fixes. RTL, constraints, macro rows, bands and pads are release 2.0's. The
runs below are S1 to S7, each on 8 threads from the stage that changed to
the routed database.

The spare stage
---------------

The stage (flow/spares.tcl) runs between the scan stitch and legalization.
It cuts the main box of each band into cells of about 212 um and puts an
island of 18 cells at the middle of each (specification, Spare cells). The
islands are placed fixed, so legalization moves the cells that global
placement had put there and never the spares. From the stage's log::

    spares alpha: 8 islands, 8 x 1 over 1708 x 110 um
    spares beta: 32 islands, 8 x 4 over 1708 x 764 um
    spares gamma: 8 islands, 8 x 1 over 1708 x 108 um
    spares: 864 cells, 11408.9 um2

The list written from the placed database (flow/spares.csv) holds the 864
cells. The placed-design check read it on S6::

    spare islands alpha           8
    spare islands beta           32
    spare islands gamma           0  (bad input: gamma's spares renamed)
    bands_without_spares          1  gamma

and on the good layout 8, 32 and 8 islands with no misplaced or connected
spare. The clock-tree stage ran through on S1 with the spares on the list
left out of its inverter pass, which covers the review's case S3. The 96
spare flops joined core_clk's tree (7,166 sinks against release 2.0's
7,070).

Closure runs
------------

========= =============================================== ==================
run       change                                          setup slack (ns)
========= =============================================== ==================
S1        spare islands, flow as release 2.0              -0.155 (flow)
S2        second delay cell behind latch reads            -0.029 (sign-off)
S3        routed setup margin 0.2 ns                      -0.008 (sign-off)
S4        S3 and setup repair priced at 20% of area       -0.014 (sign-off)
S5        SRAM clock skew below the setup margin          not judged
S6        SRAM clock skew below 0.3 ns                    0.000 (sign-off)
S7        S6 with the spare tie nets renamed              0.000 (sign-off)
========= =============================================== ==================

S1. The islands moved the cells of legalization, and the repair there no
longer cloned the position unit's word-gate inverter as it had in R6. The
latch reads into ``u_core.u_pos.div_start`` then missed by 0.155 ns after the
routed repair, with one delay cell on the register's clock. The rule that
gives such a register a delay cell (its own paths keep 0.8 ns) now runs a
second pass for a register that still misses::

    registers behind latch reads with a later clock, pass 1: 15
    registers behind latch reads with a later clock, pass 2: 1

S2. Sign-off then failed setup in func and MBIST at the slow corner on two
writes into the bank SRAMs::

    fail setup/func/slow_1p08V_125C: -0.029035 ns (at least 0),
      u_core.u_corr.term[1]$_DFF_P_/Q to u_core.u_sram_a1.u_macro/A_DIN[15];
      2 of 14110 endpoints miss

The flow timed the same path at +0.13 ns on its own extraction. Sign-off's
clock arrives 0.13 ns later at the launching register and 0.11 ns later at
the SRAM, and its data path is 0.13 ns longer, so the flow's routed setup
margin of 0.1 ns does not cover this path.

S3 and S4. A routed margin of 0.2 ns and a higher price on period did not
move the path. The repair's table stalls at the first row: its worst ends are
1,171 latch D pins that borrow and read 0.000 whatever it does, and the
steps that it tries on the other ends are taken back.

S5 and S6. The SRAM branch taps core_clk's trunk where it first branches
and leads the registers by 1.24 ns, where the plan asks for about 0.6 ns.
The bank SRAMs' reads keep 1.7 to 2.4 ns of slack at the slow corner, and
their writes 0.14 to 0.67 ns, from the flow's report on S4::

    a1 read 2.187 write 0.142 hold 0.872
    b1 read 2.178 write 0.144 hold 0.870
    a2 read 1.867 write 0.419 hold 0.850
    b2 read 1.703 write 0.408 hold 0.860

The routed repair now gives a macro whose writes have less than 0.3 ns, and
whose reads keep 1.0 ns, a delay cell (about 0.3 ns) in front of its own
branch buffer, before setup and hold repair. In S5 the bound was the setup
margin of 0.1 ns and no macro qualified. In S6::

    SRAM clock of u_core.u_sram_a1.u_macro later: writes 0.152 ns, reads 2.191 ns
    SRAM clock of u_core.u_sram_a2.u_macro later: writes 0.292 ns, reads 1.867 ns
    SRAM clock of u_core.u_sram_b1.u_macro later: writes 0.151 ns, reads 2.185 ns
    SRAM clock of u_core.u_sram_b2.u_macro later: writes 0.278 ns, reads 1.711 ns

Sign-off's slack and electrical checks then passed on S6::

    figures: period_ns=7.5 setup_slack_ns=0 hold_slack_ns=0.098501

The 0.000 is the borrow at the lane vectors and snap words
(runs/setup_slack_2_0.rst). The margin and price of S3 and S4 were taken
back.

S7. Sign-off's structure check on S6 stopped in its netlist reader, since
each spare tie cell and its net had one name, and its parasitics check
found 192 loaded nets without parasitics, the 192 tie nets::

    error run: yosys exited with 1: ... ERROR: Cannot add cell
      `\spare_alpha_00_tie_0' because a signal with the same name was
      already created
    fail slow_1p08V_125C: 192 of 50077 loaded nets have no or partial
      parasitics (unrouted or open?): spare_alpha_00_tie_0, ...

The tie nets are now named ``spare_*_low_*``, and on S7 structure passed 7
of 7 items and parasitics 3 of 3. S7 is the layout of release 2.1.

========================== =========== ===========
figure                     R6          S6
========================== =========== ===========
cells and macros           1.80 mm2    1.81 mm2
core utilization           62%         62%
global route overflow      1705 edges  1161 edges
router DRC                 0           0
setup, sign-off (ns)       0.000       0.000
hold, sign-off (ns)        0.098       0.0985
========================== =========== ===========

What was not run on S1 to S6: the whole sign-off.

Clean-checkout sign-off
-----------------------

The first clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of release
2.1 and its ECO ran on commit 6f20bad, with an empty build folder and the
lock beside it, in 6,098 s. It rebuilt S7 from synthesis, ran the ECO stage
on it, and judged both:

=================================== ============================================
step                                result
=================================== ============================================
release 2.1, whole sign-off         ``SIGNOFF PASS pectolite: 31 passed; not
                                    applicable: frozen, levels, record``
release 2.1, MBIST power run        power and drop passed: 101.2 mW, 0.771%
release 2.1.1, whole sign-off       ``SIGNOFF PASS pectolite_eco: 31 passed;
                                    not applicable: rebuilt, levels, record``
release 2.1.1, MBIST power run      ``SIGNOFF FAIL``: power and ir could not run
own checks of both, equivalence     passed
=================================== ============================================

The ECO's MBIST power run named its workload by its plusargs, which hold the
copy's path, while sign-off names a run with each path cut to its last part
(``test=mbist,cases=cases``), so it found no such run::

    error run: power.workload is plusargs, or one of the bench's runs:
      test=workload,cases=cases, test=mbist,cases=cases, ...

The configuration takes the run's name since 87d2d44, and ``make signoff``
was run again from a clean checkout of that commit, with an empty build
folder and the lock beside it. It passed in 7,286 s:

=================================== ============================================
step                                result
=================================== ============================================
release 2.1, whole sign-off         ``SIGNOFF PASS pectolite: 31 passed; not
                                    applicable: frozen, levels, record``
release 2.1, MBIST power run        passed: 101.2 mW, 0.771%
release 2.1.1, whole sign-off       ``SIGNOFF PASS pectolite_eco: 31 passed;
                                    not applicable: rebuilt, levels, record``
release 2.1.1, MBIST power run      passed: 101.2 mW, 0.771%
own checks of both, equivalence     passed
=================================== ============================================

Its recorded figures equal those of the first run, and runs/signoff.csv is
committed as both wrote it. The release runs judged the build of 6f20bad,
whose files for both releases equal those of 87d2d44 but for the ECO's MBIST
workload name, which a release run does not read:

=================================== ============================================
run                                 verdict
=================================== ============================================
release 2.1 (``--release``)         ``SIGNOFF PASS pectolite: 32 passed; not
                                    applicable: frozen, levels``, faults 18 of
                                    18, record 21 of 21, 2,379 s
release 2.1.1 (``--release``)       ``SIGNOFF PASS pectolite_eco: 32 passed;
                                    not applicable: rebuilt, levels``, faults 1
                                    of 1, record 21 of 21, 4,468 s
=================================== ============================================

The two release runs ran beside the second ``make signoff``, and the memory
in use on the 47 GB machine was seen at 44 GB.

The whole sign-off figures of release 2.1 in that run: setup 0.000 ns (the
borrow), hold +0.0985 ns, 71.3 mW at the peak window with 0.553% of static
drop, drc 3 of 3 items with the extra rules and density, lvs 26 of 26,
mutants 26 of 30 and 18 of 20, lines 98.7% and branches 95.0%, faults 16 of
16. Those of release 2.1.1: the same slack, 71.2 mW and 0.553%, frozen 11 of
11 with 0 cells added, moved, resized or removed and 26 nets rerouted,
lines 99.0% and branches 95.2%, the planted fault caught.
