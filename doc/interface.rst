Pectolite-DIG interface
=======================

This note gives what is seen at the chip's pins: the pads, the SPI protocol,
the register map, the reports, the interrupt, the TAP and the behaviour where
two requests meet on one address or resource. The function behind it is in the
specification.

Pads
----

Sixteen pads a side, signal pads listed from the centre of the side outwards.
All signal pads are 3.3 V I/O cells. Outputs use the 16 mA cell.

====== ==================== ===== ======== ===========================================
side   pad                  dir   clock    use
====== ==================== ===== ======== ===========================================
West   adc_clk              in    own      ADC word clock, 33.33 MHz
West   adc_a_data[11:0]     in    adc_clk  lane A word (X electrodes)
West   adc_a_frame          in    adc_clk  lane A frame marker
North  adc_b_data[11:0]     in    adc_clk  lane B word (Y electrodes); [5:0] are scan_in in test
North  adc_b_frame          in    adc_clk  lane B frame marker
South  core_clk             in    own      133.33 MHz
South  rst_n                in    none     chip reset, active low
South  afe_ctrl[6:0]        out   adc_clk  AFE control; [5:0] are scan_out in test
East   spi_sclk             in    own      SPI clock, up to 20 MHz
East   spi_cs_n             in    spi_sclk SPI select, active low
East   spi_mosi             in    spi_sclk SPI data in
East   spi_miso             out   spi_sclk SPI data out
East   irq                  out   core_clk report interrupt, active high
East   tck                  in    own      JTAG clock, 10 MHz
East   tms, tdi             in    tck      JTAG
East   tdo                  out   tck      JTAG, tri-state, falling edge
East   trst_n               in    none     TAP reset, active low
East   test_mode            in    none     scan and test mode
East   scan_en              in    none     scan shift enable
====== ==================== ===== ======== ===========================================

Supply pads: five VDD and five VSS (core), three IOVDD and three IOVSS. West
has VDD and VSS, North VDD, VSS and IOVDD, South two VDD, two VSS, IOVDD and
two IOVSS, East VDD, VSS, IOVDD and IOVSS.

Timing at the pads, each against its clock at its pad:

=============================== ======== ============================
ports                           clock    budget
=============================== ======== ============================
adc_a_*, adc_b_*                adc_clk  input 13.5 ns max, 2.0 ns min
afe_ctrl[6:0]                   adc_clk  output 16.5 ns into 10 pF
spi_cs_n, spi_mosi              spi_sclk input 20 ns
spi_miso                        spi_sclk output 25 ns
irq                             core_clk output 25 ns, over five cycles
tms, tdi / tdo                  tck      input 40 ns / output 40 ns
=============================== ======== ============================

The SPI, irq and JTAG budgets hold in functional and MBIST operation. In
``test_mode`` tdi and tms are held inside the chip and tdo is not driven.

SPI
---

The chip is an SPI target in mode 0. The host drives spi_mosi after falling
edges of spi_sclk and the chip samples it on rising edges. The chip launches
spi_miso on a rising edge, and the host samples it on the next rising edge. A
transfer starts with the fall of spi_cs_n and ends with its rise. Rising edges
are counted from 1 in each transfer. All fields are sent most significant bit
first.

* Edges 1 to 8 carry the command byte: bit 7 is 1 for a read and 0 for a write,
  bits 6:0 the register address.
* A write sends 16-bit data words on edges 9 to 24, 25 to 40 and so on. Each
  completed word is written to the address, which then counts up by one.
* A read has eight turnaround edges (9 to 16) in which spi_miso is 0. Data
  word ``w`` (from 0) is sampled by the host on edges ``17 + 16w`` to
  ``32 + 16w``, from the address plus ``w``.
* A transfer may end at any edge. An incomplete write word is discarded.
* spi_cs_n must stay high for at least 50 ns between transfers.

spi_miso is 0 when no read data is being shifted. Addresses wrap from 0x7F to
0x00.

Register map
------------

Registers are 16 bits wide. Unlisted addresses read 0 and ignore writes.

======= ================ ====== ========= ======================================
address name             access reset     fields
======= ================ ====== ========= ======================================
0x00    ID               R      0x5D16    device identifier
0x01    CTRL             RW     0x0149    see below
0x02    STATUS           R/W1C  0x0000    see below
0x03    IRQ              RW     0x0000    read: bit 0 pending, bits 15:8
                                          frame_seq; write: bits 15:8 frame
                                          acknowledged
0x04    PIVOT_FLOOR      RW     0x4000    pivot floor in 2^-18 (1/16)
0x05    AFE              RW     0x0000    bits 6:0 drive afe_ctrl[6:0]
0x10-1F CODE0 to CODE15  RW     default   bits 5:0 the pen's code index
0x20-2F OFFSET0 to 15    RW     0x0000    bits 13:0 the pen's code offset
0x40-7F REPORT           R      0x0000    pen ``p`` halfword ``h`` at
                                          ``0x40 + 4p + h``
======= ================ ====== ========= ======================================

CTRL fields:

====== ============ ======= =================================================
bits   field        reset   meaning
====== ============ ======= =================================================
0      enable       1       the correlator starts frames. Clearing it ends
                            the frame being accumulated, and nothing of that
                            frame is processed or published. A frame whose
                            last word has arrived is processed as usual.
1      soft_reset   0       write 1 to reset the core datapath, reads 0
4:2    xshift       2       right shift of accumulators into the decorrelator
7:5    gain         2       loop update shift
8      track        1       loop updates change the offsets
15:9   (unused)     0       read 0
====== ============ ======= =================================================

The reset value 0x0149 gives enable 1, xshift 2, gain 2 and track 1.

STATUS fields (bits 3:0 sticky, cleared by writing 1):

====== ================ ==================================================
bits   field            meaning
====== ================ ==================================================
0      frame_err_a      lane A marker missing or misplaced
1      frame_err_b      lane B marker missing or misplaced
2      overflow         a lane FIFO overflowed
3      dropped          a valid frame met a busy processor
4      busy             from the last word of a valid frame until its
                        publication (not sticky). 0 while mbist is 1;
                        processing stopped by MBIST is abandoned
5      mbist            MBIST holds the macros (not sticky)
15:8   frame_seq        published frames, modulo 256
====== ================ ==================================================

CODE, OFFSET, PIVOT_FLOOR, and CTRL's xshift, gain and track are written only
while ``CTRL.enable`` and ``STATUS.busy`` are both 0. Writes at other times
are ignored, and the rule uses ``enable`` as it was before the write, so a
CTRL write that clears ``enable`` leaves the other CTRL fields unchanged. This
keeps every frame's correlation, loop update and processing on one set of
settings. OFFSET reads and writes go
to the pen's offset word in T, so they also wait for T as report reads do,
and read 0 while T is being cleared. An offset written there is used from the
next frame on. With ``track`` at 0 the offsets stay as written, which serves to
preset them or to hold them for a test.

Presets also stay with ``track`` at 1 until the loop tracks on peaks that were
found after them (specification, Loop update gate). After an accepted OFFSET
write, as after rst_n, a soft reset or an MBIST run, the offsets stay as
written until a frame tracks on the peaks of a report published since then.
With a continuous stream the host sees:

===================== ==================================================
frame after the write offsets
===================== ==================================================
0                     offsets and report offset fields as written
1                     offsets and report offset fields as written
2 and later           tracks on the peaks of frame ``f-2``
===================== ==================================================

A frame that was processed before the write, such as a frame 0 whose last word
arrived before the host disabled the correlator, does not count.

Reports
-------

Report halfword ``h`` of pen ``p`` is bits ``16h`` to ``16h+15`` of the pen's
report word (specification, Reports): h 0 x_pos, 1 y_pos, 2 ``{valid, data,
offset}``, 3 amplitude.

A host reads a coherent set of reports in one transfer. T holds three copies
of every report. The first report read of a transfer locks the newest
published copy for the rest of that transfer, and every report read in the
transfer comes from it. A frame is written to a copy that is neither the
newest published one nor the locked one, and its publication makes that copy
the newest. Every transfer therefore reads one frame whole, the one that is
newest at its first report read.

Interrupt
---------

The irq pad shows a pending flag. Publishing a frame sets it. Writing the IRQ
register with ``frame_seq`` in bits 15:8 clears it if that equals the current
``frame_seq``. A clear that names an older frame has no effect, and a
publication in the same cycle as a clear wins. The irq output holds each level
for at least 8 core cycles (60 ns), so a clear followed at once by a new frame
still gives a low pulse of 8 cycles.

JTAG
----

An IEEE 1149.1 TAP with a 4-bit instruction register, reset by trst_n or by
five cycles with tms high. tdo changes on the falling edge of tck and is driven
only in Shift-IR and Shift-DR. rst_n does not reset the TAP.

====== ============== ======== ===============================================
IR     instruction    DR bits  use
====== ============== ======== ===============================================
0001   IDCODE         32       0x1D160C01 (reset instruction)
0100   MBIST_START    1        Update-DR with 1 starts a run
0101   MBIST_STATUS   126      results, captured at Capture-DR
1111   BYPASS         1
others BYPASS         1
====== ============== ======== ===============================================

MBIST_STATUS, shifted out from bit 0:

========= ========================================================
bits      field
========= ========================================================
0         done
1         busy
13:2      fail, one bit per macro (macro ``m`` at bit ``2 + m``)
109:14    first failing address, 8 bits per macro (``14 + 8m``)
125:110   run length in core cycles, from start to done, saturating
========= ========================================================

Macro numbers: 0 to 4 are A0 to A4, 5 to 9 are B0 to B4, 10 is M, 11 is T. A
passing macro reports address 0.

The run starts at the tck edge that leaves Update-DR, and tck may stop after
that edge for any time. A start during a run is ignored. A capture reads:

================================= ===== ===== ======================
state                             done  busy  bits 125:2
================================= ===== ===== ======================
no run since rst_n                0     0     0
a run pending or in progress      0     1     0
the run has ended                 1     0     the run's result
================================= ===== ===== ======================

A capture shows the end of a run from the fourth rising edge of tck after it
on, also when tck rested through the whole run. The result holds until the
next start or rst_n.

rst_n ends a run in progress and clears the result, so MBIST_STATUS reads 0
after it until the next start. The TAP holds a start for four tck cycles after
Update-DR, and for longer if tck stops. A start that it still holds when rst_n
comes does not run after rst_n, and neither does a start whose Update-DR comes
before the third rising edge of core_clk after rst_n rises. Only a new
Update-DR with 1 starts the next run. trst_n, alone or tied to rst_n, never
starts a run. Alone it leaves a run in progress and the result as they are.

Test mode
---------

``test_mode`` selects scan (integration notes, Test). It is a static pin and
may change only while no macro is active: with rst_n low, or with no MBIST
run in progress (MBIST_STATUS busy 0) and no functional traffic (``CTRL.enable``
0 for 256 core cycles or more, ``STATUS.busy`` 0, no SPI transfer). The words
that the correlator issued before enable fell still add their tracker sums to
T for up to about 100 cycles.

From release 1.1 (the ECO) every SRAM macro's enable pins (``MEN``, ``WEN``,
``REN``, ``BIST_EN``, ``BIST_MEN``, ``BIST_WEN``, ``BIST_REN``) are held low
while test_mode is high, so scan shift and capture never access a macro.
Release 1.0.1 lets these pins follow the scan chains. In both releases the
SRAM output registers load 0 in test_mode.

============================ ============================== ==================
condition                    release 1.0.1                  release 1.1
============================ ============================== ==================
scan shift and capture       macro pins follow the chains,  macro pins low,
                             contents lost                  no access
test_mode rises in an access pins follow the port           pins low from that
or MBIST run                                                cycle, access lost
MBIST run with test_mode     macros written and read, every macros idle, every
high                         read returns 0                 read returns 0
MBIST_STATUS of that run     0x3FFD in bits 13:0, 0 in      same
                             bits 109:14
============================ ============================== ==================

In release 1.1 scan test is left in reset. With spi_cs_n high, rst_n and
trst_n go low while test_mode is still high, test_mode and scan_en fall, and
the resets rise at least 60 ns later with core_clk and adc_clk running. The
macro contents are undefined after scan test.

MBIST with test_mode high
~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP sits in Test-Logic-Reset while test_mode is high, so MBIST_START is
loaded with test_mode low. If test_mode then rises while the TAP is in
Shift-DR with MBIST_START, the held tms and tdi shift a 1 and pass Update-DR,
and the start is issued at the third rising edge of tck after the rise of
test_mode. The controller runs its full sequence. Every read returns 0, so
the first read that expects a 1, r1 at address 0 under the solid background
(specification, Memory BIST), fails on every macro:

========= ================ ==========================================
bits      field            value
========= ================ ==========================================
0         done             1
1         busy             0
13:2      fail             all 1 (12 macros)
109:14    first address    all 0
125:110   run length       as for a run with test_mode low
========= ================ ==========================================

done cannot be read while test_mode is high, so test_mode falls no earlier
than 10,400 core cycles after the start, which covers the run and the
clearing of T when the correlator is idle. The status is then read through
the TAP, before any rst_n, which clears it. T is not cleared after this run.
rst_n, or a run with test_mode low, clears it before report or offset reads
are used. A run with test_mode low then passes all 12 macros.

Where requests meet
-------------------

================================ =============================================
case                             outcome
================================ =============================================
SPI report read against a report A frame is never written to the copy that
write in T                       the transfer has locked, so the read sees
                                 that copy whole.
SPI reads and processing on T    T is arbitrated per cycle, SPI first after
                                 T clearing. Processing waits, and every
                                 read is answered before its first data edge.
MBIST start against correlator   The correlator stops at the end of a group,
and processing                   processing stops where it is. Both frames are
                                 invalid and no report is published for them.
Soft reset in mid-frame          The frame in progress and any frame in
                                 processing are lost, irq and frame_seq clear,
                                 reports read 0 after T is cleared.
Two pens with their peak on one  Each pen gets the sample in its own early
electrode                        and late sums. The peak search runs per pen.
SPI access while the core is in  During rst_n the SPI side is in reset too.
reset                            During a soft reset and the clearing of T,
                                 register accesses proceed and report reads
                                 return 0.
Two writes to one register in    Applied in order. Requests are at least 16
one transfer                     spi_sclk cycles apart.
spi_cs_n rises right after the   The word is written once. The request and its
last edge of a write word        data are held by rst_n alone.
IRQ clear meeting a publication  The publication wins, irq stays high.
test_mode rising during a        Release 1.1: the macro pins fall in that
functional access or MBIST run   cycle, the access is lost, the macro's
                                 contents are undefined and the MBIST result
                                 is invalid. The run is repeated with
                                 test_mode low.
MBIST start with test_mode high  Every macro fails at address 0 (Test mode,
                                 MBIST with test_mode high).
SPI access during an MBIST run   While STATUS.mbist is 1, OFFSET writes are
                                 ignored and report and OFFSET reads return 0.
================================ =============================================
