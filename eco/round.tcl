source flow/load.tcl
source flow/reroute.tcl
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

# failing endpoints, setup at the slow corner and hold at the fast one
proc write_endpoints {path} {
    set file [open $path w]
    set count 0
    foreach {delay scene} {max slow min fast} {
        foreach end [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
            puts $file "$delay\t[get_full_name [$end pin]]\t[format %.3f [expr {[$end slack] * 1e9}]]"
            incr count
        }
    }
    close $file
    return $count
}
puts "failing endpoints at $eco_period ns before the round: [write_endpoints $out/reports/eco_failing_before.tsv]"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

remove_fillers
set snapshot [layout_snapshot]
est::set_parasitics_src placement

# the area that the round may add is capped by the utilization that it gives
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set max_utilization [expr {100.0 * (1.02 * $cell_area + $macro_area) / $core_area}]
puts [format "cell area %.1f um2, macros %.1f um2, utilization cap %.2f%%" $cell_area $macro_area $max_utilization]

# each round's setup margin comes from eco.mk, where it is derived from the round before
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $route_setup_margin}]

# setup by sizing, pin swaps and cloning only. Rebuffering builds its trees from the stored guides
# and stopped on a net whose guide reaches fewer pins than the net has (RSZ-0074), and buffer removal
# crashed in its slew estimate (rsz::Resizer::stitchTrees). Hold takes a small margin, because every
# hold buffer counts against the share of instances that the ECO may touch.
# repair_design runs first, because without it the first size-up of repair_timing on the base's final
# database crashed in the global router's callback (grt::GlobalRouter::addDirtyNet, signal 11)
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin

# drivers within the margin (percent) of a capacitance or slew limit on the extraction are sized up,
# since repair_design works from estimates: round 4's redrawn SRAM nets left fanout29415 at 300.2 fF
if {[info exists ::env(ECO_OVERLOAD_MARGIN)] && $::env(ECO_OVERLOAD_MARGIN) ne ""} {
    size_overloaded_drivers $::env(ECO_OVERLOAD_MARGIN)
}
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -repair_tns 100 -skip_buffering -skip_buffer_removal
# a data pin that still misses the margin behind a slow edge from a long net gets a buffer beside the
# net's driver: sizing alone left qrd.u_boundary.product[0][35] at -0.016 ns after round 1, its xnor2_1
# (no larger size) driving 48 fF with a 0.65 ns edge that also raised the flop's setup time to 0.51 ns
proc buffer_slow_endpoints {margin slew_limit buffer} {
    set scenes [sta::find_scenes slow]
    set block [ord::get_db_block]
    set inserted 0
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        set pin [$path pin]
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach rf {rise fall} { set slew [expr {max($slew, [$vertex slew_scenes_string $rf $scenes max 0 4])}] }
        }
        if {$slew <= $slew_limit} continue
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set iterm [sta::sta_to_db_pin $driver]
        lassign [$iterm getAvgXY] ok x y
        set units [$block getDbUnitsPerMicron]
        set name eco_endpoint_[incr inserted]
        insert_buffer -buffer_cell $buffer -load_pins [list [get_full_name $pin]] -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name $name -net_name ${name}_net
        puts "slow data pin [get_full_name $pin]: [format %.3f $slew] ns, $buffer beside [get_full_name $driver]"
    }
    puts "slow data pins buffered: $inserted"
}
if {[info exists ::env(ECO_ENDPOINT_SLEW)] && $::env(ECO_ENDPOINT_SLEW) ne ""} {
    buffer_slow_endpoints $eco_setup_margin $::env(ECO_ENDPOINT_SLEW) sg13g2_buf_4
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -repair_tns 100 -skip_buffering -skip_buffer_removal
}

# hold is repaired only below 0.01 ns unless eco.mk gives the round more, since the base holds
# +0.016 ns at the fast corner and every hold buffer counts against the budget (a 0.05 ns margin
# added 8 on run 08)
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne "" ? $::env(ECO_HOLD_MARGIN) : 0.01}]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization -max_buffer_percent 2

legalize_changes $snapshot

# the changed nets lose their wires and are drawn again; the global route covers every net, as in the
# base's route repair stage, because the incremental one stops on diodes that detailed routing added
# (GRT-0703), and detailed routing then draws only the nets without wires
write_db $out/eco_placed.odb
destroy_changed_wires $snapshot

# every net at an SRAM pin loses its wires as well and is drawn afresh. On run 08's database
# detailed routing stopped in its third iteration with DRT-1231 (chirp_buffer.g_bank[0]/B_BM[5] has
# no access point) on a net that the round had not touched, in every try; with the 147 nets of that
# SRAM drawn afresh it passed that iteration, and with only the signal nets drawn afresh it stopped
# there at g_bank[1]/A_CLK, so the clock nets into the SRAMs are drawn afresh too.
proc destroy_macro_wires {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
        }
    }
    set destroyed 0
    foreach net [dict keys $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "[dict size $nets] nets at SRAM pins, $destroyed routed wires removed"
}
destroy_macro_wires
routing_layers
global_route -congestion_iterations 100 -congestion_report_file $out/reports/eco_congestion.rpt
route_and_repair_antennas $out/reports/eco_route_drc.rpt
route_antenna_pins $out/reports/eco_antennas_before.txt $out/reports/eco_congestion_diodes.rpt $out/reports/eco_route_drc_diodes.rpt
check_antennas -report_file $out/reports/eco_antennas.txt

# change list against the previous round, antenna diodes included
set places [lindex $snapshot 0]
set changes [open $out/eco_changes.tsv w]
puts $changes "instance\tkind\told_master\tnew_master"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $places $name]} {
        puts $changes "$name\tadded\t-\t$master"
        continue
    }
    lassign [dict get $places $name] old_master location orient
    if {$old_master ne $master} {
        puts $changes "$name\tresized\t$old_master\t$master"
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        puts $changes "$name\tmoved\t$master\t$master"
    }
}
dict for {name place} $places {
    if {[$block findInst $name] eq "NULL"} { puts $changes "$name\tremoved\t[lindex $place 0]\t-" }
}
close $changes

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
