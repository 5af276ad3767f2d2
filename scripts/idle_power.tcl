source flow/config.tcl
set odb $::env(CHECK_ODB)
set folder $::env(CHECK_DIR)
set spef $folder/[file rootname [file tail $odb]].spef
set idle_limit 15.0
set annotated_least 90.0
set_thread_count 3

# the typical corner, as for the sign-off power figure
dict set corners typ typ_1p20V_25C
dict set macro_corners typ typ_1p20V_25C
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef [macro_view $master lef] }
read_liberty [cell_lib typ]
foreach master $macro_masters { read_liberty [macro_view $master lib typ] }
read_db $odb
set clock_tree_built 1
read_sdc constraints/func.sdc
source scripts/parasitics.tcl

# the clk period of a window's trace, from the third and fourth rising edges of the block's clk pin
proc traced_period {window} {
    set vcd [open $::folder/$window.vcd]
    set scopes {}
    set code ""
    set unit ""
    set rises {}
    while {[llength $rises] < 4 && [gets $vcd line] >= 0} {
        if {[regexp {^\s*\$timescale\s+(\d+)\s*([munpf]?s)} $line -> count suffix]} {
            set unit [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $suffix]}]
        } elseif {[regexp {^\s*\$scope\s+\S+\s+(\S+)} $line -> scope]} {
            lappend scopes $scope
        } elseif {[regexp {^\s*\$upscope} $line]} {
            set scopes [lrange $scopes 0 end-1]
        } elseif {[regexp {^\s*\$var\s+\S+\s+1\s+(\S+)\s+clk\s+\$end} $line -> found] && [lindex $scopes end] eq "dut"} {
            set code $found
        } elseif {[regexp {^#(\d+)} $line -> time]} {
            set now $time
        } elseif {$code ne "" && $line eq "1$code" && [info exists now]} {
            lappend rises $now
        }
    }
    close $vcd
    if {$unit eq "" || $code eq "" || [llength $rises] < 4} {
        error "no clk period found in the trace of the $window window"
    }
    return [expr {([lindex $rises 3] - [lindex $rises 2]) * $unit}]
}

# standard-cell power of each window, the total less macros and pads
proc cell_power {window} {
    set period [traced_period $window]
    set constrained [get_property [get_clocks clk] period]
    if {abs($period - $constrained) > 0.005} {
        error [format "the %s window is traced with clk at %.3f ns and the constraints give %.3f ns" $window $period $constrained]
    }
    read_vcd -scope power_window/dut $::folder/$window.vcd
    sta::redirect_string_begin
    report_activity_annotation
    report_power -digits 6
    set report [sta::redirect_string_end]
    if {![regexp -line {^vcd\s+(\d+)} $report -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $report -> missing]} {
        error "no activity annotation reported for the $window window"
    }
    set share [expr {100.0 * $annotated / ($annotated + $missing)}]
    if {$share < $::annotated_least} {
        error [format "the %s window's activity reaches only %.1f%% of the pins" $window $share]
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts($group)]} {
            error "no $group power in the report of the $window window"
        }
    }
    puts [format "%s: %.1f%% of pins annotated, sequential %.3f mW, combinational %.3f mW, clock %.3f mW, macros %.3f mW" $window \
        $share [expr {1e3 * $watts(Sequential)}] [expr {1e3 * $watts(Combinational)}] [expr {1e3 * $watts(Clock)}] [expr {1e3 * $watts(Macro)}]]
    return [expr {1e3 * ($watts(Total) - $watts(Macro) - $watts(Pad))}]
}
set busy [cell_power busy]

# the busy window's power of each instance, in the sign-off's table format, for the power breakdown
set table [open $folder/busy_instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

set idle [cell_power idle]
set share [expr {100.0 * $idle / $busy}]
puts [format "idle standard-cell power %.3f mW, %.1f%% of %.3f mW at full load, clk at %.3f ns, limit %.0f%%" \
    $idle $share $busy [get_property [get_clocks clk] period] $idle_limit]
if {$share > $idle_limit} { exit 1 }
