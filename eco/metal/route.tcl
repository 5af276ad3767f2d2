source flow/config.tcl
source eco/metal/wires.tcl
set_thread_count [expr {[info exists ::env(METAL_THREADS)] ? $::env(METAL_THREADS) : 4}]
set patched $::env(METAL_DEF)
set routed $::env(METAL_ROUTED)
set reports $::env(METAL_REPORTS)
lassign [split $::env(METAL_LAYERS) -] bottom top

# a scratch session from the patched DEF
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef [macro_view $master lef] }
read_def $patched
set block [ord::get_db_block]

set in [open $::env(METAL_NETS)]
set changed [dict create]
foreach name [split [string trim [read $in]] \n] { dict set changed $name 1 }
close $in

# every other net keeps its wiring as special wires, which neither router moves
set routes [def_routes $patched]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $changed $name]} {
        if {[$net getWire] ne "NULL"} { error "changed net $name still has its wiring" }
        continue
    }
    hold_net $net [dict get $routes $name]
    incr held
}
puts "$held nets held, [dict size $changed] to route on $bottom to $top"

set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -congestion_iterations 100 -congestion_report_file $reports/metal_congestion.rpt -verbose
# passes are capped to bound the run, and any marker left stops the change
detailed_route -droute_end_iter 30 -output_drc $reports/metal_route_drc.rpt -verbose 1

set markers 0
if {[file exists $reports/metal_route_drc.rpt]} {
    set drc [open $reports/metal_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $drc]]
    close $drc
}
if {$markers} { error "$markers routing violations left, see $reports/metal_route_drc.rpt" }

set open {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend open $name }
}
if {[llength $open]} { error "nets left unrouted: $open" }

# only the routed nets are still regular, so the antenna report names no other
check_antennas -report_file $reports/metal_antennas.txt
write_def $routed
