source flow/config.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
file mkdir $out/reports
set_thread_count $threads

proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::macro_masters { read_lef [macro_view $master lef] }
    define_corners {*}[dict keys $::corners]
    foreach corner [dict keys $::corners] {
        read_liberty -corner $corner [cell_lib $corner]
        foreach master $::macro_masters { read_liberty -corner $corner [macro_view $master lib $corner] }
    }
}

proc read_constraints {{period ""}} {
    if {$period ne ""} { set ::clk_period $period }
    read_sdc constraints/func.sdc
    source $::platform_dir/setRC.tcl
}

proc load_stage {odb} {
    read_views
    read_db $::out/$odb
    read_constraints
}

# cells added by placement and repair join the supplies before each checkpoint
proc save_stage {name} {
    global_connect
    write_db $::out/$name.odb
}

# worst paths at the slow corner, at the base clock and at the 142 MHz revision's clock
# report_wns and report_tns take the worst corner, which for setup is the slow one
proc report_stage {name} {
    set file $::out/reports/$name.timing.txt
    set base $::clk_period
    file delete $file
    foreach period [list $base 7.042] {
        read_constraints $period
        puts "$name, clk $period ns"
        report_wns -digits 3
        report_tns -digits 3
        exec echo "clk $period ns" >> $file
        report_wns -digits 3 >> $file
        report_tns -digits 3 >> $file
        report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
    }
    read_constraints $base
}

# one extraction at the nominal model, then a copy for each corner with its capacitance scale in
# the header's C_UNIT, as sign-off times max and min RC
proc extract_routed {spef} {
    dict for {layer ohms} $::cut_resistances { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    dict for {corner scale} $::corner_cap_scale { scale_spef $spef $corner $scale }
}

proc corner_spef {spef corner} {
    return [file rootname $spef].$corner.spef
}

proc scale_spef {spef corner scale} {
    set in [open $spef]
    set out [open [corner_spef $spef $corner] w]
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            fcopy $in $out
            break
        }
        puts $out $line
    }
    close $in
    close $out
}

# legalize the given cells alone, with every other placed cell locked where it stands
proc legalize_only {insts} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    foreach inst $insts { $inst setPlacementStatus PLACED }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}

# interface flops that lie outside their channel, by their whole outline
proc strayed_flops {} {
    set strayed {}
    foreach region [[ord::get_db_block] getRegions] {
        set box [lindex [$region getBoundaries] 0]
        foreach inst [$region getRegionInsts] {
            set cell [$inst getBBox]
            if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
                lappend strayed [list $inst $box]
            }
        }
    }
    return $strayed
}

# detailed_placement ignores region membership (and treats a region with a group as a fence, which
# the buffers already in the channels break), so a flop that it pushes out of its channel is put back
# inside and legalized again alone, further in on each try because the channel's edge can be full
proc hold_channels {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
    set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
    for {set try 1} {$try <= 5} {incr try} {
        set strayed [strayed_flops]
        if {![llength $strayed]} { return }
        puts "[llength $strayed] interface flops put back into their channels, try $try"
        set moved {}
        foreach entry $strayed {
            lassign $entry inst box
            set cell [$inst getBBox]
            set inset_x [expr {100 * $try * $site}]
            set inset_y [expr {2 * $try * $row}]
            set x [expr {min(max([$cell xMin], [$box xMin] + $inset_x), [$box xMax] - [$cell getDX] - $inset_x)}]
            set y [expr {min(max([$cell yMin], [$box yMin] + $inset_y), [$box yMax] - [$cell getDY] - $inset_y)}]
            set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
            set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
            $inst setLocation $x $y
            lappend moved $inst
        }
        legalize_only $moved
    }
    set left [strayed_flops]
    if {[llength $left]} { error "[llength $left] interface flops stay outside their channels: [lmap entry $left { [lindex $entry 0] getName }]" }
}
