Macro pins in shift, by proof
=============================

From release 1.1 every SRAM wrapper drives the seven enable and BIST pins of
its macro (A_MEN, A_WEN, A_REN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN and
A_BIST_REN) as the wrapper input ANDed with the inverted test_mode
(specification, Macro pins in test_mode). ``make equiv-test-mode`` proves
the final netlist equal to the RTL in capture (test_mode = 1, scan_en = 0),
so there the pins are low by proof. In shift the chains move, and the
netlist follows no state sequence of the RTL, so a comparison of the whole
design with the RTL cannot hold at scan_en = 1. Until now the pins in shift
rested on the gate-level runs scan-quiet and mbist-after-scan, which drive
random chain data.

What is proved
--------------

``make shift-quiet-proof`` proves that in R6's final netlist, at
test_mode = 1 and scan_en = 1, each of the 84 pins (seven on each of the 12
macros ``u_core.u_sram_*.u_macro``) is 0 for every register state, every
value of the other inputs and every macro output.

The equivalence checker compares the netlist with a copy of itself in which
those 84 pins are tied low (``scripts/tie_pad_inputs.py``). Both designs are
compared register by register with both test pins held at 1, so every
register output is a free variable shared by both sides, and the macros are
compared at their input pins. The copies differ only at the 84 pins, so a
pass means that each pin's cone is constant 0 under the two constants. As in
the test-mode comparison, the bond pads are taken off both copies and the
pad cells are read as logic, so that the constants reach the core. The
target also checks that the netlist holds exactly 12 macros and that all 84
pins were tied.

Results
-------

The runs were made on 4 threads with R6's final netlist (the routed release
2.0 build) and with the ungated netlist built again in this build
(``make ungated-netlist``, 50 s).

===================== ================ ============== ================= ============ ========
run                   netlist          constants      result            points       checker
===================== ================ ============== ================= ============ ========
shift-quiet-proof     final, R6        test_mode = 1, equal (exit 0)    36,111       1.4 s
                                       scan_en = 1
shift-quiet-proof-bad ungated,         test_mode = 1, not equal         36,101       2.1 s
                      ``6_place.v``    scan_en = 1    (exit 1), 84 of
                                                      84 pins differ
one run by hand       final, R6        test_mode = 0, not equal         36,111       2.5 s
                                       scan_en = 1    (exit 1), 84 of
                                                      84 pins differ
===================== ================ ============== ================= ============ ========

Points are the compare points of each side, and 7,997 registers were paired
in the two proofs on the final netlist. The whole target took 6 s. The bad
input took 67 s, most of it the rebuild of the ungated netlist. The run at
test_mode = 0 was a copy of the good run's folder with that one constant
changed and the difference limit raised to 100. It shows that every one of
the 84 pins is a compare point that can differ, so the pass at test_mode = 1
is not empty.

What stays open
---------------

* The proof holds test_mode and scan_en constant and judges logic values.
  A pulse on a pin while scan_en changes, or on the way into and out of scan
  test, is not covered, because the checker looks for no glitches here.
* It covers the netlist that it reads. The RTL and the placed netlist of
  main are not part of this run, and a new layout needs a new run, which
  ``make own-checks`` makes.
* Three-state cells are read as value and enable, as in the other
  comparisons.
* The address and data pins of the macros are not in the claim. They follow
  the chains in shift, which the macro ignores while its enables are low.
