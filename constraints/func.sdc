if {![info exists clk_period]} {
    set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 7.353}]
}

# processing clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.221 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register port clock
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional operation holds scan_en and test_mode low, so the scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# sample stream
set stream_inputs [get_ports {in_data* in_bin* in_chan* in_valid out_ready}]
set stream_outputs [get_ports {out_data* out_bin* out_last out_valid in_ready}]
set_input_delay {*}$outside -max [expr {0.45 * $clk_period}] $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_rdata* cfg_ack}]
set_input_delay {*}$cfg_outside -max 10.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# scan chains, 0 to 6 on clk and 7 on cfg_clk
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max [expr {0.45 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$cfg_outside -max 9.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# resets, asynchronous to both clocks
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$cfg_outside 0.0 [get_ports cfg_rst_n]
# a reset asserts asynchronously and is released through its synchronizer, so only its delay is bounded
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# no hold relation exists for an asynchronous reset
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clk and cfg_clk are asynchronous and the register port crosses through synchronizers and held registers,
# so each direction is bounded to one clk period of the 142 MHz revision
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# the same bound from cfg_clk to clk
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# the clocks have no phase relation, so no hold check applies from clk to cfg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# nor from cfg_clk to clk
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
