Frozen RTL and outline, L9 to L12
=================================

L9 to L14 took the RTL of 33e2f94 to a routed layout on the outline that
56% utilization gives. Each run started from synthesis or the floorplan with
8 threads. L9 to L11 ran from the working tree between 45a4039 and 0575857,
L12 from 0575857, L13 from the working tree ahead of 11d9b69 and L14 from
11d9b69. Figures are sign-off's (``--only``) where it judged them,
otherwise the flow's.

Causes and fixes
----------------

* Reset crossing. In L7, rst_n reached the resets of 1,654 registers in normal
  operation: synthesis had merged the bypass mux of each reset synchronizer
  into the gates behind it, with rst_n in a term that test_mode does not hold
  off. The bypass is now a kit mux cell in the RTL. The reset scheme is judged
  on the two synchronizers, and rst_n into the SPI side, which is released
  while spi_sclk is idle, is listed with its reason. Crossings passed on L9
  and L11.
* Bond pads. The 64 bond pads stand in the chip's RTL, so equivalence and the
  RTL comparison see the same macros in both netlists (L9: both pass, 227 of
  25,955 points on random cycles). The bond pad is a pad cell in its LEF, so
  its pin can be listed as the board-facing pin of its output.
* Outline. The frozen RTL synthesizes to 1.778 mm2 of cells and macros, pads
  and bond pads aside. At 56% that is a core of 1,781.76 x 1,780.38 um and a
  die of 2,482 um.
* NW.b1. Of the 4,640 NW.b1 markers of L7, 2,013 lay in the 0.58 um gap
  between macro rows that stand back to back. Those rows now keep one cell
  row apart. The other 2,627 lie inside the SRAM outlines, in 1.66 um strips.
  The kit's deck, run on the 256x64 macro's own GDS with the same tables,
  gives no marker, so they come from the chip around the macros; they were
  not traced further before the whole sign-off of L12.
* Tied resets. Flops without a reset have RESET_B tied high, and the timing
  driven placement built buffer trees on those constant nets, whose slews the
  timer never sees (up to 2.1 ns at sign-off on L8 and L10). One tie cell for
  each pin, before placement, removed them (7,126 tie cells).
* Power grid. With the bond pad a pad cell (L10 on), the core ring joined no
  I/O cell, and sign-off's grid check on L12 found every rail cut off from the
  pads; the flow's own log had warned of it (PSM-9098) at the grid stage. The
  bond pads stand as cover cells while the grid is defined and built. The
  ring also has its TopMetal1 sides up now, so that each Metal1 rail meets the
  ring at its ends: in the side channels, 46 um wide on this outline, a row
  crosses a strap of one net only.
* tdo. The tdo path has 7 ns from the tck pin to the tdo pin, and the output
  pad takes 4.6 ns of it into 9.5 pF at the slow corner. With the TAP's output
  registers among the TAP logic, the path missed by 0.255 ns (L10) and
  0.738 ns (L11). The registers and the gates that serve only that path are
  now put beside the pad before legalization.

Runs
----

=== =============================== ========== ========= ======== ======== ===== ============
run change                          setup (ns) hold (ns) slew     overflow DRC   judged by
=== =============================== ========== ========= ======== ======== ===== ============
L9  mux bypass, RTL bond pads,      +0.742     n/a       n/a      3,309    0     flow; sign-off
    outline, macro row gap                                                       crossings,
                                                                                 equiv, rtl
L10 bond pad a pad cell             -0.255     +0.096    92 pins  3,144    0     sign-off
L11 tie cells before placement,     -0.738     +0.068    0        2,243    0     sign-off
    setup repair in the ECO
L12 tdo registers beside the pad    +0.530     +0.081    0        2,594    0     sign-off;
                                                                                 grid fails
L13 ring sides in their layers'     +0.530     +0.081    0        2,594    0     sign-off;
    directions                                                                   grid fails
L14 bond pads as cover cells for    +0.029     +0.063    0        2,603    0     whole
    the grid                                                                     sign-off
=== =============================== ========== ========= ======== ======== ===== ============

Setup and hold are the worst over every mode and corner. Overflow is the last
count of gcell edges over their adjusted capacity at global route, all with
free tracks. DRC is the router's count after the routed ECO, with no antenna
violation in any run.

Own checks on L14
-----------------

``make own-checks`` on L14, and ``make own-checks-bad``, in which every check
failed on its damaged input with the expected message.

============================ ======================= =====================
check                        figure                  limit
============================ ======================= =====================
hold buffer share            0.30% of cell area      under 8%
core utilization             63.69% placed, with     window 52 to 66%
                             macros (31.15% cells)
scan chains                  6 x 1,258 flops,        within 2 flops
                             8 lockups, none missing
scan shift simulation        6 chains pass,          all pass
                             3,966 cycles
MBIST on the final netlist   12 of 12 pass, done     25,000 cycles
                             after 10,333 cycles
four-state reset             no control output X,    none
                             RTL, synthesis, final
adc_clk insertion, slow      1.184 ns                1.5 ns
SRAM clock lead              0.593 ns                about 0.6 ns
clock leaf fanout            8                       8
============================ ======================= =====================

The MBIST figure counts from Update-DR of MBIST_START to the first status read
that shows done, polled every 80 core cycles. The run length that the chip
reports is 10,248 cycles. Insertion per clock at the slow corner, routed and
extracted (register mean, and spread from first to last register):

========= ======== =========== ============= ===========
clock     sinks    mean (ns)   spread (ns)   skew (ns)
========= ======== =========== ============= ===========
core_clk  6,994    1.862       1.764-1.956   0.193
SRAMs     12       1.269       1.248-1.290   0.042
adc_clk   342      1.143       1.028-1.184   0.156
spi_sclk  72       0.705       0.662-0.717   0.056
tck       148      1.453       1.211-1.472   0.261
========= ======== =========== ============= ===========

Whole sign-off of L14
---------------------

The whole sign-off ran once on L14 with ``--record``, which wrote
runs/signoff.csv::

    SIGNOFF FAIL pectolite (not signed off): 27 passed; failed: lvs, record; open: drc; not applicable: frozen, rebuilt, levels, faults

* Timing: setup, hold, recovery and removal met in every mode and corner
  (84 of 84). The worst setup-type slack is the recovery of the datapath
  resets at the slow corner, +0.029 ns, and the worst register setup is
  +0.064 ns on the matrix unit's multiplier. The worst hold is +0.063 ns at
  the fast corner.
* Clocks, electrical, sdc, constrained, exceptions, corners and parasitics
  passed, and so did crossings, structure, equivalence and the RTL
  comparison (227 of 25,955 points on random cycles).
* Power at the peak window of the workload is 100.0 mW with a static drop of
  0.656% (7.9 mV). The MBIST configuration (``signoff/pectolite_mbist.toml``,
  ``--only power,ir``) gives 108.2 mW, 78.0 mW of it in the macros, and
  0.669% (8.0 mV).
* Grid, routing, antenna and placement passed; the grid fix of L14 held.
* drc: the NW.b1 markers are gone, and so are the corner fill markers. Two
  global densities were short: GatPoly 14.7% (GFil.g, 15%) and Metal2 34.8%
  (M2.j, 35%). The back-end, front-end and well tables had no marker.
* lvs: 26 of 27 items passed. The bond pad's GDS had no label on its pin.
* record: the pending row for the record had nothing left under it once the
  figures were written.

The fill and the bond pad label were mended in 25d78db, which changes only
the GDS.

Whole sign-off with the fill of 25d78db
---------------------------------------

The same layout with the bond pad label and the denser fill (GatPoly 15.3%,
Metal2 36.9% by the fill script's own count) ran the whole sign-off again,
with ``--record``::

    SIGNOFF PASS pectolite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

drc ran the kit's 591 rules and the density table with no marker, and LVS
passed 27 of 27. The kit's extra rules were not run: the configuration turns
them off (``[decks] extra_rules = false``) because they run on one core for
over an hour on this die. Every other figure equals that of the first run,
and runs/signoff.csv holds them.
