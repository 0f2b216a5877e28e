Release 2.1.1 ECO: loop update gate
===================================

After reset, soft reset or an MBIST run the first two valid frames track on
electrode 0, because no report has been published yet. Their loop updates
move every pen's offset by the sums of an electrode that may carry no pen, so
offsets preset over SPI are disturbed by two frames of noise. Out of reset
enable and track are 1, so frame 0 also starts at the first lane A marker
and is published before the host can disable and preset. In release 2.0 the
frame after the presets then tracks on peaks found with every offset at 0.

Release 2.1.1 runs a frame's loop update only when its peaks were loaded from
a report published since the last init or accepted OFFSET write
(specification, Loop update gate). The change is a metal-only ECO on release
2.1's routed database, with release 2.0's frozen RTL, bench and vectors left
as they are.

The patches
-----------

``eco/rtl.patch`` changes ``rtl/pectolite_core.sv`` alone. Two flip-flops on
core_clk, with dp_rst_n as their asynchronous reset, and the gate on the
tracker's ``track`` input:

=============================== ===================================================
signal                          equation
=============================== ===================================================
``report_published`` D          ``!(init | offset_we) & (report_published | publish)``
``peaks_published`` D           ``!(init | offset_we) & (frame_start ? report_published : peaks_published)``
tracker ``track`` input         ``track & peaks_published``
=============================== ===================================================

That is one NOR2 shared by both flops, an OR2 and an AND2 for the first, a
MUX2 and an AND2 for the second and an AND2 on the track input: five two-input
gates, a mux and two resettable flops. ``rtl/offset_tracker.sv`` is not
touched. We checked these points in the RTL:

* Reset, soft reset and MBIST all pass through the sequencer's P_INIT phase,
  which drives ``init``. rst_n and soft reset also take dp_rst_n low.
* ``publish`` is the one-cycle P_PUBLISH phase, which comes after pos_done.
  The position unit writes its last X peak (``peak_we``) before its Y run, so
  a write held back by ``peak_defer`` has landed long before publish, and no
  peak write of the next frame comes until the sequencer accepts it from
  P_IDLE.
* ``track`` is read by the tracker only in the ``loop_start`` cycle. A
  frame's ``frame_end``, and with it ``loop_start``, can fall in the same
  cycle as the next frame's ``frame_start``, and the flop then still holds
  the finishing frame's value.
* ``offset_we`` is the cycle in which an accepted OFFSET write reaches T. It
  never meets ``publish``, because the register file drops OFFSET writes while
  the sequencer is busy.

``eco/model.patch`` gives the model the same rule: an accepted OFFSET write
or a datapath reset marks the publications so far as unusable, and a frame
updates its offsets only if ``track`` is 1 and its peaks come from a later
publication. The same patch turns the generated case notes to the new
behaviour, adds two checks to the tracker reset cases (frames 0 and 1 after
the reset keep every offset at 0, frame 2 moves one) and moves pen 10 of the
``peaks`` case from X 42.0 to 41.0. Without that move the case had only two
shared electrodes (64 and 127) under the new rule, and its generator asks for
three.

``eco/bench.patch`` adds ``tb/preset_offset_tb.sv``. ``make eco-src`` copies
every tracked file to ``build/eco/src``, applies the three patches with
``--fuzz=0``, writes the copy's vectors again from the patched model and runs
the copy's ``make cases-check``.

Vectors
-------

The regeneration changes these files in the copy: the expected reports of
``workload``, ``markers`` and the three tracker cases, the ``peaks`` case's
stream, and both README files. The other cases are unchanged. The first
frames of ``workload`` show the rule (pen offsets of frames 0 to 2, pens 0 to
4):

===== ============================= ==============================
frame release 2.0 model             release 2.1.1 model
===== ============================= ==============================
0     12, 111, 159, 64, 118         0, 64, 128, 0, 200 (presets)
1     21, 147, 182, 112, 120        0, 64, 128, 0, 200 (presets)
2     28, 115, 168, 62, 135         12, 53, 128, 16362, 195
===== ============================= ==============================

The copy's ``make cases-check`` passes. On a second copy that kept the
committed vectors it fails at ``workload/expect.hex`` and
``markers/expect.hex``, so the check does see the change. Main's own
``make cases-check`` still passes.

The preset-offset case
----------------------

The bench loads ``workload`` from ``+cases`` (default ``tests/cases``),
takes its OFFSET writes as the presets, writes them with enable 0 once
STATUS.busy is 0, enables and replays the stream at its next marker. After
frames 0 and 1 every report offset must equal its preset, and the OFFSET
registers too after frame 1. Frame 2 must move at least one. All three frames
must match the copy's expected reports. Each run first has a frame published
with the presets, so that the flags are set when the reset comes:

============ ==========================================================
run          before the presets
============ ==========================================================
rst_n        rst_n while frame 1 accumulates
soft_reset   CTRL write with soft reset and enable 0
mbist        CTRL write with enable 0, then MBIST through the TAP
late_disable none: frame 0 starts out of reset, enable 0 is written at
             word 2,043, and frame 0 is published with every offset at 0
============ ==========================================================

The runs were made with ``make -j4`` and ``tools/eco.mk``, seed 1:

=============== ================================== ============ ==========
target          input                              result       wall time
=============== ================================== ============ ==========
eco-preset-rtl  patched RTL of the copy            4 of 4 pass  6-9 s
eco-preset-base release 2.0's routed netlist       4 of 4 fail  15-20 s
                (``BASE_NETLIST``)                 as they must
eco-preset-eco  the copy's synthesized netlist     4 of 4 pass  10-14 s
                (``make synth`` in the copy)
=============== ================================== ============ ==========

No ECO netlist exists yet, so ``eco-preset-eco`` ran with ``ECO_NETLIST``
set to ``build/eco/src/build/pectolite/synth.v``. That synthesis gave 38,265
cells and 7,626 registers (area 2,902,503 um2) against main's 38,210 and
7,624 (2,901,182 um2). The routed ECO netlist still has to be run.

With the patched netlist given as ``BASE_NETLIST``, ``eco-preset-base-rst_n``
fails (the run ends in BENCH PASS), so that target does tell a good netlist
from the base. The base netlist fails every run at frame 0, for example:

.. code-block:: text

   BENCH FAIL 1258847.2 ns: after the rst_n: the loop update of frame 0 moved 15 preset offsets (pen 0 from 0000 to 000c)
   BENCH FAIL 997247.2 ns: after the late disable: the loop update of frame 0 moved 16 preset offsets (pen 0 from 0000 to 0015)

On the patched RTL and netlist each run ends in lines such as:

.. code-block:: text

   NOTE 1253867.2 ns: after the rst_n: frame 1 matches the model, 0 offsets away from their presets
   NOTE 1750637.2 ns: after the rst_n: frame 2 matches the model, 15 offsets away from their presets

The patched RTL with the OFFSET write taken out of the flags' clear was also
run by hand. ``late_disable`` then fails with the same line for frame 0 (pen
0 from 0000 to 000c), and ``rst_n`` passes, so only the late-disable run
covers the OFFSET write.

The four runs were also built in Verilator 5.046 (``--binary --timing``, as
sign-off builds its benches) with small behavioural models of the three kit
cells that the RTL instantiates, and passed in 1.4 to 2.1 s each. The
sign-off configuration's extra benches are the integrator's, so sign-off
itself has not run this bench. Its top, files and plusargs for that are:

========= ==================================================================
key       value
========= ==================================================================
top       ``preset_offset_tb``
files     ``tb/adc_source.sv``, ``tb/spi_host.sv``, ``tb/jtag_host.sv``,
          ``tb/preset_offset_tb.sv``
plusargs  ``+test=rst_n``, ``+test=soft_reset``, ``+test=mbist``,
          ``+test=late_disable``
========= ==================================================================

Existing benches on the copy
----------------------------

``signoff run signoff/pectolite.toml --only design,bench`` from the copy, with
its own ``--out``, passed design 14 of 14 and bench 18 of 18: all twelve runs
of the chip bench with the patched RTL and the new vectors. Sign-off timed
the runs at 47 and 48 s in two passes, over its 40 s, and main's at 38.7 s
with the same command. Run again one at a time on one core, the twelve took
37.3 s in the copy and 37.8 s in main, so the difference comes from the load
on the machine and not from the ECO. The preset case's four runs add about
7 s in Verilator where they are listed as an extra bench.
The extra benches ran through the copy's own targets:

============================ ======================================== ======
run                          target                                   result
============================ ======================================== ======
tracker_tb rst_n             ``make tracker-cases`` in the copy       PASS
tracker_tb soft_reset        ``make tracker-cases`` in the copy       PASS
tracker_tb peaks             ``make tracker-cases`` in the copy       PASS
pectolite_tb test_mode       ``make mbist-test-mode`` in the copy     PASS
============================ ======================================== ======

``make lockstep`` in main, where ``rtl/offset_tracker.sv`` is the copy's
byte for byte, passed all four units. The offset tracker compared 479,865
cycles with its form at f784dcc.

Open
----

* The routed ECO netlist, its equivalence with the patched RTL and its
  sign-off are the integrator's. ``eco-preset-eco`` must be run again on it.
* The two new flops are spare cells and not on the scan chains, so scan test
  does not cover them or the five gates.
* Coverage and mutants with the new bench listed, and gatesim of the chip
  bench on the ECO netlist, have not been run.
