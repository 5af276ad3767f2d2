source flow/load.tcl
source flow/reroute.tcl
source flow/eco.tcl
set ::clock_tree_built 1
load_stage 5_4_antenna_fix.odb
set_dont_use $dont_use

# the routed database timed on its own extraction at both corners
foreach corner [dict keys $corners] { read_spef -corner $corner [corner_spef $out/5_4_antenna_fix.spef $corner] }
puts "failing endpoints at $clk_period ns before closing: [write_endpoints $out/reports/5_5_failing_before.tsv]"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# the last misses are sized on the extraction, with changed nets estimated from placement. The route
# repair stage met its 0.05 ns margin on estimates (+0.088 ns) and still left
# chirp_control.marked_count[3] at -0.018 ns after routing in run 11, so this stage takes the 0.15 ns
# that the second ECO round needed for the same gap, and the route stage's hold and load margins
set close_setup_margin 0.15
set snapshot [layout_snapshot]
est::set_parasitics_src placement
repair_on_extraction $close_setup_margin $route_hold_margin $route_cap_margin "" [utilization_cap]
if {[llength [changed_insts $snapshot]]} {
    reroute_changes $snapshot 5_5
} else {
    puts "no instance changed, routes kept"
}
write_changes $snapshot $out/reports/5_5_changes.tsv
check_placement -verbose

save_stage 5_5_close
