source flow/load.tcl
source flow/reroute.tcl
source flow/eco.tcl
set ::clock_tree_built 1
if {[info exists ::env(ECO_THREADS)]} { set_thread_count $::env(ECO_THREADS) }

# previous round, timed at the revision's clock on its extracted parasitics
set eco_period 7.042
set start $out/start.odb
read_views
read_db $start
read_constraints $eco_period
foreach corner [dict keys $corners] {
    set spef [corner_spef [file rootname $start].spef $corner]
    if {![file exists $spef]} { error "no parasitics $spef for corner $corner" }
    read_spef -corner $corner $spef
}
set_dont_use $dont_use

puts "failing endpoints at $eco_period ns before the round: [write_endpoints $out/reports/eco_failing_before.tsv]"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

remove_fillers
set snapshot [layout_snapshot]
est::set_parasitics_src placement

# an incremental global route, started and ended at once, because sizing on the database as loaded
# crashed in the router's callback (grt::GlobalRouter::addDirtyNet, signal 11) whenever repair_design
# had inserted nothing before it, as in round 1 on run 15's base. Left started through the round, it
# made the detailed route after the antenna diodes redraw most of the block (16,348 violations at
# half way), so it ends before the repairs, and the reroute below routes every net globally
global_route -start_incremental
global_route -end_incremental

# each round's margins come from eco.mk, where they are derived from the round before; hold is
# repaired only below 0.01 ns unless eco.mk gives the round more, since the base holds +0.016 ns at
# the fast corner and every hold buffer counts against the budget (a 0.05 ns margin added 8 on run 08)
proc setting {name default} { expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default} }
repair_on_extraction [setting ECO_SETUP_MARGIN $route_setup_margin] [setting ECO_HOLD_MARGIN 0.01] \
    [setting ECO_OVERLOAD_MARGIN ""] [setting ECO_ENDPOINT_SLEW ""] [utilization_cap]
reroute_changes $snapshot eco
write_changes $snapshot $out/eco_changes.tsv

# fill, then database, DEF, netlist and stream views before extraction
filler_placement $fill_cells
check_placement -verbose
save_stage 6_final
write_def $out/6_final.def
write_verilog $out/6_final.v
set views [open $out/6_final.views w]
foreach lef [concat [list $tech_lef $cell_lef] [lmap master $macro_masters { macro_view $master lef }]] { puts $views "lef $lef" }
puts $views "gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
foreach master $macro_masters { puts $views "gds [file dirname [file dirname [macro_view $master lef]]]/gds/$master.gds" }
close $views

extract_routed $out/6_final.spef
