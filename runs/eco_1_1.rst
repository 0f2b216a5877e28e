Release 1.1 ECO: macro pins quiet in scan test
==============================================

In release 1.0.1 the MBIST control registers and the functional port
registers sit on the scan chains, so the seven enable and BIST pins of every
SRAM macro follow the shifted data in scan test. The ECO gates each of them
with the inverted test_mode in the SRAM wrappers (specification, Test modes).
The frozen RTL, bench and flow stay as they are. ``eco/rtl.patch`` and the
bench patches are applied to a copy of the project (``make eco-src``), and
``flow/eco.tcl`` carries the change into the routed database of release
1.0.1.

The ECO stage
-------------

Synthesis of the patched copy gives 48,163 cells against the release's
48,261, with the same 7,549 registers. Outside the gating the two netlists
differ only by synthesis noise (buf_2 -119, inv_1 +117, nor2b_1 -72 and so
on), so the stage does not take the whole new netlist over. It carries the
gating alone, in the form that the patched netlist gives the BIST_EN pins:

* one sg13g2_and2_1 at each of the 84 macro pins (12 macros, 7 pins), with
  the old enable on A and the inverted test_mode on B,
* one sg13g2_buf_2 a macro driving its seven B inputs, fed from the nearest
  net of the release's inverted test_mode tree that has room for a load.

The new cells stand 12 um out from the pin edge of their macro. Fillers are
removed only round them, every release cell is locked around legalization,
and the script fails if any release cell has moved. Only the nets of new
cells are rerouted. The antenna repair and the setup, hold and design
repairs of the routed stage ran and changed nothing.

===================================== ============================
figure                                ECO on release 1.0.1
===================================== ============================
cells added                           96 (84 and2_1, 12 buf_2)
area added                            870.9 um2
release cells moved, resized, removed 0, 0, 0
fillers removed, placed again         617, 579
nets rerouted                         209 (frozen check)
router DRC after the second pass      0 (89 after the first)
antenna violations                    0 (3 bridges added)
largest move of a new cell            20.7 um in legalization
ECO stage, 8 threads                  57 s, GDS 12.5 min
===================================== ============================

Slack at the macro pins
-----------------------

``make eco-slack`` reports the 84 pins in every mode, one corner a session,
on the release and on the ECO database. The worst of each pin kind, setup and
hold in ns:

============ =============== =============== =============== ===============
pins         slow, release   slow, ECO       fast, release   fast, ECO
============ =============== =============== =============== ===============
A_MEN        2.382 / 0.908   2.359 / 0.975   5.211 / 0.361   5.192 / 0.393
A_WEN        2.171 / 0.847   1.965 / 0.947   5.114 / 0.342   5.041 / 0.381
A_REN        2.088 / 0.835   2.055 / 0.942   5.108 / 0.353   5.092 / 0.395
A_BIST_MEN   2.942 / 1.336   2.865 / 1.384   5.434 / 0.535   5.413 / 0.551
A_BIST_WEN   2.303 / 1.264   2.245 / 1.329   5.184 / 0.507   5.160 / 0.530
A_BIST_REN   2.560 / 1.393   2.482 / 1.450   5.280 / 0.559   5.265 / 0.581
============ =============== =============== =============== ===============

The figures are for func and mbist. Setup lost at most 0.206 ns (A_WEN,
slow) and hold gained 0.02 to 0.11 ns. In shift and capture the release's
pins had at least 33.61 ns of setup and 0.342 ns of hold; with the ECO they
are constant under test_mode = 1 and have no path. A_BIST_EN has no check in
the macro's Liberty view, so it shows no slack before or after.

Scan and MBIST runs
-------------------

The patched benches ran on the patched RTL, on the ECO netlist
(``build/eco/final.v``) and, as the bad input, on the release netlist, each
with the release's chain table:

=========================== ====================== =============================
run                         input                  result
=========================== ====================== =============================
scan-quiet-rtl              patched RTL            PASS, 0 macro pin edges
scan-quiet-rtl-bad          wrappers' test_mode    FAIL as it must, 83,908 and
                            tied low               82,941 edges in its phases
mbist-test-mode             patched RTL            PASS, status 0x3FFD, then a
                                                   run with test_mode low passes
scan-quiet                  ECO netlist            PASS, 0 macro pin edges
scan-quiet-bad              release netlist        FAIL as it must, 73,112 edges
mbist-after-scan            ECO netlist            PASS, 12 macros, 10,333
                                                   cycles to done
mbist-after-scan-bad        release netlist        MBIST passes, but 14,909
                                                   reports of enables around
                                                   BIST_EN in the scan phase
scan-shift                  ECO netlist            PASS, 6 chains, 3,966 cycles
mbist-netlist               ECO netlist            PASS, 12 of 12 macros
=========================== ====================== =============================

The release netlist's edges in ``scan-quiet-bad`` come from every macro
(A0 to A4 6,162 each, B0 to B4 6,048 each, M 6,659, T 5,403). The planted
fault ``eco_gating_removed`` puts T's raw enables back on its pins, and
``make eco-scan-quiet-rtl`` then fails with ``FAIL scan_quiet_rtl``.

Sign-off
--------

``signoff/pectolite_eco.toml`` includes the same locked limits, takes the
patched netlist as its synthesis netlist, and freezes the release's final
DEF with the ECO's cells (``eco_*``) and the 12 macros, whose pins now
reach new nets, under except. ``--only slack,electrical,frozen`` passed
(frozen 13 of 13, slack 84 of 84, electrical 37 of 37), with setup +0.513
ns and hold +0.093 ns as in the release. Sign-off's equivalence and
gate-level checks hold test_mode at 0 as in the release, so they cover the
ECO in normal operation.

Equivalence in test_mode
------------------------

``make eco-equiv-test-mode`` compares the ECO netlist with the patched RTL
at test_mode = 1 and scan_en = 0, the capture state, from any register
state. The six afe_ctrl pad inputs that carry the chain ends in test_mode
are tied low in both copies, since the RTL's scan outputs are tied low.
On the ECO netlist of the clean-checkout build of a36c367:

============================== ===========================================
figure                         ECO netlist against the patched RTL
============================== ===========================================
verdict                        equal (exit 0), with its proof certificate
                               checked
points compared                3,279, among them 10 outputs and 3,253
                               pins of the 12 macros
registers                      7,594 in the RTL, 7,561 in the netlist
                               (free, not paired one to one)
candidate instances dropped    94,079, among them the 94,063 fill cells;
                               the other 16 were not listed
wall time, 4 threads           164 s
============================== ===========================================

The same comparison with the release netlist (``make
eco-equiv-test-mode-bad``) ends not equal (exit 1) in 4 s, with the
first difference at T's A_WEN, which is what the bad input must show.
Shift (scan_en = 1) has no proof: there the macro pins rest on the
scan-quiet runs, whose random data reaches every chain but is no proof of
all states.

Equivalence in normal operation
-------------------------------

Sign-off proves the ECO netlist equal to the patched synthesized netlist,
and that netlist equal to the patched RTL except for 228 of 25,955 points,
which rest on 64 random runs of 20,000 cycles. ``make eco-equiv-normal``
compares the ECO netlist with the patched RTL directly, at test_mode = 0
and scan_en = 0, with nothing tied. It was added after the ``make signoff``
of 2521f92 (below) and ran once by itself on that run's build: equal (exit
0) in 210 s on 4 threads, 3,279 points compared, 7,594 and 7,561 registers;
the ``make signoff`` of 575bd29 then ran it again (equal in 186 s).
Its bad input, the ECO netlist with the B input of T's A_WEN gate tied low
(``make eco-equiv-normal-bad``), ends not equal (exit 1) in 4 s, with the
first difference at that pin.

Sign-off runs
-------------

Earlier runs on commit 58d08cd: the first whole sign-off was stopped by the
kernel's out-of-memory killer after 56 minutes, with 19 checks passed and no
report, while two other whole runs shared the machine; a second run with
``--only`` the unfinished checks passed them all, drc with the extra rules
(863 rules) among them, and a third passed goals. The release run on that
commit (``--release --out build/eco/signoff_release``, 3,573 s) passed 31
checks and failed only record, since runs/signoff.csv had no row for
pectolite_eco; a run with ``--only
bench,size,placement,routing,power,slack,exceptions,constrained --record``
then wrote its 19 figures, which are committed.

Release 1.1 was then signed off in these runs, each from a clean clone with
an empty HOME and the locked limits beside it. Each ``make signoff`` started
from an empty build folder and rebuilt release 1.0.1 from synthesis to GDS
before the ECO stage ran on it.

``make signoff`` ran with ``SIGNOFF_ARGS=--record``, and each ECO release
run as ``signoff run signoff/pectolite_eco.toml --release`` with an
``--out`` of its own under build/eco.

====================== ========= ===========================================
run                    commit    verdict
====================== ========= ===========================================
``make signoff``       a36c367   release: SIGNOFF PASS pectolite, 30 passed;
                                 ECO: SIGNOFF PASS pectolite_eco, 32 passed;
                                 MBIST power run and every own check passed;
                                 ``make signoff: passed``
ECO release run        ad32ce9   SIGNOFF FAIL: faults (below)
ECO release run        1fbc186   SIGNOFF PASS pectolite_eco, 32 passed;
                                 1,442 s (signoff_release2)
``make signoff``       2521f92   release: SIGNOFF PASS pectolite, 30 passed;
                                 ECO: SIGNOFF PASS pectolite_eco, 32 passed;
                                 MBIST power run and every own check passed,
                                 the equivalence in test_mode among them;
                                 ``make signoff: passed``, 4,734 s
ECO release run        2521f92   SIGNOFF PASS pectolite_eco, 32 passed;
                                 1,760 s, on the build of that
                                 ``make signoff``
``make signoff``       575bd29   release: SIGNOFF PASS pectolite, 30 passed;
                                 ECO: SIGNOFF PASS pectolite_eco, 32 passed;
                                 every own check passed, the equivalence at
                                 test_mode = 0 (186 s) and 1 (149 s) with
                                 their bad inputs among them;
                                 ``make signoff: passed``, 4,674 s
====================== ========= ===========================================

Two more ``make signoff`` runs, of 1fbc186 and 75bcc82, were stopped in
their layout steps: the first for the date fault of the patched copy below,
the second so that the run would include the configuration's list of the
ECO's own targets. Neither reached a sign-off check.

The release run of 2521f92 ended::

    PASS  frozen       13 of 13 items passed, 408 s
    PASS  drc          3 of 3 items passed, 1489 s
    PASS  lvs          27 of 27 items passed, 1750 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 2 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pectolite_eco: 32 passed; not applicable: rebuilt, levels

Its drc runs the kit's main deck and density (591 rules), as the release
runs of 1.0.1 did, and its fault eco_gating_removed was caught (``FAIL
scan_quiet_rtl``). CI (``.ci/run``) on a clean clone of 2521f92 with an
empty HOME passed its three steps in 601 s.

The ECO's whole sign-off in the run of 2521f92 ended::

    PASS  frozen       13 of 13 items passed, 410 s
    PASS  lvs          27 of 27 items passed, 1786 s
    PASS  drc          3 of 3 items passed, 3526 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 4 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pectolite_eco: 32 passed; not applicable: rebuilt, levels

(the other 26 passing checks are left out). Its drc ran 863 rules, the
kit's extra rules and density among them, with no marker. Its figures:
setup +0.513 ns at the slow corner, hold +0.093 ns, 100.04 mW on the
workload (typical corner), IR drop 0.654% on VDD, line and branch coverage
98.7% and 95.0%, mutants 26 of 30 and 18 of 20. The release's whole run in
the same target ended ``SIGNOFF PASS pectolite: 30 passed; not applicable:
frozen, rebuilt, levels, record``, the MBIST power run gave 107.86 mW and
0.669% IR drop, and runs/signoff.csv was left unchanged. The ECO's own
checks gave the figures of the tables above: 0 macro pin edges on the
patched RTL and the ECO netlist and 73,112 on the release netlist, MBIST
after scan 10,333 cycles to done with all 12 macros passing, and the
equivalence in test_mode equal in 185 s, with the release netlist not equal
at T's A_WEN. The run of a36c367, which had no equivalence in test_mode
yet, gave the same figures for the rest.

Two faults of the project's own were found on the way:

* The release run of ad32ce9 failed its fault: the patched copy could not
  be made, because a table added to tools/README.rst had moved the context
  of the bench patch's hunk there (``Hunk #1 FAILED``). The table now
  stands below that context, and CI makes the patched copy (``make
  eco-src``), so that such an edit fails there first.
* In the run of a36c367 the release branch's ``--record`` wrote
  runs/signoff.csv again with the same bytes, and the patched copy, which
  then followed the dates of all tracked files, was made again, so the ECO
  stage ran a second time after its sign-off. The netlist checks that
  followed ran on the remade netlist, and the judged GDS was then older
  than the DEF; the two stages' outputs were not compared. From 75bcc82 the copy
  follows the content sums of the patches and the tracked files; in the run
  of 2521f92 the ECO stage ran once.

``make views`` on the build of a36c367 wrote the ECO's 14 views in 486 s
on 4 threads (the GDS merge and fill among them, which the second ECO
stage had made due again). The netlist view holds the 96 ECO cells, and
spi_miso's first rise delay in the timing views is 4.12 ns slow, 2.41 ns
typical and 1.62 ns fast, each corner from a session of its own.
