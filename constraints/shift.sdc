set shift_period 20.0

# shift clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.6 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shifting holds scan_en and test_mode high, so the scan flops take SCD, every clock gate is open and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
set port_delay [expr {0.30 * $shift_period}]

# ports on clk
set clk_inputs [get_ports {in_data* in_bin* in_chan* in_valid out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {out_data* out_bin* out_last out_valid in_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $port_delay $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max $port_delay $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# ports on cfg_clk
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* scan_in[7]}]
set cfg_outputs [get_ports {cfg_rdata* cfg_ack scan_out[7]}]
set_input_delay {*}$cfg_outside -max $port_delay $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $port_delay $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# resets, held deasserted by the tester while the chains shift, because test mode takes them
# straight from the pins to every flop's reset
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$cfg_outside 0.0 [get_ports cfg_rst_n]
set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]

# the chains stay within one clock, but the functional crossings keep their bound from clk to cfg_clk
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]

# the same bound holds from cfg_clk to clk
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# the shift clocks have no phase relation, so no hold check applies from clk to cfg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# the shift clocks have no phase relation, so no hold check applies from cfg_clk to clk
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
