# clock sinks of each clock port by the first clock gate above them, with the
# trunk's own levels, at the slow corner (latest) and the fast corner (earliest)
proc clock_sinks {net group} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output [$inst findITerm GCLK]
        if {$output ne "NULL"} {
            lappend sinks {*}[clock_sinks [$output getNet] [expr {$group eq "ungated" ? [$inst getName] : $group}]]
            continue
        }
        set output [$inst findITerm X]
        if {$output ne "NULL" && ![$master isBlock] && ![$master isSequential] && [$output getNet] ne "NULL"} {
            lappend sinks {*}[clock_sinks [$output getNet] $group]
            continue
        }
        lappend sinks [list $group "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    return $sinks
}

proc report_clock_tree {name} {
    set block [ord::get_db_block]
    set path $::out/reports/$name.clock.txt
    set file [open $path w]
    foreach port {clk cfg_clk} {
        set groups [dict create]
        foreach sink [clock_sinks [[$block findBTerm $port] getNet] ungated] {
            lassign $sink group pin
            dict lappend groups $group $pin
        }
        set all {}
        puts $file "$port: sinks by gate, latest and earliest arrival (ns)"
        dict for {group pins} $groups {
            set late [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
            set early [lmap pin $pins { get_property [get_pins $pin] arrival_min_rise }]
            lappend all {*}$late
            if {[llength $pins] < 50 && $group ne "ungated"} continue
            puts $file [format "  %-24s %6d sinks  slow %.3f to %.3f  fast %.3f to %.3f" $group [llength $pins] \
                [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
        }
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        puts $file [format "  all %d sinks: insertion at the slow corner %.3f to %.3f ns, spread %.3f ns" [llength $all] $low $high [expr {$high - $low}]]
    }

    # trunk levels, from the root gate to the top of the trunk
    set levels [lsort -dictionary [lmap inst [$block getInsts] { expr {[string match trunk_* [$inst getName]] ? [$inst getName] : [continue]} }]]
    if {[llength $levels]} {
        set root [get_property [get_pins [lindex $levels 0]/A] arrival_max_rise]
        set top [get_property [get_pins [lindex $levels end]/X] arrival_max_rise]
        puts $file [format "trunk: root gate output %.3f ns, top of the trunk (%d levels) %.3f ns, trunk %.3f ns" $root [llength $levels] $top [expr {$top - $root}]]
        foreach inst $levels {
            puts $file [format "  %-12s %.3f ns" $inst [get_property [get_pins $inst/X] arrival_max_rise]]
        }
    }
    foreach inst [$block getInsts] {
        if {![string match macro_clock_* [$inst getName]]} continue
        set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
        puts $file [format "  %s from %s, output at %.3f ns" [$inst getName] [$driver getName] [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
    }

    # port branches on the delay chain
    foreach inst [$block getInsts] {
        if {![string match port_clock_* [$inst getName]]} continue
        set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
        puts $file [format "port branch %s from %s, output at %.3f ns" [$inst getName] [$driver getName] [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
    }

    close $file
    report_worst_slack -max -digits 3 >> $path
    report_worst_slack -min -digits 3 >> $path
    report_design_area >> $path
    report_clock_skew -digits 3 >> $path
    puts [exec cat $path]
}
