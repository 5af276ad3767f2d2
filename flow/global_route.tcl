source flow/load.tcl
source flow/reroute.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb
set_dont_use $dont_use

# the tree's legalizations can push interface flops out of their channels
hold_channels

# diodes at the SRAM pins ahead of the first route
legalize_changes [layout_snapshot]

# layers and capacity, with Metal2 kept light because the cells' pins crowd it
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
set congestion $out/reports/5_1_congestion.rpt
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose} message]} {
    write_db $out/5_1_global_route_failed.odb
    error "global route left overflow, see $congestion: $message"
}
estimate_parasitics -global_routing

# repair on global route parasitics, each followed by legalization and a reroute of the nets it moved
global_route -start_incremental
repair_design -slew_margin $global_route_slew_margin -cap_margin $global_route_cap_margin
detailed_placement
hold_channels
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $global_route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
hold_channels
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_repair_timing.rpt

# antenna diodes on the global routes
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $out/reports/5_1_antennas.txt

estimate_parasitics -global_routing
save_stage 5_1_global_route
report_stage 5_1_global_route
source flow/clock_report.tcl
report_clock_tree 5_1_global_route
