# Sukkur-BDE flow settings, read by Yosys and OpenROAD alike

# Design
set design sukkur_bde
set uw_lanes 8
if {[info exists ::env(UW_LANES)]} {
  set uw_lanes $::env(UW_LANES)
}
set threads 4
set test_enable_port test_mode
set scan_enable_port scan_en
set test_control_ports {test_mode scan_en}

# Kit views, used in place
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set rc_script $platform_dir/setRC.tcl
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Corners by role, named as the kit's Liberty files end
set corner_names {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corner_names {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
set timing_corners {slow}

# Synthesis
set synth_clock_period_ns 8.695
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_flops 4
set scan_flop_cell sg13g2_sdfrbpq_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver_cell sg13g2_buf_4
set abc_load_ff 6.0
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Floorplan
set site CoreSite
set site_width 0.48
set row_height 3.78
# Outline of the RTL freeze at 26bc9c3, from 53% utilization and twice as wide as tall
set die_size_um {3311.28 1655.64}
set core_size_um {3290.88 1640.52}
set core_utilisation 0.53
set core_margin_x 10.08
set core_margin_y 7.56
set macro_halo 10.0

# Routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Timing
set derate_early 0.95
set derate_late 1.05

# Scan chains: seven on clk and one on hclk, stitched by location after global placement
set scan_chains {clk {0 1 2 3 4 5 6} hclk {7}}
set scan_input_port scan_in
set scan_output_port scan_out
set scan_buffer_cell sg13g2_buf_2
set scan_band 40.0
set synchroniser_first {*.stage1_reg}

# Placement
set place_density 0.62
set timing_driven_placement 1
set repair_max_utilisation 80
set repair_max_wire_length 1000

# Power grid
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set north_south_strap_width 4.0
set north_south_strap_pitch 72.0
set edge_strap_width 15.0
set edge_strap_spacing 5.0
set edge_strap_offset 2.0
