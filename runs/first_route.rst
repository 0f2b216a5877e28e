First routed layouts
====================

The first routed layout (L1) came from the placement flow with the scan
chains stitched, the clock trees built and the detailed route on Metal1 to
Metal5. Global routing ended with 2,042 gcell edges over their adjusted
capacity, all with free tracks, and the detailed route with no violation.
Sign-off's slack check passed all 84 items (setup 0.603 ns, hold 0.055 ns),
and its electrical check failed on three things.

::

    fail slew/func/slow_1p08V_125C: 69 pins over; worst IO_BOND_u_pad_tdo/pad 2.873 ns (at most 1)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_tdo/pad 1.025e+04 fF (at most 1e+04)
    u_core.u_dec.g_lane[2].u_lane.x_q[10][3]$_DFFE_PP_/RESET_B    1.000000    1.480727   -0.480727 (VIOLATED)

Causes and fixes
----------------

* The reset nets of the decorrelator lanes and the tracker came out of
  routing at up to 1.49 ns of slew, against 1.0 ns. Placement had repaired
  them on estimated wires with no margin. repair_design now keeps a slew
  margin of 20% and a capacitance margin of 10%, and runs once more on the
  global routes.
* The tri-state tdo pad has its own 0.25 pF on the pin, and its tables end at
  10 pF, so a 10 pF board load is off its tables. tdo's board load is now
  9.5 pF in the SDC and in the sign-off configuration. The interface names a
  load for afe_ctrl only, so this is a choice for the board, not a change of
  the specification.
* The bond pads' pins sit on the output nets beside the pad pins. Sign-off
  refuses them under ``[[timing.macro_pin]]`` because the bond pad is a cover
  cell, which the pad placer requires. This is still open (see
  ``signoff.rst``).

The router's extractor also reported every pad net as open, because the bond
pad's exit metal only touched the pad cell's pin at the cell edge. The exit
metal now runs 1 um onto the pin, in the LEF and in the GDS.

After these changes (L2) the electrical check failed only on the bond pad
pins, and hold failed in both scan modes (see ``scan_test_hold.rst``).
