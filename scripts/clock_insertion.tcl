source flow/config.tcl
set odb $::env(CHECK_ODB)
set mode $::env(MODE)
set corner $::env(CORNER)
set spef $::env(CHECK_DIR)/[file rootname [file tail $odb]].spef
set insertion_limit 3.0
set_thread_count 3

dict set corners typ typ_1p20V_25C
dict set macro_corners typ typ_1p20V_25C
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef [macro_view $master lef] }
read_liberty [cell_lib $corner]
foreach master $macro_masters { read_liberty [macro_view $master lib $corner] }
read_db $odb
set block [ord::get_db_block]

# the limit holds with the sign-off's derates, which the constraints set
set clock_tree_built 1
read_sdc constraints/$mode.sdc
source scripts/parasitics.tcl

# levels of the tree, taken from its structure on each path from the pin to a sink:
#   root   the clk pin to the output of the first clock gate (a root gate), or on the ungated
#          clock to the output of the first cell after the pin
#   local  from the input of the second clock gate (a leaf gate) or, on a path without one,
#          from the input of the cell that drives the sink's net, down to the sink
#   trunk  what lies between
proc tree_cell {master} {
    return [regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux)} $master]
}
proc clock_input {inst} {
    foreach name {CLK A A0} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# walk each clock from its pin, recording for every tree net the pins that end the root and
# start the local level
set sinks {}
set tree_pins {}
set buffers 0
set widest 0
foreach clock {clk cfg_clk} {
    set queue [list [list [[$block findBTerm $clock] getNet] "" "" 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net root_end leaf_start gates
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[tree_cell $master] && [clock_input $inst] eq $iterm} {
                set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
                lappend tree_pins [pin_name $iterm] [pin_name $output]
                set next_root $root_end
                set next_leaf $leaf_start
                set next_gates $gates
                if {[string match *gcp* $master]} {
                    incr next_gates
                    if {$next_gates == 1} { set next_root [pin_name $output] }
                    if {$next_gates == 2} { set next_leaf [pin_name $iterm] }
                } else {
                    incr buffers
                    if {$root_end eq ""} { set next_root [pin_name $output] }
                }
                # the tree builder leaves dummy loads with their outputs open
                if {[$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $next_root $next_leaf $next_gates] }
            } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                lappend tree_pins [pin_name $iterm]
                if {$clock ne "clk"} continue
                # the driver of the sink's net starts the local level when no leaf gate does
                set local $leaf_start
                if {$local eq ""} {
                    foreach driver [$net getITerms] {
                        if {[$driver isOutputSignal]} { set local [pin_name [clock_input [$driver getInst]]] }
                    }
                    if {$local eq "" || ($root_end ne "" && [arrival $local] < [arrival $root_end])} { set local $root_end }
                }
                lappend sinks [list [pin_name $iterm] $root_end $local]
            }
        }
        if {$loads > $widest} { set widest $loads }
    }
}

# insertion delay and its levels at the worst sink
set worst 0.0
set least 1e9
set level_max [dict create root 0.0 trunk 0.0 local 0.0]
foreach sink $sinks {
    lassign $sink pin root_end local_start
    set total [arrival $pin]
    set root [expr {$root_end eq "" ? 0.0 : [arrival $root_end]}]
    set local [expr {$local_start eq "" ? 0.0 : $total - [arrival $local_start]}]
    set trunk [expr {max(0.0, $total - $root - $local)}]
    foreach level {root trunk local} {
        if {[set $level] > [dict get $level_max $level]} { dict set level_max $level [set $level] }
    }
    if {$total > $worst} {
        set worst $total
        set worst_pin $pin
        set worst_levels [list $root $trunk $local]
    }
    set least [expr {min($least, $total)}]
}
set failures {}
set figure [format "clk insertion %s %s: %.3f ns at most with derates (root %.3f, trunk %.3f, local %.3f), %.3f ns least, %d sinks, %d tree buffers" \
    $mode $corner $worst {*}[dict values $level_max] $least [llength $sinks] $buffers]
if {![llength $sinks]} { lappend failures "no register or macro clock pin found on clk" }
if {$worst > $insertion_limit} { lappend failures [format "%s is reached at %.3f ns, over %.1f ns" $worst_pin $worst $insertion_limit] }
if {$buffers == 0} { lappend failures "no clock tree is built (a clock net drives $widest pins)" }

# slew at every pin of both trees, where the constraints limit it on clock paths
set slew_limit ""
foreach line [split [exec cat constraints/$mode.sdc] \n] {
    if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} continue
    regsub -all {\[[^]]*\]} $line {} bare
    foreach word [lrange $bare 1 end] {
        if {![string match -* $word]} { set slew_limit [uplevel #0 [list subst $word]]; break }
    }
}
if {$slew_limit ne ""} {
    set slowest 0.0
    foreach pin $tree_pins {
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew > $slowest} { set slowest $slew }
        if {$slew > $slew_limit} { lappend failures [format "clock slew %.3f ns at %s, over %.3f ns" $slew $pin $slew_limit] }
    }
    append figure [format ", clock slew %.3f ns at most against %.3f ns on %d pins" $slowest $slew_limit [llength $tree_pins]]
}

# the chip top balances on figures without the derates, which are reported beside the checked ones
unset_timing_derate
set balance_latest 0.0
set balance_least 1e9
foreach sink $sinks {
    set total [arrival [lindex $sink 0]]
    set balance_latest [expr {max($balance_latest, $total)}]
    set balance_least [expr {min($balance_least, $total)}]
}
append figure [format ", without derates %.3f ns at most and %.3f ns least" $balance_latest $balance_least]

puts $figure
if {[info exists worst_pin]} { puts [format "clk insertion %s %s worst sink %s with derates: root %.3f, trunk %.3f, local %.3f" $mode $corner $worst_pin {*}$worst_levels] }
foreach failure [lrange $failures 0 9] { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
