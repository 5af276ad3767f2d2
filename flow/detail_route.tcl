source flow/load.tcl
source flow/reroute.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route.odb
if {![grt::have_routes]} { error "5_1_global_route.odb holds no global routes" }

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set drc_report $out/reports/5_2_route_drc.rpt
clear_gcell_rows
detailed_route -output_drc $drc_report -output_maze $out/reports/5_2_maze.log -drc_report_iter_step 5 -verbose 1

# diodes where the routed nets still break the antenna rules, then a reroute of the nets they touch
set round 0
while {[check_antennas] && $round < $antenna_iterations} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    clear_gcell_rows
    detailed_route -output_drc $drc_report -verbose 1
    incr round
}
check_antennas -report_file $out/reports/5_2_antennas.txt
if {![design_is_routed]} { error "nets are left unrouted" }

save_stage 5_2_detail_route

# parasitics for the repair on the routed database, extracted once the database is written, because
# extraction drops the router's patches and leaves wires that a later detailed_route rejects (DRT-1010)
extract_routed $out/5_2_detail_route.spef
estimate_parasitics -placement
report_stage 5_2_detail_route
