Release 2.1.1 ECO: the track gate in spare cells
================================================

Release 2.1.1 gates the offset tracker's track input with two flags
(specification, Loop update gate; runs/eco_2_1_1_function.rst for the
function and its patches). The layout change is metal only: ``make
eco-layout`` runs flow/eco.tcl on release 2.1's routed database
(build/pectolite/final.odb) and writes the ECO's database to
build/eco/pectolite. No cell of release 2.1 is added, moved, resized or
removed.

The ECO stage
-------------

Only registers keep their names after synthesis, so the stage finds each
signal of the gate at a register pin of the base: frame_start at the
correlator's ``frame_start`` register, track at the register file's
``track``, init at the D pin of ``init_q``, init or offset_we at the D pin of
the tracker's ``k_offset_write`` (whose D is offset_we and not init), the
sequencer's ``phase_q`` bits for publish (phase 6), and the tracker's reset at
that register's reset pin. Each signal is tapped from the net of its buffer
tree with room for the new loads that lies nearest the island. The track
register resets to 1 and is mapped on a flop that resets to 0 with its value
inverted, so its Q is track inverted, and the stage builds the gate for that
polarity.

The loads of track are sorted by the registers that they reach within six
gates. From the stage's log::

    track load _55677_/B: tracker, upright (6 registers)
    track load _44143_/A2: tracker, upright (7 registers)
    track load u_core.u_regs.state\[1\]$_DFFE_PN0P_/SCD: not the tracker's (1 registers)
    track load _61411_/B2: not the tracker's (1 registers)
    track load _56680_/A2: not the tracker's (1 registers)
    track load _56666_/A1: tracker, inverted (1 registers)
    island beta_12, 28.4 um from the middle of the gate's signals at (1337.4, 1097.7) um
    track register u_core.u_regs.track$_DFFE_PN1P_: Q is track inverted
    ECO nets rerouted: 25

The nearest island, beta_12, serves the whole gate. Its two flops, both
NOR2, both NAND2, the OR2, the AND2, the MUX2, the A21OI and both inverters
are used (12 of its 14 spare cells; the O21AI and the buffer stay tied):

============================== =============================================
spare                          function
============================== =============================================
nor2_1_0                       clear_n = !(init or offset_we)
nand2_1_0, nor2_1_1            publish = phase 6
or2_1_0, and2_1_0, dfrbp_1_0   report_published
mux2_1_0, nand2_1_1, inv_1_0,  peaks_published, loaded at frame_start
dfrbp_1_1
a21oi_1_0                      gated track, from Q of the track register and
                               Q_N of peaks_published
inv_1_1                        gated track inverted, for the tracker loads
                               that took the track register's Q
============================== =============================================

The spares' inputs leave their tie cells. Only the 25 nets whose pins changed
lose their wires and are routed again, with metal bridges as the only antenna
repair. The router's DRC count went to 0 in its second pass, and check_antennas
found no violation. The stage takes under 10 s on 8 threads.

Fill
----

Metal fill is drawn by flow/metal_fill.py with release 2.1's GDS as the base:
each base fill shape that still clears the new metal is kept, and fill is
drawn again only within 10 um of metal that differs from the base. The
device fill (Activ and GatPoly) is the base's.

From the fill's log, with release 2.1's GDS as the base:

========= ================ ===================== ==============
layer     base fill kept   cleared for new metal changed shapes
========= ================ ===================== ==============
Metal1    150,880          2                     47
Metal2    406,912          36                    98
Metal3    276,681          80                    75
Metal4    352,667          81                    24
Metal5    359,006          20                    5
========= ================ ===================== ==============

Metal2 took 34 new fill shapes in the refilled area. The density of every
layer is release 2.1's to the tenth of a percent (Metal2 43.3%, Activ
35.4%, GatPoly 15.4%), and the kit's density deck passed in the ECO's
sign-off.

The ECO's own checks
--------------------

From the own-check branch of the clean-checkout ``make signoff`` of 6f20bad:

================================ =============================================
run                              result
================================ =============================================
preset case, patched RTL         4 of 4 runs pass (rst_n, soft_reset, mbist,
                                 late_disable)
preset case, release 2.1 netlist 4 of 4 runs fail as they must, for example
                                 ``after the late disable: the loop update of
                                 frame 0 moved 16 preset offsets``
preset case, ECO netlist         4 of 4 runs pass
ECO netlist against the patched  equal (exit 0) in 241 s
RTL, test_mode = 0
the same, T's A_WEN driver tied  not equal (exit 1) at that pin, 7 s
ECO netlist against the patched  equal (exit 0) in 495 s
RTL, test_mode = 1, capture
================================ =============================================

The scan shift, MBIST and four-state reset runs of the own checks take the
final netlist of release 2.1. On the ECO's netlist they were run on the
identical build of the same commit, outside that target: the scan shift
passed all six chains in 2,406 cycles, MBIST through the TAP passed all 12
macros with done after 10,333 core cycles, and no control output was
unknown after reset.

Slack at the gate
-----------------

In a timer session of the flow on the ECO's database with sign-off's slow
parasitics and the 5% derates, the new paths keep plenty of room:

=========================================== ========== =========
end                                         setup (ns) hold (ns)
=========================================== ========== =========
report flag (spare_beta_12_dfrbp_1_0/D)     3.570      0.545
peaks flag (spare_beta_12_dfrbp_1_1/D)      3.579      0.581
u_core.u_trk.loop_busy                      4.273      0.730
u_core.u_trk.loop_done                      4.166      0.712
=========================================== ========== =========

The hold figures are at the slow corner. Sign-off's slack and hold over all
modes and corners are unchanged by the ECO (0.000 ns, which is the borrow at
the latch arrays, and +0.0985 ns).
