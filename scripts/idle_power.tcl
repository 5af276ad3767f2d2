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

# standard-cell power of each window, the total less macros and pads
proc cell_power {window} {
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
puts [format "idle standard-cell power %.3f mW, %.1f%% of %.3f mW at full load, limit %.0f%%" $idle $share $busy $idle_limit]
if {$share > $idle_limit} { exit 1 }
