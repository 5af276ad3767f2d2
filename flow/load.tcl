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

# clk at the middle of the south edge, the rest within their edge constraints
proc place_ports {} {
    set block [ord::get_db_block]
    set die_w [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
    set clock_x [expr {round($die_w / 2.0 / 0.48) * 0.48}]
    place_pin -pin_name clk -layer [lindex $::pin_layers 1] -location [list $clock_x 0] -pin_size {0.2 1.0} -force_to_die_boundary
    place_pins -hor_layers [lindex $::pin_layers 0] -ver_layers [lindex $::pin_layers 1] -corner_avoidance 50 -min_distance 2
}
