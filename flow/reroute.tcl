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

# a diode beside every SRAM input and beside every gate that an SRAM output drives
# the SRAM abstracts leave out the macros' own wire and their drivers, which the top's routes join only
# on upper metal, so check_antennas passes nets that break the rule in the merged GDS. Tie nets are
# left out, since their driver is joined on Metal1 and their wire is a few microns long.
proc macro_pin_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_cell]
    set reach [expr {round(50.0 * [$block getDbUnitsPerMicron])}]
    set row [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
    set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                if {[macro_pin_tied $net]} continue
                lassign [$iterm getAvgXY] ok x y
                if {$y < ([$box yMin] + [$box yMax]) / 2} {
                    set y [expr {[$box yMin] - $halo - $row}]
                } else {
                    set y [expr {[$box yMax] + $halo}]
                }
                lappend pins [list $iterm $net $x $y]
            } elseif {[$iterm isOutputSignal]} {
                foreach sink [$net getITerms] {
                    set cell [$sink getInst]
                    if {![$sink isInputSignal] || [[$cell getMaster] isBlock] || [[$cell getMaster] getName] eq $::antenna_cell} continue
                    lassign [$sink getAvgXY] ok x y
                    lappend pins [list $sink $net $x $y]
                }
            }
        }
    }
    set diodes {}
    foreach entry $pins {
        lassign $entry iterm net x y
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set covered 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] ne $::antenna_cell} continue
            lassign [$other getAvgXY] ok diode_x diode_y
            if {abs($diode_x - $pin_x) + abs($diode_y - $pin_y) <= $reach} { set covered 1; break }
        }
        if {$covered} continue
        set name [regsub -all {[^A-Za-z0-9_]+} "macro_diode_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
        set base $name
        for {set copy 2} {[$block findInst $name] ne "NULL"} {incr copy} { set name ${base}_$copy }
        set diode [odb::dbInst_create $block $master $name]
        $diode setLocation [expr {max([[$block getCoreArea] xMin], $x)}] [expr {max([[$block getCoreArea] yMin], $y)}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend diodes [list $diode $iterm]
    }
    puts "macro pin diodes: [llength $diodes] added"
    return $diodes
}

# an SRAM input held by a tie cell
proc macro_pin_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# the furthest diode from its pin after legalization, in um
proc macro_diode_reach {diodes} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set worst 0.0
    foreach entry $diodes {
        lassign $entry diode iterm
        lassign [[$diode findITerm A] getAvgXY] ok x0 y0
        lassign [$iterm getAvgXY] ok x1 y1
        set worst [expr {max($worst, (abs($x0 - $x1) + abs($y0 - $y1)) / double($units))}]
    }
    puts [format "macro pin diodes: furthest %.1f um from its pin" $worst]
}

# new and changed cells onto legal sites, with the interface flops kept in their channels, and the
# SRAM pins' diodes added where repair gave an SRAM a new driver or an SRAM output a new gate
proc legalize_changes {snapshot} {
    set diodes [macro_pin_diodes]
    set changed [changed_insts $snapshot]
    puts "[llength $changed] instances new, resized or moved"
    set placed [lsearch -all -inline -exact -index 1 [lmap inst [[ord::get_db_block] getInsts] { list $inst [$inst getPlacementStatus] }] PLACED]
    if {[catch {legalize_only $changed} message]} {
        foreach entry $placed { [lindex $entry 0] setPlacementStatus PLACED }
        puts "legalization with every other cell locked failed ($message), neighbours within 10 um freed"
        legalize_near $changed 10.0
    }
    hold_channels
    macro_diode_reach $diodes
}

# the given cells onto legal sites, with the placed cells within distance (um) of one of them free to
# make room and all others locked, for a cell that grows in a full row
proc legalize_near {insts distance} {
    set block [ord::get_db_block]
    set reach [expr {round($distance * [$block getDbUnitsPerMicron])}]
    set boxes [lmap inst $insts { set box [$inst getBBox]; list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] }]
    set free [dict create]
    foreach inst $insts { dict set free [$inst getName] 1 }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach b $boxes {
            lassign $b x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                dict set free [$inst getName] 1
                break
            }
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    puts "[dict size $free] cells free to legalize, [llength $held] locked"
    foreach inst $insts { $inst setPlacementStatus PLACED }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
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

# gcell rows clear of the SRAM pins
# the router's workers end on gcell rows, and global_route puts a row at 770.40 um, through the pins of
# the bottom macro row (770.28 to 770.54 um) and 10 nm below their access points. The rows are moved by
# the offset that keeps every SRAM pin furthest from one, before each detailed route, since every
# global route puts them back.
proc clear_gcell_rows {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set step [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set spans {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            lappend spans [list [$box yMin] [$box yMax]]
        }
    }
    set best_origin 0
    set best_gap -1
    for {set origin 0} {$origin < $step} {incr origin 10} {
        set gap $step
        foreach span [lsort -unique $spans] {
            lassign $span low high
            set below [expr {($low - $origin) % $step}]
            set above [expr {($origin - $high) % $step}]
            if {$below + $high - $low >= $step} { set gap -1; break }
            set gap [expr {min($gap, $below, $above)}]
        }
        if {$gap > $best_gap} {
            set best_gap $gap
            set best_origin $origin
        }
    }
    if {$best_gap < 0} { error "no gcell row offset clears every SRAM pin" }
    set count [expr {([[$block getDieArea] yMax] - $best_origin) / $step}]
    $grid resetGrid
    $grid addGridPatternX [lindex $xs 0] [llength $xs] [expr {[lindex $xs 1] - [lindex $xs 0]}]
    $grid addGridPatternY $best_origin $count $step
    puts "gcell rows from [expr {$best_origin / double([$block getDbUnitsPerMicron])}] um, SRAM pins at least [expr {$best_gap / double([$block getDbUnitsPerMicron])}] um from a row"
}

# detailed route of what is open, then diodes where antenna rules still fail and a reroute of their nets
proc route_and_repair_antennas {drc_report} {
    clear_gcell_rows
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
    # each round reroutes from pin access on, so rounds stop once one leaves as many violations as before
    set round 0
    set before [check_antennas]
    while {$before && $round < $::antenna_iterations} {
        repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
        clear_gcell_rows
        detailed_route -output_drc $drc_report -verbose 1
        incr round
        set after [check_antennas]
        if {$after >= $before} break
        set before $after
    }
    if {![design_is_routed]} { error "nets are left unrouted" }
}

# the worst pins of one electrical check (max_slew or max_capacitance) over every loaded corner, as
# {pin limit value} from the timer's own report; a line of the table that does not parse stops the stage
proc electrical_pins {check count} {
    sta::with_output_to_variable text [list report_check_types -$check -max_count $count -digits 4]
    if {![regexp -line "^[string map {_ { }} $check]\$" $text]} { error "report_check_types -$check gave no table: $text" }
    set pins {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(max_slew|max_capacitance|max slew|max capacitance|Pin |-+$)} $line]} continue
        if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)( \((VIOLATED|MET)\))?$} $line -> pin limit value]} {
            error "report_check_types -$check: line not understood: $line"
        }
        lappend pins [list $pin $limit $value]
    }
    return $pins
}

# drivers whose extracted load is still within the margin of their limit after repair_design, which
# rebuffers from placement estimates and leaves such nets as they are (on run 07's final database it
# took up 20 nets and changed none): each driver takes the smallest size of its family that allows
# twice its load, or else the largest that holds the load within the margin, and never a smaller one
proc size_overloaded_drivers {margin} {
    set limits [liberty_max_capacitance [cell_lib slow]]
    set drivers [dict create]
    foreach entry [concat [electrical_pins max_capacitance 200] [electrical_pins max_slew 200]] {
        lassign $entry name limit value
        if {$value < $limit * (1.0 - $margin / 100.0)} continue
        set net [get_nets -of_objects [get_pins $name]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name $driver] $net
        }
    }
    set sized 0
    dict for {name net} $drivers {
        set inst [get_cells -of_objects [get_pins $name]]
        set master [get_property $inst ref_name]
        set load [net_load [get_full_name $net]]
        if {![regexp {^(.*_)(\d+)$} $master -> family]} { puts "overloaded $name: $master has no sizes"; continue }
        set sizes {}
        dict for {cell limit} $limits {
            if {[string match ${family}* $cell] && [regexp {^\d+$} [string range $cell [string length $family] end]] \
                    && [lsearch -exact $::dont_use $cell] < 0} {
                lappend sizes [list [string range $cell [string length $family] end] $cell $limit]
            }
        }
        set best ""
        set fallback ""
        set now [string range $master [string length $family] end]
        foreach size [lsort -integer -index 0 $sizes] {
            lassign $size drive cell limit
            if {$drive <= $now} continue
            if {$best eq "" && $limit >= 2.0 * $load} { set best $cell }
            if {$limit >= $load * (1.0 + $margin / 100.0)} { set fallback $cell }
        }
        if {$best eq ""} { set best $fallback }
        if {$best eq "" || $best eq $master} { puts "overloaded $name: $master kept at [format %.1f $load] pF"; continue }
        puts "overloaded $name: $master to $best for [format %.3f $load] pF"
        replace_cell $inst $best
        incr sized
    }
    puts "overloaded drivers sized: $sized"
}

# a net's total capacitance at the slow corner, in pF, from the timer's net report
proc net_load {net} {
    sta::with_output_to_variable text [list report_net -corner slow -digits 4 $net]
    if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} { error "no capacitance for $net: $text" }
    return [expr {$high ne "" ? $high : $low}]
}

# each cell's smallest max_capacitance over its pins, in pF, from a Liberty file
proc liberty_max_capacitance {lib} {
    set limits [dict create]
    set in [open $lib]
    set cell ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} { set cell $name; continue }
        if {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            if {![dict exists $limits $cell] || $value < [dict get $limits $cell]} { dict set limits $cell $value }
        }
    }
    close $in
    if {![dict size $limits]} { error "no max_capacitance read from $lib" }
    return $limits
}

# clock buffers over the threshold on the extraction take the next larger cells until they meet it,
# since the tree stage sized them on the placement estimate
proc upsize_slow_clock_buffers {threshold} {
    set upsized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set index [lsearch -exact $::clock_buffers [[$inst getMaster] getName]]
        set output [$inst findITerm X]
        if {$index < 0 || $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        set pins [get_pins -of_objects [get_nets [[$output getNet] getName]]]
        set before [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
        if {$before <= $threshold} continue
        foreach master [lrange $::clock_buffers [expr {$index + 1}] end] {
            replace_cell [$inst getName] $master
            set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
            if {$slew <= $threshold} break
        }
        if {$index + 1 < [llength $::clock_buffers]} {
            puts [format "slow clock buffer %s: %.3f ns, now %s at %.3f ns" [$inst getName] $before $master $slew]
            incr upsized
        }
    }
    puts "slow clock buffers upsized: $upsized"
}

# register clock pins whose slew at the slow corner is over the threshold get a clock buffer at the
# centre of such sinks of one tree net, fed from that net: the sign-off limits clock-pin slew at the
# typical corner, which the flow does not load, and the threshold stands for it (config.tcl)
proc relay_slow_clock_sinks {threshold buffer} {
    set scenes [sta::find_scenes slow]
    set groups [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![[$inst getMaster] isSequential] || [string match *lgcp* [[$inst getMaster] getName]]} continue
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach rf {rise fall} { set slew [expr {max($slew, [$vertex slew_scenes_string $rf $scenes max 0 4])}] }
        }
        if {$slew <= $threshold} continue
        set iterm [$inst findITerm CLK]
        dict lappend groups [[$iterm getNet] getName] $iterm
        puts "slow clock sink [get_full_name $pin]: [format %.3f $slew] ns"
    }
    set block [ord::get_db_block]
    set relayed 0
    dict for {net_name iterms} $groups {
        set net [$block findNet $net_name]
        set sx 0
        set sy 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] ok x y
            incr sx $x
            incr sy $y
        }
        set name relay_[incr relayed]_[regsub -all {[^A-Za-z0-9_]} $net_name _]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
        $inst setLocation [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
        [$inst findITerm X] connect $output
    }
    puts "slow clock sinks relayed: [dict size $groups] nets"
}

# a diode beside each pin that still breaks an antenna rule after the router's rounds, on a net drawn
# afresh: repair_antennas put its diodes by other pins of such a net and left the rule broken (run 08)
proc diodes_at_violating_pins {report} {
    check_antennas -report_file $report
    set block [ord::get_db_block]
    set pins {}
    set net ""
    set pin ""
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s+\(} $line -> inst term]} { set pin [list $net $inst $term]; continue }
        if {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} { lappend pins $pin }
    }
    close $in
    set diodes {}
    foreach entry $pins {
        lassign $entry net_name inst_name term
        set net [$block findNet $net_name]
        set inst [$block findInst [string map {\\ {}} $inst_name]]
        if {$net eq "NULL" || $inst eq "NULL"} { error "antenna report names $net_name and $inst_name, not in the database" }
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::antenna_cell] ANTENNA_PIN_[llength $diodes]_[$inst getName]]
        lassign [[$inst findITerm $term] getAvgXY] ok x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "diode beside $inst_name/$term on $net_name"
        lappend diodes $diode
    }
    if {[llength $diodes]} { legalize_only $diodes }
    return [llength $diodes]
}

# the nets that keep an antenna violation get their diodes and are routed again
proc route_antenna_pins {report congestion_report drc_report} {
    if {![diodes_at_violating_pins $report]} { return }
    routing_layers
    global_route -congestion_iterations 100 -congestion_report_file $congestion_report
    clear_gcell_rows
    detailed_route -output_drc $drc_report -verbose 1
    if {![design_is_routed]} { error "nets are left unrouted" }
}
