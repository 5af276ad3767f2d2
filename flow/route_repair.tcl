source flow/load.tcl
source flow/reroute.tcl
set ::clock_tree_built 1
load_stage 5_2_detail_route.odb
set_dont_use $dont_use

# parasitics extracted after detailed routing, at both corners, with nets that the repair changes
# estimated from placement
foreach corner [dict keys $corners] { read_spef -corner $corner [corner_spef $out/5_2_detail_route.spef $corner] }
est::set_parasitics_src placement
puts "before repair"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# slew, capacitance and fanout, then setup and hold, with changed nets estimated from placement
# no incremental global route here, since its routes miss the pins of diodes that detailed routing
# added and repair then stops on them (GRT-0703); a whole new global route gives every net its guides
set snapshot [layout_snapshot]
# scan_en and test_mode are left free for the electrical repair, as in the resize stage, since repair
# skips nets under case analysis and run 07 signed off 13 test_mode pins over their slew limit
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
size_overloaded_drivers $route_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# clock-pin slew: run 07 signed off 4 address-replica flops at 184.5 ps against 150 ps at the typical
# corner, where the same pins read 1.23 times that at the slow corner, so 150 ps less 10% is 0.165 ns here
upsize_slow_clock_buffers 0.165
relay_slow_clock_sinks 0.165 $relay_buffer
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
legalize_changes $snapshot
destroy_changed_wires $snapshot
routing_layers
global_route -congestion_iterations 100 -congestion_report_file $out/reports/5_3_congestion.rpt

set drc_report $out/reports/5_3_route_drc.rpt
route_and_repair_antennas $drc_report
check_antennas -report_file $out/reports/5_3_antennas.txt
check_placement -verbose

save_stage 5_3_route_repair
