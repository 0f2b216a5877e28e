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
* Every output pad is the 16 mA cell and is timed into 10 pF.

Clocks and reset
----------------

* core_clk must be four times adc_clk in frequency, from the same oscillator.
  Its phase to adc_clk may be anything.
* spi_sclk may stop between transfers. tck runs only while the TAP is used.
* rst_n must stay low for at least 60 ns with adc_clk and core_clk running.
  SPI access is possible once rst_n is high. The first frame starts at the
  next frame marker.
* trst_n resets the TAP alone, and may be tied to rst_n on the board.

Bring-up
--------

1. Release rst_n with both clocks running.
2. Read ID (0x5D16) over SPI.
3. To change codes or offsets, write CTRL with enable 0, write the CODE and
   OFFSET registers, then write CTRL with enable 1.
4. On each rise of irq, read the reports in one transfer, then write IRQ with
   the frame number from IRQ bits 15:8.

The first two frames after reset track on electrode 0 because no peak is known
yet, and their reports carry that.

Test
----

* test_mode high selects scan: adc_b_data[5:0] are the six scan inputs,
  afe_ctrl[5:0] the six scan outputs, scan_en shifts. Each clock comes from
  its own pad at up to 25 MHz. tdi and tms are ignored and tdo is not driven
  in test_mode.
* The tester holds rst_n and trst_n high and spi_cs_n low during shift and
  capture. spi_cs_n high holds the SPI shift registers in reset, which breaks
  chain 0 at ``u_core.u_spi.in_shift``.
* The MBIST control registers are on the chains, so shift drives the SRAM
  enables and BIST_EN with the shifted data. The macro contents are lost in
  scan test, and the enable order around BIST_EN that the macros ask for in
  normal operation is not kept during shift.
* Memory BIST runs through the TAP (interface description, JTAG): load
  MBIST_START, shift a 1 and pass Update-DR, then read MBIST_STATUS until
  done. A run takes about 10,250 core cycles and stops the correlator and
  processing. The frames it meets are not reported.

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/pectolite/views``: GDS, LEF, Liberty at the slow, typical and fast
corners, the final netlist, and SPEF and SDC per corner. The SPEF of every
corner comes from one extraction rule set, so the corners differ only in
their cell views. Timing
figures that rest on the SRAM macros use the kit's Liberty views of them.
