# layers and capacity as the first global route had them
proc routing_layers {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::signal_layers -]
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# every instance's master and place, and every signal net's pins, to compare after a change
proc layout_snapshot {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    return [list $places $pins]
}

# instances that are new, resized or moved since the snapshot
proc changed_insts {snapshot} {
    set places [lindex $snapshot 0]
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $places $name] || [dict get $places $name] ne $place} { lappend changed $inst }
    }
    return $changed
}

# signal nets that are new, gained or lost a pin, or reach a changed instance
proc changed_nets {snapshot} {
    set pins [lindex $snapshot 1]
    set changed [dict create]
    foreach inst [changed_insts $snapshot] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed $net 1 }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
            dict set changed $net 1
        }
    }
    return [dict keys $changed]
}

# new and changed cells onto legal sites, with the interface flops kept in their channels
proc legalize_changes {snapshot} {
    set changed [changed_insts $snapshot]
    puts "[llength $changed] instances new, resized or moved"
    legalize_only $changed
    hold_channels
}

# the detailed routes of changed nets go, so that the router draws them afresh on their new guides
proc destroy_changed_wires {snapshot} {
    set nets [changed_nets $snapshot]
    set destroyed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "[llength $nets] nets changed, $destroyed routed wires removed"
}

proc reroute_changes {snapshot congestion_report} {
    destroy_changed_wires $snapshot
    global_route -end_incremental -congestion_report_file $congestion_report
}

# detailed route of what is open, then diodes where antenna rules still fail and a reroute of their nets
proc route_and_repair_antennas {drc_report} {
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
    # each round reroutes from pin access on, so rounds stop once one leaves as many violations as before
    set round 0
    set before [check_antennas]
    while {$before && $round < $::antenna_iterations} {
        repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
        detailed_route -output_drc $drc_report -verbose 1
        incr round
        set after [check_antennas]
        if {$after >= $before} break
        set before $after
    }
    if {![design_is_routed]} { error "nets are left unrouted" }
}
