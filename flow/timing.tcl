source flow/load.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(TIMING_REPORT)
set_thread_count $timing_threads

# one corner's views in each session, because a generated clock's latency and the divided clock's
# arrival mix the corners when several are loaded
read_liberty [cell_lib $corner]
foreach master $macro_masters { read_liberty [macro_view $master lib $corner] }
read_db $out/$stage.odb
set spef [corner_spef $out/$stage.spef $corner]
read_spef $spef

# constraints of the mode on the built tree
set ::clock_tree_built 1
if {[info exists ::env(CLK_PERIOD)]} { set clk_period $::env(CLK_PERIOD) }
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# the constraints ask for clock arrivals before their own set_load, and the timer keeps each net's
# reduced model from then on, so the parasitics are read again to reach the later loads
read_spef $spef

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# the worst endpoints over every path group, one path each
proc worst_endpoints {side count} {
    set ends {}
    foreach path [sta::find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1] {
        lappend ends [list [$path slack] [get_full_name [$path pin]] [get_full_name [get_property $path startpoint]]]
    }
    return [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]
}

set file [open $report w]
set period [expr {$mode eq "func" ? [ns [[sta::find_clock clk] period]] : "-"}]
puts $file "$stage, mode $mode, corner $corner, clk $period ns"
foreach {side check} {max setup min hold} {
    set line [format "%s wns %s ns, tns %s ns, %d failing endpoints" $check [ns [sta::worst_slack_cmd $side]] \
        [ns [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
    puts $line
    puts $file $line
    foreach end [worst_endpoints $side $timing_endpoints] {
        lassign $end slack endpoint startpoint
        puts $file [format "  %8s  %s  from %s" [ns $slack] $endpoint $startpoint]
    }
}
set line [format "electrical: %d slew, %d capacitance violations" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
puts $line
puts $file $line
close $file

# worst paths in full beside the summary
set paths [file rootname $report].paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
