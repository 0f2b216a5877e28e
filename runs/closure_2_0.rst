Release 2.0 layout and closure, R1 to R6
========================================

R1 to R6 took the derivative's RTL to a routed layout on the outline of its
freeze, a core of 1,709 um (1,708.32 x 1,704.78 um on the grid) and a die of
2,409 um, with the banded floorplan of runs/floorplan_2_0.rst. Each run went
through routing and the ECO stage with 8 threads. R1 to R4 ran the RTL of
5227254 from the working trees ahead of 687fe36, 1ff7d9f and a0a958b, R5
and R6 the RTL of e8e8a0e. Setup and hold are the flow's unless marked as
sign-off's (``--only slack,electrical``).

Causes and fixes
----------------

* Latch reads. A read out of a latch array has the half cycle after its word
  opens. The word gates sit behind one inverted copy of core_clk and a gating
  cell, and in R1 their latches came 0.77 ns after the registers (clock
  network delay 2.852 ns against 2.080 ns), so the position unit's launch
  read into ``div_start`` and its peak compare missed by up to 0.656 ns. The
  tree builder's useful skew (R2) did not move them. From R3 on, the word
  gate inverter is moved up the tree to the tap where its latches meet the
  registers' mean arrival (0.014 ns behind, from 0.408 ns). That tap is the
  core_clk pad net, because synthesis gives all arrays one inverter.
* tdo. The tree builder chose inverters in R1, so the falling-edge TAP
  registers' inverter could no longer be traced to the tck pad, and tdo
  missed by 0.650 ns with 2.158 ns of clock latency. The tree is built of
  buffers again from R2 on (tdo +0.309 ns, +0.430 ns in R6).
* Hold buffers on setup paths. In R3 the hold repair of the ECO put 3.3 ns
  of delay cells on paths from lane A's FIFO pointers into the correlator's
  frame check, which sign-off then timed at -0.068 ns. The ECO now mends
  setup once more after hold (R4).
* Bench time. With 3,200 instantiated kit latches the twelve bench runs took
  509 s of simulation, against the 40 s that sign-off's bench asks for, and
  one ``make test`` took 62 minutes. Plain ``always_latch`` words take 34 s.
  An ``always_latch`` with a reset comes out of synthesis as a latch with
  its reset folded into an OR on the gate and an AND on the data (+4,176
  um2), so the two arrays that need a reset (``k``, ``next_peak``, 208
  bits) keep the instantiated cell and the rest are plain (e8e8a0e). Both
  forms map to ``dlhrq_1``.
* The last latch read. In R5 the launch read into ``div_start`` missed by
  0.058 ns at sign-off. The ECO gives a flip-flop that a latch read misses
  into a delay cell on its clock when its own paths keep 0.8 ns, which took
  two registers (R6).

Runs
----

=== ================================= ========== ========= ============ =========
run change                            setup (ns) hold (ns) DRC, antenna judged by
=== ================================= ========== ========= ============ =========
R1  first derivative layout           -0.656     n/a       0, 0         flow
R2  buffer tree, useful skew          -0.517     n/a       0, 0         flow
R3  word gate inverter moved up       -0.068     +0.101    0, 0         sign-off
R4  setup mended after hold           0.000      +0.101    0, 0         sign-off
R5  plain latch words                 -0.058     +0.098    0, 0         sign-off
R6  delay cells behind latch reads    0.000      +0.098    0, 0         sign-off
=== ================================= ========== ========= ============ =========

On R4 a sign-off run of size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, antenna, clocks, corners, parasitics, sdc,
constrained, exceptions and gatesim passed all seventeen (229 of 19,913 RTL
compare points rest on random cycles). Placed utilization is 61.8% (own
check, window 52% to 66%), and hold buffers are 0.92% of the cell area.

``make test`` on e8e8a0e passed: bench 18 of 18 items, coverage 98.7% of
lines and 95.0% of branches, mutants 26 of 30 overall and 18 of 20 on
control in 372 s. The survivors are the position unit's ``div_wait_q`` stuck
at 1 and its ``y_complete`` and ``t_gnt`` conditions inverted, the MBIST
clock enable stuck at 1, the divider owner bit and the tracker's
``job_waits`` term.

Not checked here: DRC, LVS, power and drop on R1 to R6, which the whole
sign-off run judges.

Clean-checkout sign-off of R6
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of ecd26a2 with
an empty build folder and the locked limits beside it. The layout is R6.
The sign-off run ended SIGNOFF FAIL with 28 checks passed, among them slack
(84 of 84, setup 0.000 ns, hold +0.098 ns), electrical, lvs, equiv, rtl,
crossings, gatesim, mutants, power, ir and goals, and two failed:

* drc, 3 of 6 items: the density windows of Metal2 (23.807% and 24.897%),
  Metal3 (22.381% and 22.620%) and Metal4 (23.385%) against 25%, in the 800
  um windows from (800, 800) and (1,200, 800) um, which lie over band beta
  and the central channel. Metal3 and Metal4 now take a second pass of
  square tiles at the least fill space (27d8fc4), and the kit's density deck
  on the new fill of R6 reports only Metal2, at 23.787% in the first window.
  The SRAMs hold 2.9% of that window, and Metal2 with its fill covers 23.5%
  of the rest: beta's routes leave few gaps wide enough for a 1 um tile at
  the 0.42 um fill space, and longer Metal2 tiles gained nothing. Not tried:
  more Metal2 routing through the global route's layer adjustment.
* faults: the two new patches lacked the first lines that say they are
  deliberate test bugs (fixed in 27d8fc4).

Its own-check branch failed on the capture check, whose next_peak stuck-at-1
patterns were not detected when the other lists ran ahead of them (each
pattern's unset bits came from one stream shared by all lists; fixed in
8ba02f3, after which all 446 are detected on R6's netlist), and on
equiv-test-mode-bad, whose ungated netlist was not a prerequisite in a
clean build (141f243). The figures of this run renewed runs/signoff.csv.
The second clean-checkout ``make signoff`` ran on 5bc130f with these fixes
and rebuilt R6. Its sign-off run ended SIGNOFF FAIL with 29 checks passed,
faults among them, and drc failed on one item, M2Fil.h at (1,200, 1,200),
the window that signoff/pending lists. In its own-check branch every own
check and every bad input passed, and then ``equiv-test-mode`` was left
undecided by the equivalence checker (88 compare points, its budget of
1,800 s exhausted) while a CI run shared the machine; the same check on
main's build of the same layout had proved equal in 372 s. The branch
stopped there, so ``equiv-normal`` and the bad inputs of the equivalence
checks did not run in it. The release run was not started.

Metal2 fill by shape
--------------------

The Metal2 window over band beta stayed under 25% because the upright Metal2
routes leave gaps of every width, and a grid of 1 um tiles at the 0.42 um
fill space lands in few of them. Measured on the final GDS of R6 in 100 um
squares of that window, the routes cover 10.9% and the tiles 12.9%, while
the area that is at least 0.42 um from any Metal2 and wide enough for a 1 um
square covers about 25% of a square such as (1,100, 1,400). From e5d0650
the fill script keeps one pass of 1 x 4 um tiles and then fills by shape
what they leave: that area is cut into 5 um cells by lanes of 0.42 um, in
each cell what a 1 um square can cover becomes one fill shape, and a shape
that would still break the filler width or space (a neck between two cells,
two shapes meeting at a corner) is dropped.

On the merged GDS of R6 the script drew 60,094 shapes and dropped 1,919.
Metal2 density, by the kit's density deck on that final GDS (388 s, no
marker) and by 800 um windows at a 400 um step:

=============================== ========= =========
Metal2                          R6 tiles  R6 shapes
=============================== ========= =========
window (800, 800) to (1,600,    23.8%     34.4%
1,600) um, least window
most in any window              47.5%     50.0%
whole die (M2.j 35%, M2.k 60%)  39.3%     43.4%
=============================== ========= =========

The other layers are filled as before. The whole sign-off below judged the
filler width, space and extent rules and every density rule on this fill.

Third clean-checkout sign-off of R6
-----------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of 0063122
(the new fill and an equivalence budget of 3,600 s) with an empty build
folder and the locked limits beside it, and rebuilt R6. The sign-off run
passed every drc rule, and failed drc only on the pending row, under which
nothing failed any more. Its own-check branch passed, both equivalence runs
included. The row was removed (f6c440b).

The fourth, on a clean clone of f6c440b, ran from 00:13 to 01:25 UTC
(about 4,290 s) and ended ``make signoff: passed``::

    PASS  slack        84 of 84 items passed, 155 s
    PASS  lvs          26 of 26 items passed, 2040 s
    PASS  drc          3 of 3 items passed, 3089 s
    PASS  faults       16 of 16 items passed, 182 s
    SIGNOFF PASS pectolite: 30 passed; not applicable: frozen, rebuilt, levels, record
    sign-off branch: passed
    own-check branch: passed
    make signoff: passed

drc ran the kit's 863 rules with density and the extra rules, with no
marker. Setup slack was 0.000 ns and hold +0.098 ns, as in R6's earlier
runs, and the 19 figures it recorded equal those in runs/signoff.csv, so
the file did not change. The MBIST power run passed power and ir. In the
own-check branch every own check and every bad input passed; the
equivalence runs took 444 s (test_mode) and 294 s (normal operation) and
their bad inputs were told apart in 6 s each. A CI run on a clean clone of
f6c440b shared the machine at a lower priority and passed (3 passed, 0
failed).

Release run of R6
-----------------

``signoff run signoff/pectolite.toml --release --out build/signoff_release``
ran next on the same clone and build of f6c440b, alone on the machine but
for ``make views`` and ``make tester-hold`` on main's copy of R6, and took
2,604 s::

    PASS  drc          3 of 3 items passed
    PASS  faults       18 of 18 items passed, 586 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pectolite: 31 passed; not applicable: frozen, rebuilt, levels

The two faults that are planted only at a release were caught with the
other sixteen, and the recorded figures matched runs/signoff.csv. With that
run release 2.0 is signed off on f6c440b.
