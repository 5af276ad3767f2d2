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

# the area that a repair may add is capped by the utilization that 2% more cell area gives
proc utilization_cap {} {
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
    set cap [expr {100.0 * (1.02 * $cell_area + $macro_area) / $core_area}]
    puts [format "cell area %.1f um2, macros %.1f um2, utilization cap %.2f%%" $cell_area $macro_area $cap]
    return $cap
}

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

# a driver still within the margin of its capacitance limit after sizing has no larger size, so a
# buffer beside it takes over its loads: in run 11, train_buffer.g_half[0].captured[13] (sdfrbpq_2,
# 0.6 pF limit) drove 0.64 pF of extracted wire to loads 1.3 mm away
proc buffer_overloaded_drivers {margin buffer} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set inserted 0
    foreach entry [electrical_pins max_capacitance 200] {
        lassign $entry name limit value
        if {$value < $limit * (1.0 - $margin / 100.0)} continue
        set net [get_nets -of_objects [get_pins $name]]
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {![llength $loads]} continue
        lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] ok x y
        set buffer_name eco_load_[incr inserted]
        insert_buffer -buffer_cell $buffer -load_pins [lmap pin $loads { get_full_name $pin }] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name $buffer_name -net_name ${buffer_name}_net
        puts "overloaded $name: [format %.3f $value] of [format %.3f $limit] pF, $buffer beside it for [llength $loads] loads"
    }
    puts "overloaded drivers buffered: $inserted"
}

# setup by sizing, pin swaps and cloning only. Rebuffering builds its trees from the stored guides
# and stopped on a net whose guide reaches fewer pins than the net has (RSZ-0074), and buffer removal
# crashed in its slew estimate (rsz::Resizer::stitchTrees). Hold takes a small margin, because every
# hold buffer counts against the share of instances that the ECO may touch.
# repair_design runs first, because without it the first size-up of repair_timing on the base's final
# database crashed in the global router's callback (grt::GlobalRouter::addDirtyNet, signal 11).
# Drivers within overload_margin (percent) of a capacitance or slew limit on the extraction are sized
# up, since repair_design works from estimates: round 4's redrawn SRAM nets left fanout29415 at
# 300.2 fF. Empty margins skip their step.
proc repair_on_extraction {setup_margin hold_margin overload_margin endpoint_slew max_utilization} {
    repair_design -slew_margin $::route_slew_margin -cap_margin $::route_cap_margin
    if {$overload_margin ne ""} {
        size_overloaded_drivers $overload_margin
        buffer_overloaded_drivers $overload_margin sg13g2_buf_8
    }
    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100 -skip_buffering -skip_buffer_removal
    if {$endpoint_slew ne ""} {
        buffer_slow_endpoints $setup_margin $endpoint_slew sg13g2_buf_4
        repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100 -skip_buffering -skip_buffer_removal
    }
    repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -max_buffer_percent 2
}

# nets at SRAM pins. Up to release 1.1 every one lost its wires in each closing stage and round, because
# detailed routing stopped in its third iteration with DRT-1231 (no access point) on SRAM pins of nets
# that the stage had not touched (run 08: chirp_buffer.g_bank[0]/B_BM[5], then g_bank[1]/A_CLK). Those
# pins were all on the bottom macro row, whose pins straddle a gcell row; with the rows moved clear of
# the pins before each detailed route (clear_gcell_rows), the SRAM nets keep their wires unless their
# pins change, and redraw_macro_nets brings the old redraw back
set redraw_macro_nets 0
proc macro_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
        }
    }
    return [dict keys $nets]
}

proc destroy_macro_wires {} {
    set nets [macro_nets]
    set destroyed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "[llength $nets] nets at SRAM pins, $destroyed routed wires removed"
}

# every net whose wires the stage removes, with whether its pins changed and whether it reaches an SRAM,
# so that the nets redrawn only for being at an SRAM can be counted
proc write_redrawn {snapshot path} {
    set changed [dict create]
    foreach net [changed_nets $snapshot] { dict set changed $net 1 }
    set macro_nets [dict create]
    foreach net [macro_nets] { dict set macro_nets $net 1 }
    set file [open $path w]
    puts $file "net\tpins_changed\tat_sram\twired"
    set unchanged 0
    foreach net [lsort -unique [concat [dict keys $changed] [dict keys $macro_nets]]] {
        set pins_changed [dict exists $changed $net]
        set at_sram [dict exists $macro_nets $net]
        set wired [expr {[$net getWire] ne "NULL"}]
        puts $file "[$net getName]\t$pins_changed\t$at_sram\t$wired"
        if {$at_sram && !$pins_changed && $wired && $::redraw_macro_nets} { incr unchanged }
    }
    close $file
    puts "SRAM nets redrawn without a changed pin: $unchanged"
}

# the changed nets lose their wires and are drawn again; the global route covers every net, as in the
# base's route repair stage, because the incremental one stops on diodes that detailed routing added
# (GRT-0703), and detailed routing then draws only the nets without wires
proc reroute_changes {snapshot prefix} {
    legalize_changes $snapshot
    write_db $::out/${prefix}_placed.odb
    write_redrawn $snapshot $::out/reports/${prefix}_redrawn.tsv
    destroy_changed_wires $snapshot
    if {$::redraw_macro_nets} { destroy_macro_wires }
    routing_layers
    global_route -congestion_iterations 100 -congestion_report_file $::out/reports/${prefix}_congestion.rpt
    route_and_repair_antennas $::out/reports/${prefix}_route_drc.rpt
    route_antenna_pins $::out/reports/${prefix}_antennas_before.txt $::out/reports/${prefix}_congestion_diodes.rpt $::out/reports/${prefix}_route_drc_diodes.rpt
    check_antennas -report_file $::out/reports/${prefix}_antennas.txt
}

# change list against the snapshot, antenna diodes included
proc write_changes {snapshot path} {
    set block [ord::get_db_block]
    set places [lindex $snapshot 0]
    set changes [open $path w]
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
}
