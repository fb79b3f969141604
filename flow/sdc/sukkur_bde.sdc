# Sukkur-BDE constraints for the func, shift, capture and mbist modes

# Mode
# func.sdc, shift.sdc, capture.sdc and mbist.sdc set sdc_mode and read this file.
if {![info exists ::sdc_mode] || $::sdc_mode ni {func shift capture mbist}} {
    error "read func.sdc, shift.sdc, capture.sdc or mbist.sdc, which set sdc_mode to their mode"
}

# Periods
# Both scan modes run at the tester's 20 MHz.
set clk_period 8.695
set hclk_period 20.0
if {$::sdc_mode in {shift capture}} {
    set clk_period 50.0
    set hclk_period 50.0
}

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# hclk
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test controls
if {$::sdc_mode in {func mbist}} {
    # Functional and memory BIST modes: scan muxes on the functional input, clock gates on
    # their own enables and reset synchronisers in use
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$::sdc_mode eq "shift"} {
    # Scan shift: scan muxes on the chain input, clock gates open and reset synchronisers bypassed
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} elseif {$::sdc_mode eq "capture"} {
    # Scan capture: scan muxes on the functional input, clock gates open and reset
    # synchronisers bypassed
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Design rules
# The kit's fanout limit of 8 holds on clock nets too, so repair and the tree builder get it here.
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port groups
set west_inputs [get_ports west_*]
set east_outputs [get_ports east_*]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set hclk_scan_inputs [get_ports {scan_in[7]}]
set hclk_scan_outputs [get_ports {scan_out[7]}]
set mbist_outputs [get_ports {mbist_done mbist_fail}]
set asynchronous_inputs [get_ports {rst_n hresetn mbist_start}]
set test_inputs [get_ports {test_mode scan_en}]

# Drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $west_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ahb_inputs

# Test pins and resets come from the chip's own test and reset logic, driven by a mid-size buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $asynchronous_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $test_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_in*]

# Loads in pF
set_load 0.010 $east_outputs
set_load 0.020 $ahb_outputs
set_load 0.010 $mbist_outputs
set_load 0.010 [get_ports scan_out*]

# Reference clock arrival
# Port budgets count from the mean arrival of each clock at its registers once the tree is
# built, and from the clock port before that.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# West samples from the channelizer
set_input_delay {*}$clk_outside -max 3.5 $west_inputs
set_input_delay {*}$clk_outside -min 0.0 $west_inputs

# East samples and records to the demodulators
set_output_delay {*}$clk_outside -max 4.3 $east_outputs
set_output_delay {*}$clk_outside -min 0.0 $east_outputs

# AHB-Lite slave
set_input_delay {*}$hclk_outside -max 11.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Memory BIST status
# The chip's test controller samples these on clk beside the demodulators, so they get the
# east port's budget.
set_output_delay {*}$clk_outside -max 4.3 $mbist_outputs
set_output_delay {*}$clk_outside -min 0.0 $mbist_outputs

# Scan chains
# Chains 0 to 6 shift on clk and chain 7 on hclk. The tester's pads and wiring take 40% of
# the period on either side of the block.
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$clk_outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set scan_budget [expr {0.4 * $hclk_period}]
set_input_delay {*}$hclk_outside -max $scan_budget $hclk_scan_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_scan_inputs
set_output_delay {*}$hclk_outside -max $scan_budget $hclk_scan_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_scan_outputs

# Resets and memory BIST start
# These come from registers of the chip's reset and test controllers beside the block. We
# give them 2 ns to reach our pins, and their bound below counts from there. The delay refers
# to the clock's edge at its port, not to the tree's mean arrival, because the bound is on the
# asynchronous path alone and must not carry the insertion delay.
set_input_delay -clock clk -max 2.0 [get_ports {rst_n mbist_start}]
set_input_delay -clock clk -min 0.0 [get_ports {rst_n mbist_start}]
set_input_delay -clock hclk -max 2.0 [get_ports hresetn]
set_input_delay -clock hclk -min 0.0 [get_ports hresetn]

# Asynchronous inputs
# The resets and mbist_start belong to no clock of the block. Each one is bounded so that it
# reaches its synchroniser, or in the scan modes the registers that the reset bypass drives, within
# one clk period, and its hold check is dropped because the synchroniser takes any arrival time.
set_max_delay 8.0 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# Crossings between clk and hclk
# Every path between the two clocks is the AHB handshake. The request and acknowledge each
# enter a two-flop synchroniser, and the request's bundle and the answer are held stable
# until the other side has seen the synchronised request or acknowledge. A bound of one clk
# period less setup margin lets the held data settle before it is taken, and hold is dropped
# because the data does not change while it is taken.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
