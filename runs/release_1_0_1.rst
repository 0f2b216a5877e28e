Release 1.0.1
=============

Release 1.0.1 keeps the routed database of L16 and redraws the fill, which
lies in the GDS alone. It also puts the kit's extra DRC rules back into every
whole sign-off run, replaces the two MBIST faults that the run length caught,
and writes the integration notes from L16.

Metal2 fill and the filler width
--------------------------------

The extra rules ran once on L14 and failed M2Fil.a1 (minimum Metal2 filler
width 1.00 um) on 972,066 fill tiles. The fill script drew Metal2 in three
passes of 0.8 x 2.5, 0.5 x 1.2 and 0.3 x 0.6 um tiles, so every tile was
under the filler width. The small tiles had been added for the global
density of M2.j (35%), on the belief that tiles of 1 um would fit fewer gaps
between the Metal2 routes.

We measured the Metal2 density of each tile set on the merged GDS of L16
before any fill (``merged.gds``, Metal2 fill only, same keep-outs and 0.42 um
space to routes and between tiles). The drawn Metal2, the SRAMs' own
included, covers 12.93% of the die, and the area open to fill is 50.9%:

================================== ============= ==============
Metal2 tiles, um                   fill, % die   Metal2, % die
================================== ============= ==============
0.8 x 2.5, 0.5 x 1.2, 0.3 x 0.6    24.0          37.0 (release)
0.8 x 2.5 alone                    22.4          35.3
1.0 x 1.0 alone                    20.3          33.3
1.0 x 2.5 alone                    23.5          36.4
1.0 x 2.5, then 1.0 x 1.0          24.7          37.6
3.0 x 3.0, 1.0 x 2.5, 1.0 x 1.0    30.3          43.2
================================== ============= ==============

Density was not lost to the tile width. A 1.0 um tile beside a 0.42 um gap
covers more of an open channel than a 0.8 um one, and the second pass of
1 um squares takes most of what the small tiles took before. We chose 1.0 x
2.5 um tiles followed by 1.0 x 1.0 um squares. Larger tiles would add
density that M2.j does not need. Every metal now also keeps 1 um from the
TRANS marker layer (M1Fil.d to M5Fil.d), which the die does not use today.
The other layers' tiles were already 1 um or wider and are unchanged.

Window check
~~~~~~~~~~~~

Before the whole run we clipped an 800 x 800 um window of the new GDS (x 0
to 800 um, y 500 to 1,300 um, with the west pad ring, the core edge and the
SRAM at 406, 752 um) and ran the kit's maximal deck with filler rules and its
density deck on it. The density deck passed with Metal2 at 36.8% in the
window. The maximal deck reported no filler marker away from the window's
edges. Its other markers (wells, implants, latch-up, pads) and the filler
markers within 2 um of the edges come from shapes that the clip cut, and
none of them appears in the whole run below. A second window in the core
centre (900 to 1,700 um) was stopped after 76 minutes to free the machine,
so it was not judged.

Whole run
~~~~~~~~~

``signoff run signoff/pectolite.toml --only drc`` on the new GDS, with the
extra rules on, passed all 3 items (863 rules and density, 7,137 s while
three other sign-off runs shared the machine)::

    PASS  drc          3 of 3 items passed, 7137 s

The density of each layer on the whole die, from the kit's density deck:

=========== ============== ============== ==========
layer       release 1.0    release 1.0.1  limits, %
=========== ============== ============== ==========
Activ       35.60          35.60          35 to 55
GatPoly     15.47          15.47          15 or more
Metal1      38.81          38.81          35 to 60
Metal2      36.95          37.60          35 to 60
Metal3      41.99          41.99          35 to 60
Metal4      43.43          43.43          35 to 60
Metal5      45.57          45.57          35 to 60
TopMetal1   29.62          29.62          25 to 70
TopMetal2   27.89          27.89          25 to 70
=========== ============== ============== ==========

Extra rules in every whole run
------------------------------

``signoff/pectolite.toml`` no longer sets ``decks.extra_rules = false``, so
``make signoff`` and every whole run judge the kit's extra rules. A release
run leaves them out at this size, so the ``make signoff`` run below is the
one that shows them clean on the final GDS.

MBIST faults that keep the run length
-------------------------------------

The release's faults for a dropped background and a dropped March element
changed the run length, which the bench bounds. They are replaced by two
faults that keep it at 10,248 cycles and pass ``test=mbist``:

* ``checkerboard_written_solid``: the collar forms the checkerboard as the
  solid pattern, so the second background repeats the first.
* ``march_compare_dropped``: the reads of element 4 (descending, r1 then w0)
  are made but never compared.

Both are caught by the bench run ``test=mbist_faults +sram_faults=march``,
whose array faults need every background and element (MBIST passes B1 with
its fault at address 45, and A3 with its fault at address 200). No bench
change was needed.

Integration notes and clock tree
--------------------------------

The integration notes now take every figure from L16. The scan-test hold
between two tester clocks is +0.174 ns on L16 (+0.147 ns on L14), so the skew
bound between tester clocks is 0.224 ns, and the parasitics comparison is
L16's. L16's chain report is the same as L14's, so the chain order and the
lockup positions did not change. The cause of the larger clock tree of L15
and L16 is in the clock tree record (runs/clock_tree.rst). It lies in the
tree builder's slew aim, not in a setting of ours, and L16 keeps its tree.

Release run
-----------

``signoff run signoff/pectolite.toml --release --out build/signoff_release101``
ran on a clone of commit b80aa36 with the build of L16 and the new fill,
from 19:38 to 21:19 while the clean-checkout run below and an ECO sign-off
shared the machine (6,027 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        18 of 18 items passed, 700 s
    PASS  slack        84 of 84 items passed, 828 s
    PASS  gatesim      24 of 24 items passed, 1290 s
    PASS  drc          3 of 3 items passed, 3154 s
    PASS  lvs          27 of 27 items passed, 3416 s
    PASS  faults       14 of 14 items passed, 2595 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pectolite: 31 passed; not applicable: frozen, rebuilt, levels

(Lines of the other 22 passing checks are left out.) Its deck ran 591 rules
and density, without the extra rules. All 14 planted faults were caught, the
two new MBIST faults by ``bench:run/test=mbist_faults,sram_faults=march``,
R1 by shift-mode output setup at tdo (-27.687 ns) and R5 by func-mode output
setup at irq (-25.39 ns). The run compared its figures with runs/signoff.csv
of commit 50df807, all 21 within 2%.

Clean-checkout sign-off
-----------------------

A clone of commit b80aa36 at a place where the locked limits lie beside it,
as in a developer's checkout, with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--record`` in a clean environment (only PATH, PDK_ROOT and
FLOW_HOME set, an empty HOME) from 19:10 to 21:41. It rebuilt the chip from
synthesis to the filled and sealed GDS. Its final DEF has the same SHA-256 as
L16's, and its GDS differs from the one that the release run read only in
the date fields of the cell headers. The whole sign-off judged the kit's
main deck, the extra rules and density (863 rules)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 223 s
    PASS  slack        84 of 84 items passed
    PASS  gatesim      24 of 24 items passed, 1237 s
    PASS  lvs          27 of 27 items passed, 3430 s
    PASS  drc          3 of 3 items passed, 7097 s
    PASS  faults       12 of 12 items passed, 232 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pectolite: 30 passed; not applicable: frozen, rebuilt, levels, record

(Lines of the other 22 passing checks are left out.) The deck's density report
on the final GDS is the one in the table above (Metal2 37.60%), and no rule
of the extra set left a marker. The runs/signoff.csv that the run wrote
equals the committed one. The MBIST power run then passed (107.86 mW, IR
drop 0.669%), and so did every own check and its bad input:

======================================= ======================================
own check                               L16, release 1.0.1
======================================= ======================================
hold buffer share                       0.30%
utilization                             62.67%
scan chains                             6 x 1,258 flops, 8 lockups
clock insertion                         adc_clk 0.949 ns, SRAM lead 0.645 ns
scan shift, final netlist               6 chains, 3,966 cycles
MBIST through the TAP, final netlist    12 of 12 pass, 10,333 cycles to done
pad list                                64 pads, equal to doc/pad_list.csv
area breakdown                          59,275 cells, 955,730 um2
======================================= ======================================

The target ended ``make signoff: passed`` after 9,029 s, of which the DRC
with the extra rules took 7,097 s while the release run and an ECO sign-off
shared the machine.

Not checked
-----------

The second window check (core centre) did not finish. The extra rules were
not run at a release, which leaves them out at this size. The CI time was
not measured again.
