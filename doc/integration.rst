Integration notes
=================

Pectolite-DIG is delivered as a finished die: a flat layout with its pad
ring, bond pads, seal ring and fill. These notes cover what the board and the
package need, and the views that come with the die.

Die and pads
------------

* The die is square. Its side is the core side plus 700 um, from the core
  ring (30 um), the I/O cell (180 um) and 140 um for the 70 x 70 um bond pads
  and the seal ring on each side (specification, Floorplan).
* Sixteen pads a side, in the order of the interface description (Pads),
  from the centre of each side outwards. Each bond pad sits outside its I/O
  cell.
* Core supply 1.2 V on five VDD and five VSS pads spread over all sides. Pad
  supply 3.3 V on three IOVDD and three IOVSS pads.
* Every output pad is the 16 mA cell, and tdo is its tri-state version.
  Their board loads are under Board loads and timing.

Clocks and reset
----------------

* core_clk must be four times adc_clk in frequency, from the same oscillator.
  Its phase to adc_clk may be anything.
* spi_sclk may stop between transfers. tck runs only while the TAP is used.
* rst_n must stay low for at least 60 ns with adc_clk and core_clk running.
  SPI access is possible once rst_n is high. The first frame starts at the
  next frame marker.
* trst_n resets the TAP alone, and may be tied to rst_n on the board.

Board loads and timing
----------------------

Release 2.2's layout T3 is signed off at the slow, typical and fast corners
under the board conditions below (runs/closure_2_2.rst), with the
constraints of the earlier layouts and scan_en bounded in capture, so the
board must keep within them. Every
budget counts against the clock edge at its own pad.

============================= ===================================================
pins                          board condition
============================= ===================================================
afe_ctrl[6:0], spi_miso, irq  10 pF at most
tdo                           9.5 pF at most, because the tri-state pad's tables
                              end at 10 pF with its own 0.25 pF
every input                   0.7 ns transition at the pad (slower edges were not
                              timed)
============================= ===================================================

The clocks in each mode:

======== ===================== ====================== ==========================
clock    normal and MBIST      scan shift and capture setup uncertainty, normal
                                                      and MBIST / scan
======== ===================== ====================== ==========================
core_clk 133.33 MHz (7.5 ns)   25 MHz (40 ns)         0.225 ns / 1.2 ns
adc_clk  33.33 MHz (30 ns)     25 MHz (40 ns)         0.9 ns / 1.2 ns
spi_sclk up to 20 MHz (50 ns)  25 MHz (40 ns)         1.5 ns / 1.2 ns
tck      up to 10 MHz (100 ns) 25 MHz (40 ns)         3.0 ns / 1.2 ns
======== ===================== ====================== ==========================

The jitter of each board clock must fit inside its setup uncertainty. Hold is
checked with 0.05 ns of uncertainty on every clock in every mode. The SPI hold
latch takes spi_cs_n as its clock, timed at a period of 100 ns in normal
operation, so a cycle of spi_cs_n (high, then low for a transfer) must not be
shorter than 100 ns.

The budgets at the pads:

================== ======== ============================== =========================
ports              clock    normal and MBIST               scan shift and capture
================== ======== ============================== =========================
adc_a_*, adc_b_*   adc_clk  input 13.5 ns max, 2.0 ns min  the same, in a 40 ns cycle
afe_ctrl[6:0]      adc_clk  output 16.5 ns max, 0 ns min   the same, in a 40 ns cycle
spi_cs_n, spi_mosi spi_sclk input 20 ns max, 0 ns min      static, 20 ns from the pad
spi_miso           spi_sclk output 25 ns max, 0 ns min     not strobed, settles in
                                                           20 ns
irq                core_clk output 25 ns max, 0 ns min,    not strobed, settles in
                            over five core_clk cycles      20 ns
tms, tdi           tck      input 40 ns max, 0 ns min      held inside the chip
tdo                tck      output 40 ns max, 0 ns min,    not driven
                            launched on the falling edge
rst_n, trst_n      none     asynchronous                   static, 20 ns from the pad
scan_en            none     tied low                       high in shift, 20 ns from
                                                           the pad into capture and
                                                           back
================== ======== ============================== =========================

The budgets of normal operation follow the interface description (Pads). The
loads, the edge rate, the minimum budgets of the SPI, irq and JTAG pins and the
scan test figures come from the constraints that R6 and L16 were signed off
with, except the bound on scan_en. Those releases held scan_en constant in
every mode (Test, Tester timing).

tdo is driven only in Shift-IR and Shift-DR, and never in test_mode. The scan
test constraints take the undriven pin as resting at 0, so the board or the
tester must pull tdo down.

Bring-up
--------

1. Release rst_n with both clocks running.
2. Read ID (0x5D16) over SPI.
3. To change codes or offsets, write CTRL with enable 0, wait until
   STATUS.busy reads 0, write the CODE and OFFSET registers, then write CTRL
   with enable 1. Writes made while busy is 1 are ignored.
4. On each rise of irq, read the reports in one transfer, then write IRQ with
   the frame number from IRQ bits 15:8.

Out of reset enable and track are 1, so a frame can start at the first lane A
marker before step 3 disables the correlator. That frame is lost unless its
last word arrived before the disable, and is then published with every offset
at 0.

The offsets written in step 3 stay as written through the
first two frames after the enable, and so do the reports' offset fields. The
third frame tracks on the peaks of the first. The same holds after a soft
reset or an MBIST run once the presets are written again, since MBIST clears
T and with it every offset. No change to the procedure is needed.

Test
----

The die has six scan chains, and memory BIST for the twelve SRAM macros
behind the TAP. The figures below are those of release 2.0's layout R6
(commit f6c440b, final DEF) unless they name L16, the layout of releases
1.0.1 and 1.1, or release 2.2. On release 2.2's layout T3 ``make
scan-chains`` finds six chains of 731 flops with 8 lockups (chain 0 holds
the tck, spi_sclk and adc_clk flops with three lockups). The chain table and lockup positions below were read from
R6 and not compared flop by flop with T3. The spare flops are on no chain. Pad numbers count clockwise from the south-west corner, 1 to
64, as in doc/pad_list.csv, which ``scripts/pad_list.py`` writes from R6's
final DEF; every pad keeps the number that it had in L16.

Scan chains
~~~~~~~~~~~

test_mode high selects scan. The chains run from six North pads to six South
pads. Chain 0 is 738 flops long and the others 737, where L16's were all
1,258: release 2.0 holds its per-pen words and lane vectors in latch arrays,
which are not on the chains (specification, Test modes). The chains below
are R6's, traced through its final DEF by ``make scan-chains``:

===== ==================== ================== ===== =======
chain scan in              scan out           flops lockups
===== ==================== ================== ===== =======
0     adc_b_data[0], N 17  afe_ctrl[0], S 49  738   3
1     adc_b_data[1], N 31  afe_ctrl[1], S 64  737   1
2     adc_b_data[2], N 18  afe_ctrl[2], S 51  737   1
3     adc_b_data[3], N 29  afe_ctrl[3], S 62  737   1
4     adc_b_data[4], N 20  afe_ctrl[4], S 53  737   1
5     adc_b_data[5], N 28  afe_ctrl[5], S 60  737   1
===== ==================== ================== ===== =======

In R6, chain 0 holds 147 tck flops, the first two on the falling edge,
then 71 spi_sclk, 331 adc_clk and 189 core_clk flops. Chains 1 to 5 begin
with one adc_clk flop of the lane B receiver, followed by 736 core_clk
flops. That is 4,423 flops in all, against L16's 7,548.

A lockup latch sits at every change of clock. Flops are counted from 0 at the
scan input. The positions are those of R6 (commit f6c440b), read
from its chain report (``scan_chains.txt`` in the build folder), which
``make scan-chains`` found equal, element by element, to the chains in the
final DEF.

============= ===== =================== ============================================
latch         chain clocks              between flops
============= ===== =================== ============================================
scan_lockup_0 0     tck to spi_sclk     146 (``u_core.u_tap.dr_shift[91]``) and 147
scan_lockup_1 0     spi_sclk to adc_clk 217 (``u_core.u_spi.miso_q``) and 218
scan_lockup_2 0     adc_clk to core_clk 548 (``u_core.u_afe.afe_q[0]``) and 549
scan_lockup_3 1     adc_clk to core_clk 0 (``u_core.u_rx_b.data_q[3]``) and 1
scan_lockup_4 2     adc_clk to core_clk 0 (``u_core.u_rx_b.data_q[4]``) and 1
scan_lockup_5 3     adc_clk to core_clk 0 (``u_core.u_rx_b.data_q[7]``) and 1
scan_lockup_6 4     adc_clk to core_clk 0 (``u_core.u_rx_b.data_q[2]``) and 1
scan_lockup_7 5     adc_clk to core_clk 0 (``u_core.u_rx_b.data_q[5]``) and 1
============= ===== =================== ============================================

Each latch is open while the clock of the flop before it is low, so it holds
that flop's bit across the change of clock and takes no shift cycle. A bit
applied at a scan input therefore appears at its scan output 738 cycles
later on chain 0 and 737 cycles later on the others. Chain 0's first flop (``u_core.u_tap.tdo_en``) samples on the falling
edge of tck, 20 ns after the rise, which the 13.5 ns input budget covers.

Scan pins
~~~~~~~~~

The tester holds these pins during shift and capture (pads of R6, from
doc/pad_list.csv):

================== ============ ================== ==================
pin                side, pad    shift              capture
================== ============ ================== ==================
test_mode          E 48         1                  1
scan_en            E 33         1                  0
core_clk           S 57         pulsed             pulsed
adc_clk            W 8          pulsed             pulsed
spi_sclk           E 41         pulsed             pulsed
tck                E 37         pulsed             pulsed
rst_n              S 58         1                  1
trst_n             E 47         1                  1
spi_cs_n           E 40         0                  0
spi_mosi           E 39         static             pattern, static
tms, tdi           E 45, E 36   any                any
adc_b_data[5:0]    N            scan data in       pattern
other ADC inputs   W, N         any                pattern
afe_ctrl[5:0]      S            scan data out      chain ends
afe_ctrl[6]        S 55         normal output      normal output
spi_miso, irq      E 43, E 44   not strobed        not strobed
tdo                E 35         not driven         not driven
================== ============ ================== ==================

* In test_mode the reset synchronizers are bypassed, so rst_n and trst_n reach
  the flops' resets directly. trst_n low clears the TAP flops at the start of
  chain 0, and rst_n low clears most of the others.
* spi_cs_n high holds the SPI shift registers in reset, which breaks chain 0
  in its spi_sclk part (``u_core.u_spi.in_shift``).
* The SPI hold latch powers up in an unknown state. spi_cs_n must be high for
  at least one test cycle before the first shift and then fall, as in the
  testbench. rst_n low while spi_cs_n is low clears the latch, which keeps the
  SPI shift registers in reset until spi_cs_n rises again. To avoid that,
  rst_n is pulsed only with spi_cs_n high.
* tdi and tms are held high inside the chip, and the tdo enable is off.
* scan_en opens every clock gate, so in shift every flop takes its scan input
  on every pulse.
* The SRAM output registers load 0 in test_mode, so the macros read as 0 in
  capture.
* In release 2.0 the per-pen words and lane vectors are latch arrays, which
  are not on the chains. No word opens while scan_en is high, so shift
  leaves them as they were, and in capture their write enables and
  addresses and their read addresses come from flops on the chains
  (specification, Latch arrays in test_mode). MBIST does not reach them,
  and their contents after scan test are unknown.
* In release 1.1 (the ECO) and release 2.0 the macros are quiet in scan test. Each SRAM
  wrapper holds the macro's MEN, WEN, REN, BIST_EN, BIST_MEN, BIST_WEN and
  BIST_REN low while test_mode is high, in shift and in capture, so the
  macros are neither written nor switched between ports and add no current
  to the shift. On R6's final netlist these pins are proved low at
  test_mode = 1 in shift and in capture, whatever the registers hold (run
  record Macro pins in shift, by proof). Scan test is left with spi_cs_n
  high by pulling rst_n and trst_n low while test_mode is still high, then
  lowering test_mode and scan_en, then releasing the resets (specification,
  Macro pins in test_mode). The macro contents are undefined after scan
  test, and MBIST writes every word before it reads it.
* In release 1.0.1 the MBIST control registers on the chains drive the SRAM
  enables and BIST_EN with the shifted data. The macro contents are lost in
  scan test, and the enable order around BIST_EN that the macros ask for in
  normal operation is not kept during shift.

Tester timing
~~~~~~~~~~~~~

* One test cycle is 40 ns. Every clock pad rises at the same time and stays
  high for 20 ns.
* adc_b_data[5:0] and the other ADC inputs change between 2.0 and 13.5 ns
  after the rising edge, as the lane budget against adc_clk gives.
* afe_ctrl[6:0] are valid from 23.5 ns after the rising edge (40 ns less the
  16.5 ns budget) to the next rising edge, and are strobed in that window.
* rst_n, trst_n, spi_cs_n and spi_mosi change only between capture pulses.
  They are bounded to 20 ns from the pad, not timed against a clock.
* test_mode is a constant in the timing of every mode, so its changes are not
  timed.
* scan_en is changed with every clock at rest, after the last shift pulse and
  after the last capture pulse, and at least 20 ns before the next rising
  edge. The shift constraints hold it high. The capture constraints leave it
  free and bound it to 20 ns from the pad like rst_n, so the scan enable
  tree is timed to every load: the scan inputs of 4,425 flops, the test
  enables of 232 clock gates and, inverted, the enables of the 133 latch
  array word gates.
* The settling time of scan_en is the latest arrival at any of these loads.
  It is 6.11 ns at the slow corner and 2.62 ns at the fast corner (the word
  gate enable of ``u_core.u_pos.u_right_array`` word 12), 13.89 ns inside
  the bound. The worst slack against the bound, which also counts the clock
  latency, the 1.2 ns setup uncertainty and the flop's setup time, is
  +14.58 ns. ``make scan-en-settling`` times every path from the pad (4,746
  loads) under the capture constraints on the whole sign-off's netlist and
  parasitics; the figures are those of release 2.2's layout T3.
* The constraints take the clock pads as in phase with 0.05 ns of hold
  uncertainty. On release 2.2's layout T3 the worst hold slack between two
  of the tester's pulsed clocks in shift and capture is +0.308 ns, at the
  fast corner from adc_clk into core_clk
  (``u_core.u_rx_b.u_fifo.wgray[0]`` to the first stage of its write
  pointer synchronizer). ``make tester-hold`` measured it on the final
  database and hand-off parasitics (``make views``), for every pair of
  clocks, one mode and corner a run (``tester_hold.txt`` in the build
  folder). Skew between the tester's clock edges at the pads uses up this
  margin once it exceeds the 0.05 ns, so it must stay below 0.358 ns (0.333
  ns on release 2.1.1, 0.349 ns on R6 and 0.224 ns on L16). The binding
  case is core_clk arriving after adc_clk. The smallest slack of all pairs,
  +0.156 ns from spi_cs (the SPI hold latch's clock on spi_cs_n) into
  spi_sclk, is a removal check on the SPI shift registers, which does not
  switch while the tester holds spi_cs_n low.

The scan shift testbench changes its scan inputs 10 ns before the rising edge
and strobes 5 ns before it. It has no delays, so it checks the connections of
the chains, not this timing.

Scan procedure
~~~~~~~~~~~~~~

1. With the clocks at rest, set test_mode and scan_en high, rst_n and trst_n
   high, and spi_cs_n high.
2. Lower spi_cs_n at least one test cycle later.
3. Shift 738 cycles to load all six chains together while the previous
   result is unloaded (1,258 in L16). At 25 MHz that is 29.52 us a load
   (computed).
4. Lower scan_en, apply the capture pulses, and raise scan_en again before
   the next shift, each change at least 20 ns before the next rising edge.
5. To leave scan test in release 1.1 and 2.0, raise spi_cs_n, pull rst_n and trst_n
   low while test_mode is still high, lower test_mode and scan_en, and
   release the resets after at least 60 ns with core_clk and adc_clk
   running. The resets clear the port and MBIST registers while the macro
   pins are still held. In release 1.0.1, lower test_mode and scan_en, then
   pulse trst_n low and rst_n low for at least 60 ns with both clocks
   running. Every flop holds pattern data, and the reset synchronizers return
   to the reset path when test_mode falls.

On the final netlist of R6, in the clean-checkout ``make signoff`` of
commit f6c440b, the scan shift testbench shifted 2,406 cycles (three phases
of 738 + 64 cycles), and every chain returned its input after exactly its
length (738 or 737 cycles) with every flop holding the bit of its place in
the chain report. tdo stayed undriven. On L16 the same run shifted 3,966
cycles (three phases of 1,258 + 64). Capture was simulated on R6's netlist
only for the latch arrays: ``make capture-faults`` forced 446 stuck faults
on their enables, selects and latches, and each changed what the chains
unloaded. We have no ATPG patterns yet, so fault coverage, pattern count and
test time were not measured.

::

    PASS chain 0: 738 flops and 3 lockups shift in 738 cycles, 1668 bits unchanged
    PASS scan_shift: 6 chains, 2406 cycles
    PASS capture_faults: 446 faults detected

Memory BIST
~~~~~~~~~~~

Memory BIST runs in normal operation, with test_mode and scan_en low, on the
functional clocks. The TAP has a 4-bit instruction register (interface
description, JTAG), shifted in from bit 0. Capture-IR loads 0001, so the first
bits out in Shift-IR are 1 and 0.

============ ========== ======= =============================================
instruction  IR         DR bits data register
============ ========== ======= =============================================
IDCODE       0001       32      0x1D160C01, selected by trst_n and by
                                Test-Logic-Reset
MBIST_START  0100       1       captures 0, a 1 at Update-DR starts a run
MBIST_STATUS 0101       126     the result, loaded at Capture-DR
BYPASS       1111, and  1       captures 0
             any other
============ ========== ======= =============================================

MBIST_STATUS is shifted out from bit 0:

========= ============== ===================================================
bits      field          meaning
========= ============== ===================================================
0         done           the run has ended, and bits 125:2 are valid
1         busy           a start is pending or a run is in progress
13:2      fail           one bit per macro, macro ``m`` at bit ``2 + m``
109:14    first address  8 bits per macro, macro ``m`` at ``14 + 8m`` and up
125:110   run length     core cycles from start to done, saturating
========= ============== ===================================================

===== ===== ===== ======== ============
index macro words fail bit address bits
===== ===== ===== ======== ============
0     A0    256   2        21:14
1     A1    256   3        29:22
2     A2    256   4        37:30
3     A3    256   5        45:38
4     A4    256   6        53:46
5     B0    256   7        61:54
6     B1    256   8        69:62
7     B2    256   9        77:70
8     B3    256   10       85:78
9     B4    256   11       93:86
10    M     256   12       101:94
11    T     64    13       109:102
===== ===== ===== ======== ============

A passing macro reports address 0, so address 0 is a failure only with the
fail bit set. The first failing address is the first read in March order that
miscompares. The March runs down as well as up, so this need not be the lowest
failing address. From a start until its run has ended, a capture shows busy
as 1 and every other bit as 0. With no run since rst_n it shows 0.

The run:

1. Hold test_mode and scan_en low and spi_cs_n high, run core_clk and
   adc_clk, and release rst_n (Clocks and reset).
2. Reset the TAP with trst_n low for at least 100 ns, or with five tck cycles
   of tms high. IDCODE can be read to check the TAP path.
3. Load MBIST_START, shift a single 1 and pass through Update-DR. The run
   starts at the tck edge that leaves Update-DR. The TAP holds the start for
   four tck cycles, or longer if tck stops, and the core takes it through a
   synchronizer, so tck may stop after that edge. A start during a run is
   ignored.
4. Load MBIST_STATUS and poll. A poll goes from Run-Test/Idle through
   Select-DR-Scan, Capture-DR and Shift-DR, takes bit 0 (done) from tdo as tms
   rises into Exit1-DR, and returns through Update-DR. That is six tck cycles,
   0.6 us at 10 MHz or 80 core cycles. Shifting two bits also shows busy.
5. Once done is 1, shift all 126 bits and decode the fail bits and addresses.
   The result holds until the next start or rst_n.

The testbench polls back to back. A tester can as well stop tck, wait the
10,248 core cycles of a run (76.86 us at 133.33 MHz) and poll from then on. A
capture shows the end of the run from the fourth rising edge of tck after it
on. The limit is
25,000 core cycles from start to done (the specification's limit), or 187.5 us, and a run
that is not done by then fails. A run stops the correlator and processing, and
the frames it meets are not reported.

rst_n ends a run and clears its result, and MBIST_STATUS then reads 0 until
the next start. A start that the TAP still holds across rst_n, and any start
whose Update-DR comes before the third rising edge of core_clk after rst_n
rises, is dropped. No run follows rst_n without a new Update-DR with 1, so the
first frame after rst_n starts at the next frame marker. trst_n, alone or tied
to rst_n, never starts a run. rst_n in a run lowers BIST_EN while the macros
are being accessed, so their contents are undefined afterwards.

On the final netlist of R6, with core_clk at 133.33 MHz and tck at 10 MHz,
in the same clean-checkout ``make signoff`` of f6c440b (the figures equal
those of L16's netlist):

======================================= ==================================
figure                                  R6 final netlist
======================================= ==================================
core cycles from start to done          10,333, seen at the pins
run length in MBIST_STATUS              10,248 core cycles, 10,240 of them
                                        March C- operations
polls until done                        128
MBIST_STATUS                            0x0a020000000000000000000000000001
macros                                  12 of 12 pass, each at address 0
======================================= ==================================

The start-to-done count is taken at the poll that sees done, so it can be up
to one poll (80 core cycles) late. With one cell of B3 stuck at 1 at address
77 in the SRAM model, the same run on R6 reads
``0x0a020000001340000000000000000401``, that is done, fail bit 10 (B3) and 77
in bits 85:78, and the other eleven macros pass.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/pectolite/views``; at main they are release 2.2's (T3). The hand-off
of release 2.1.1 is made at commit 87d2d44 by ``make eco-views``, which
writes the ECO's views by the same rules into ``build/eco/pectolite/views``.
Release 2.0's views (R6) are made at commit f6c440b. Those of release 1.1 are made at its commit
(README, Releases), where ``make views`` writes the ECO's views into
``build/eco/views``, and its netlist views hold the ECO's 96 added cells.
Each timing view is made in a run of its own with
only its corner loaded, because with several corners loaded the fast view
takes the slow corner's delays and hides hold misses on the board.

============== ============ ============================== ================================
view           corner/mode  file                           rests on
============== ============ ============================== ================================
layout         all          ``pectolite_chip.gds``         the final layout with fill, seal
                                                           ring and the project's bond pads
abstract       all          ``pectolite_chip.lef``         the die outline and pins, with
                                                           every used layer blocked
netlist        all          ``pectolite_chip.v``           the routed netlist without fill
                                                           cells
netlist        all          ``pectolite_chip_pg.v``        the same with supply connections
timing model   slow         ``pectolite_chip_slow.lib``    slow_1p08V_125C cells and SRAMs,
                                                           slow_1p08V_3p0V_125C pads,
                                                           maximum RC
timing model   typical      ``pectolite_chip_typ.lib``     typ_1p20V_25C cells and SRAMs,
                                                           typ_1p2V_3p3V_25C pads,
                                                           nominal RC
timing model   fast         ``pectolite_chip_fast.lib``    fast_1p32V_m40C cells,
                                                           fast_1p32V_m55C SRAMs,
                                                           fast_1p32V_3p6V_m40C pads,
                                                           minimum RC
parasitics     slow         ``pectolite_chip_slow.spef``   maximum RC, capacitance x 1.12
parasitics     typical      ``pectolite_chip_typ.spef``    nominal RC
parasitics     fast         ``pectolite_chip_fast.spef``   minimum RC, capacitance x 0.88
constraints    func         ``pectolite_chip_func.sdc``    normal operation
constraints    mbist        ``pectolite_chip_mbist.sdc``   the functional constraints,
                                                           since MBIST runs on the same
                                                           clocks and pads
constraints    shift        ``pectolite_chip_shift.sdc``   scan shift, every clock at
                                                           25 MHz
constraints    capture      ``pectolite_chip_capture.sdc`` scan capture, every clock at
                                                           25 MHz
============== ============ ============================== ================================

The constraints are written from the routed database with the clock trees
built, so every clock in them is propagated. They hold no figure that depends
on the corner. The timing models are made under the functional constraints,
with test_mode and scan_en held low, so they have no arcs for scan test. The
five-cycle allowance on irq (Board loads and timing) is an exception of the
constraints and is not part of the models, which give only its delay.

The models use the kit's Liberty views of the cells, the I/O cells and the
SRAM macros. The kit has its fast SRAM views at -55 C only, so the fast model
times the SRAMs 15 C colder than the rest of the die. The bond pad model is
our own. It has no capacitance and no delay and serves every corner, so the
pad's own capacitance is left out of the port figures.

The parasitics are extracted once with the flow platform's rules, as
sign-off extracts them, and each corner's SPEF carries sign-off's scale for
that corner in its capacitance unit (1.12 at maximum RC for the slow corner,
1 at nominal, 0.88 at minimum RC for the fast corner). The views are
extracted in the router from the final database, while sign-off extracts in
OpenROAD from the final DEF. On release 2.1 (flow of commit ecc7fe5) the two
agree within 3% on the total capacitance of the signal nets, but the router
puts twice the share into coupling and finds a quarter of the resistance.
The kit also has one rule file for each RC corner
(``ihp-sg13g2.min.magic.rules``, ``nom`` and ``max`` in its OpenRCX folder,
made with open tools). We do not use them, because in both extractors they
give 2.5 times the capacitance of the platform's rules, three quarters of it
as coupling. Their spread about nominal is that of sign-off's scale (1.12
and 0.88). The kit's ``IHP_rcx_patterns.rules`` in the same folder is the
platform's rule file, byte for byte. ``make extraction-compare`` gave these
totals on release 2.1:

=================== ============== =========== =========== ==========
extraction          rules          capacitance coupling    resistance
=================== ============== =========== =========== ==========
router              platform       466 pF      234 pF      2.12 MOhm
router              kit, min       1,034 pF    760 pF      1.90 MOhm
router              kit, nom       1,174 pF    860 pF      2.14 MOhm
router              kit, max       1,310 pF    954 pF      2.38 MOhm
OpenROAD            kit, min       1,006 pF    751 pF      8.65 MOhm
OpenROAD            kit, nom       1,142 pF    847 pF      8.90 MOhm
OpenROAD            kit, max       1,274 pF    937 pF      9.15 MOhm
sign-off, slow      platform       508 pF      123 pF      8.87 MOhm
sign-off, typical   platform       454 pF      110 pF      8.87 MOhm
sign-off, fast      platform       399 pF      97 pF       8.87 MOhm
=================== ============== =========== =========== ==========

The totals cover the 50,077 signal nets of sign-off's SPEF, with each
coupling capacitor counted in both nets it joins. Sign-off's slow and fast
figures are its typical ones under the scale of its capacitance unit.
OpenROAD with the platform's rules on the final DEF writes sign-off's
typical SPEF again, identical apart from its date line. The router's SPEF
also holds the 48 signal port nets (1.0 pF in all), which sign-off's leaves
out. The router's figures come from the same command and rules as the
views' extraction, but the views themselves were not made again for this
comparison. The comparison is of totals only. It does not compare nets or
paths, nor time the layout with the kit's rules, and it cannot say which
rules come closer to silicon, since no reference extraction was run. We have
not traced why the router's coupling and resistance differ from sign-off's.
