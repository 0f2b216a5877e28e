# KIT

# Technology, cell and pad views are the flow platform's, as sign-off reads
# them. The SRAM views come from the PDK, since the platform's Liberty gives
# their output load limit in farads.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set corner slow_1p08V_125C
set pad_corner slow_1p08V_3p0V_125C
# cells, pads and SRAMs at each corner of repair; the kit has its fast SRAM
# views at -55 C only
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set handoff_corners {
    typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
}

# FLOORPLAN

set core_side 1709.0                ;# um, square core at 56% utilization of the frozen synthesized area
# A floorplan trial names its own side in CORE_SIDE and leaves the released
# one here. The die, the pad pitch, the seal ring and the grid follow it.
if {[info exists ::env(CORE_SIDE)]} {
    if {![string is double -strict $::env(CORE_SIDE)]} { error "CORE_SIDE '$::env(CORE_SIDE)' is not a number" }
    set core_side $::env(CORE_SIDE)
}
set core_ring_space 30.0            ;# core ring between the core and the pads
set io_depth 180.0
set io_outside 140.0                ;# bond pad, its exit metal and the seal ring
set site CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5
set utilization_target 56.0
set utilization_window {52.0 66.0}   ;# placed, with scan flops and repair buffers

# PADS

# Signal pads run from the centre of each side outwards, supplies spread evenly.
set pads_west {
    u_pad_adc_clk
    u_pad_adc_a_data_11 u_pad_adc_a_data_10 u_pad_adc_a_data_9 u_pad_adc_a_data_8
    u_pad_adc_a_data_7 u_pad_adc_a_data_6 u_pad_adc_a_data_5 u_pad_adc_a_data_4
    u_pad_adc_a_data_3 u_pad_adc_a_data_2 u_pad_adc_a_data_1 u_pad_adc_a_data_0
    u_pad_adc_a_frame
}
set supplies_west {u_pad_vdd_w u_pad_vss_w}
set pads_north {
    u_pad_adc_b_data_11 u_pad_adc_b_data_10 u_pad_adc_b_data_9 u_pad_adc_b_data_8
    u_pad_adc_b_data_7 u_pad_adc_b_data_6 u_pad_adc_b_data_5 u_pad_adc_b_data_4
    u_pad_adc_b_data_3 u_pad_adc_b_data_2 u_pad_adc_b_data_1 u_pad_adc_b_data_0
    u_pad_adc_b_frame
}
set supplies_north {u_pad_vdd_n u_pad_iovdd_n u_pad_vss_n}
set pads_south {
    u_pad_core_clk u_pad_rst_n
    u_pad_afe_ctrl_6 u_pad_afe_ctrl_5 u_pad_afe_ctrl_4 u_pad_afe_ctrl_3
    u_pad_afe_ctrl_2 u_pad_afe_ctrl_1 u_pad_afe_ctrl_0
}
set supplies_south {u_pad_iovss_s0 u_pad_vdd_s0 u_pad_vss_s0 u_pad_iovdd_s u_pad_vdd_s1 u_pad_vss_s1 u_pad_iovss_s1}
set pads_east {
    u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso u_pad_irq
    u_pad_tck u_pad_tms u_pad_tdi u_pad_tdo u_pad_trst_n u_pad_test_mode u_pad_scan_en
}
set supplies_east {u_pad_vdd_e u_pad_iovss_e u_pad_iovdd_e u_pad_vss_e}
set pads_per_side 16
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad_master pectolite_bond_pad
set bond_pad_size 70.0
set bond_pad_exit 7.0               ;# exit metal from the bond pad to the pad cell

# MACROS

# From the top of the core: left unit, right unit, side that the pins face.
set macro_rows {
    {u_sram_a0 u_sram_a1 down}
    {u_sram_b0 u_sram_b1 up}
    {u_sram_a2 u_sram_m down}
    {u_sram_b2 u_sram_t up}
    {u_sram_a3 u_sram_a4 down}
    {u_sram_b3 u_sram_b4 up}
}
# Units whose logic belongs in a band other than beta. Each band is fenced and
# gets a height in proportion to its cell area, on top of a halo at each edge.
set band_units {
    alpha {u_sram_a0 u_sram_a1 u_sram_b0 u_sram_b1 u_rx_b}
    beta {}
    gamma {u_sram_a3 u_sram_a4 u_sram_b3 u_sram_b4 u_afe}
}
set default_band beta
set band_min_height 110.0            ;# um, room for the wires along a thin band
set band_net_limit 32               ;# pins, larger nets do not pull a cell into a band
set channel_width 100.0
set macro_halo 10.0
set macro_back_gap 3.78             ;# between rows back to back, one cell row
set channel_density 50              ;# percent, beside the macro rows

# GRID

set rail_width 0.44
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 2.5
set strap_width 5.0                 ;# TopMetal1 and TopMetal2 over the core
set strap_pitch 75.6
set macro_strap_width 2.0           ;# Metal5 across the macro rows
set macro_strap_pitch 20.0

# SCAN

set scan_swaps {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_pad u_pad_scan_en

# PLACEMENT

set place_density 0.65
set dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SPARES

# An island a cell of about spare_pitch square in each band, so that every
# point of a band lies within 150 um of one. Its mix covers a fix of a few
# gates and up to two flops (specification, Spare cells).
set spare_pitch 212.0               ;# um
set spare_flop sg13g2_dfrbp_1
set spare_tie sg13g2_tielo
set spare_island {
    sg13g2_dfrbp_1 2
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_and2_1 1
    sg13g2_or2_1 1
    sg13g2_inv_1 2
    sg13g2_mux2_1 1
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_buf_2 1
}

# CLOCK TREE

set cts_cluster_size 8              ;# the Liberty fanout limit binds clocks too
set cts_cluster_diameter 60.0
set sram_branch_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set early_word_gate_units {u_core.u_pos}  ;# latch reads into the curvature and peak compare
set sram_clock_lead 0.6             ;# ns at the slow corner, for the SRAM input hold

# REPAIR

set edge_register_pads {u_pad_tdo}  ;# output pads whose registers sit beside them
set edge_register_depth 4           ;# gates and buffers between such a register and its pad

set tie_separation 5.0             ;# um between a tie cell and its pin
set tie_window 40.0                 ;# um, square whose tied pins share a tie cell
set tie_fanout 8                    ;# the Liberty fanout limit
set slew_margin 20                  ;# percent, routed reset nets came out slower than estimated
set cap_margin 10
set hold_margin 0.1                 ;# the SRAM inputs need up to 1.05 ns of hold
set test_hold_margin 0.05           ;# shift and capture, clocks in phase
set eco_hold_margin 0.05            ;# the same on the routed wires
set eco_setup_margin 0.1            ;# ns, routed wires against sign-off's extraction

# ROUTING

set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set routed_antenna_margin 10          ;# percent, on the routed wires against sign-off's count
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
