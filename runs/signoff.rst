Sign-off of L7
==============

L7 is the layout of the committed RTL (d54604b) with the flow of L6: six
chains of 1,258 flops with 8 lockup latches, trees built and repaired at the
slow and fast corners, hold mended in all modes on the routed wires, no router
violation, no antenna violation, and fill. The whole sign-off ran once on its
``final.def`` and ``final.gds``.

::

    SIGNOFF FAIL pectolite (not signed off): 18 passed; failed: mutants, gatesim, equiv, rtl, crossings, macros, power, ir, drc, electrical, sdc, record; not applicable: frozen, rebuilt, levels, faults

Timing
------

Setup and hold passed in every mode and corner (84 of 84 items), and so did
clocks, constrained, exceptions, corners and parasitics.

========= ========================== ==========================
mode      setup slow, typ, fast (ns) hold slow, typ, fast (ns)
========= ========================== ==========================
func      0.475, 2.908, 3.702        0.300, 0.153, 0.066
mbist     0.475, 2.908, 3.702        0.300, 0.153, 0.066
shift     3.730, 4.355, 4.703        0.301, 0.153, 0.066
capture   3.730, 4.355, 4.703        0.300, 0.153, 0.066
========= ========================== ==========================

Clock arrival at the registers at the slow corner, routed and extracted:

========= ======== ============ ============ =============================
clock     sinks    mean (ns)    spread (ns)  note
========= ======== ============ ============ =============================
core_clk  6,994    2.41         2.28-2.55    SRAM pins at 1.57, 0.84 ahead
adc_clk   342      1.04         0.93-1.09    under the 1.5 ns limit
spi_sclk  72       0.71         0.66-0.71
tck       146      0.96         0.95-0.97    falling-edge pair at 1.93
========= ======== ============ ============ =============================

The SRAM branch leads by 0.69 ns on the placement estimate and by 0.84 ns once
routed. The core_clk root lies 108 um right of the core centre.

Failing items
-------------

* sdc (31 of 41): the port budgets were written against the mean register
  arrival, while the locked limits time every pad port against its pin. The
  SDC is back to plain ``-clock`` budgets, and irq and spi_miso have their
  scan-test loads listed. Not judged again by sign-off.
* electrical (25 of 37): the bond pads' pins on the ten output nets (2.81 ns
  at the slow corner, against 1.0), which sign-off does not accept under
  ``[[timing.macro_pin]]`` because the bond pad is a cover cell, and 74 reset
  pins of the tracker and the T output register at up to 1.55 ns. The flow's
  timer sees no transition on those reset nets at all, so its repair leaves
  them.
* equiv and rtl: the 64 bond pads are macros that only the final netlist has.
  Everything else was proved (rtl rests on random cycles for 228 of 25,907
  points).
* macros, power, ir, gatesim: the bond pad had no behavioural model, and the
  signal pads no Liberty under their ``[[macro]]`` entries. Both are added
  (``flow/bond_pad.v``, the kit's I/O Liberty) but not run again.
* drc (3 of 8): 17 device-fill markers (AFil.c, AFil.c1, GFil.d) at the
  chamfered corners of the seal ring, one Metal5 window under 25% over the
  SRAM columns (M5Fil.h), and 3,349 NW.b1 markers where row segments end
  1.66 um apart and the filler rows between them have NWell of their own. The
  fill now leaves the die corners out and fills Metal5 over the SRAMs; NW.b1
  is open. The back-end rules had no marker. LVS passed (26 of 26).
* crossings (21 of 22): rst_n reaches the resets of 1,654 registers in
  normal operation, because synthesis merged the reset bypass mux with the
  synchronizer's output into gates in which rst_n is not held off by
  test_mode. The other crossings passed or are listed with a reason.
* mutants (25 of 30 caught) and record (no row yet) belong to the bench and
  the release.

Not run
-------

The SDC, fill and model changes above came after this run and were judged
neither by sign-off nor by the kit's DRC. A flow run with the plain SDC and the
clock inverter fix reached the routed stage with every group met on the
flow's extracted timing (core_clk 0.384 ns, tck 0.337 ns).
