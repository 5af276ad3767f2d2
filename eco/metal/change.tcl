source flow/load.tcl
source flow/reroute.tcl
source eco/metal/wires.tcl
set ::clock_tree_built 1
set metal_threads [expr {[info exists ::env(METAL_THREADS)] ? $::env(METAL_THREADS) : 4}]
set_thread_count $metal_threads

# base, timed at its own clock on its extracted parasitics
set period 7.353
set start $out/start.odb
read_views
read_db $start
read_constraints $period
foreach corner [dict keys $corners] {
    set spef [corner_spef [file rootname $start].spef $corner]
    if {![file exists $spef]} { error "no parasitics $spef for corner $corner" }
    read_spef -corner $corner $spef
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc ns {value} { format %.3f $value }
proc read_file {path} {
    set in [open $path]
    set text [read $in]
    close $in
    return $text
}
proc seconds {value} { format %.3f [expr {$value * 1e9}] }
proc timing_summary {} {
    return "setup wns [seconds [sta::worst_slack_cmd max]] ns, tns [seconds [sta::total_negative_slack_cmd max]] ns, hold wns [seconds [sta::worst_slack_cmd min]] ns"
}
puts "base at $period ns: [timing_summary]"
set base_summary [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min]]

# the change may draw on these masks only; Via3 and everything above stay as the base has them
set metal_layers {Metal1 Via1 Metal2 Via2 Metal3}
set route_layers Metal2-Metal3
set base_routes [def_routes [file rootname $start].def]

proc on_metal_layers {net} {
    set name [$net getName]
    if {![dict exists $::base_routes $name]} { return 1 }
    foreach layer [route_layers [dict get $::base_routes $name]] {
        if {$layer ni $::metal_layers} { return 0 }
    }
    return 1
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    return [list [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
}

# a net's wire as a star from its driver, which is enough to rank the ways of splitting it
proc star_length {driver loads} {
    lassign $driver x y
    set length 0.0
    foreach load $loads { set length [expr {$length + abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}] }
    return $length
}

proc slack_of {iterm} {
    return [get_property [get_pins [$iterm getName]] slack_max]
}

# spare cells by the release convention: spare_NN_KIND_K, inputs on the cluster's tie nets
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d\d)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind]} { dict lappend spares $kind $inst }
}
if {![dict size $spares]} { error "no spare cells (spare_NN_KIND_K) in $start" }
puts "spare cells: [join [lmap kind [lsort [dict keys $spares]] { format "%s %d" $kind [llength [dict get $spares $kind]] }] {, }]"

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
}

# spare cells that an earlier attempt could not route to past the held wiring (eco/metal/attempts.sh)
set excluded {}
if {[info exists ::env(METAL_EXCLUDED)] && [file exists $::env(METAL_EXCLUDED)]} {
    set in [open $::env(METAL_EXCLUDED)]
    set excluded [split [string trim [read $in]] \n]
    close $in
    foreach name $excluded {
        if {[$block findInst $name] eq "NULL"} { error "left-out spare $name is not in $start" }
    }
    if {[llength $excluded]} { puts "spare cells left out after earlier attempts: $excluded" }
}

# a spare is free while its output is open, each input is on a tie net that stays on the change's
# masks, and no earlier attempt left it out
proc free_spare {inst} {
    if {[$inst getName] in $::excluded} { return 0 }
    if {[[output_iterm $inst] getNet] ne "NULL"} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_lo_* [$net getName]] && ![string match spare_*_hi_* [$net getName]]} { return 0 }
        if {![on_metal_layers $net]} { return 0 }
    }
    return 1
}

proc nearest_spare {kinds inst reach} {
    set best ""
    set best_distance $reach
    foreach kind $kinds {
        if {![dict exists $::spares $kind]} continue
        foreach spare [dict get $::spares $kind] {
            set d [distance $spare $inst]
            if {$d <= $best_distance && [free_spare $spare]} {
                set best $spare
                set best_distance $d
            }
        }
    }
    return $best
}

# a spare joins the netlist: its inputs leave the tie nets and it loses dont_touch, as do those nets
set taken {}
proc take_spare {inst} {
    lappend ::taken $inst
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        $net setDoNotTouch 0
        $iterm disconnect
    }
}

# nets that break an antenna rule, from the checker's report
proc antenna_nets {report} {
    check_antennas -report_file $report
    set nets {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} continue
        if {[string match *VIOLATED* $line] && $name ni $nets} { lappend nets $name }
    }
    close $in
    return $nets
}

# a violation on a net that the change did not draw is the base's, and is left as it is
set base_violations [antenna_nets $out/reports/metal_antennas_base.txt]
if {[llength $base_violations]} { puts "antenna: the base breaks the rules on [llength $base_violations] nets: $base_violations" }

set snapshot [layout_snapshot]
set changes [open $out/metal_changes.tsv w]
puts $changes "step\tinstance\tpin\tnet"
proc record {step iterm net} {
    puts $::changes "$step\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
}

# step 1: a two-input AND or OR rebuilt from a spare NAND or NOR and a spare inverter, both within
# the reach of the gate; a gate with setup slack to spare is taken so that the longer wires cannot hurt
set rebuild_reach 60.0
set rebuild_slack 1.0
set rebuilds {sg13g2_and2_1 nand2 sg13g2_and2_2 nand2 sg13g2_or2_1 nor2 sg13g2_or2_2 nor2}
set choice ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $rebuilds $master] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
    set nets [lmap pin {A B X} { [$inst findITerm $pin] getNet }]
    if {"NULL" in $nets} continue
    if {[lsearch -exact [lmap net $nets { $net getSigType }] CLOCK] >= 0} continue
    set slack [get_property [get_pins [$inst getName]/X] slack_max]
    if {$slack eq "INF" || $slack < $rebuild_slack} continue
    set first [nearest_spare [dict get $rebuilds $master] $inst $rebuild_reach]
    if {$first eq ""} continue
    set inverter [nearest_spare inv $inst $rebuild_reach]
    if {$inverter eq ""} continue
    if {[lsearch -exact [lmap net $nets { on_metal_layers $net }] 0] >= 0} continue
    set reach [expr {max([distance $first $inst], [distance $inverter $inst])}]
    if {$choice eq "" || $reach < [lindex $choice 0]} { set choice [list $reach $inst $first $inverter $slack] }
}
if {$choice eq ""} { error "no AND2 or OR2 with [ns $rebuild_slack] ns of slack has a free spare pair within $rebuild_reach um" }
lassign $choice reach gate first inverter gate_slack
set gate_name [$gate getName]
set gate_output [[$gate findITerm X] getNet]
set rebuilt_nets [lmap pin {A B X} { [[$gate findITerm $pin] getNet] getName }]
puts "rebuilt: $gate_name ([[$gate getMaster] getName], slack [ns $gate_slack] ns) from [$first getName] and [$inverter getName], within [format %.1f $reach] um"

# step 2: a spare buffer takes the loads of a long net on a near-critical clk path that have slack to
# spare, so that the path's own driver sees less wire; the worst path with such a net is taken
set critical_slack 0.5
set long_net 100.0
set buffer_reach 150.0
set shrink 0.7
set moved_slack 0.6
proc path_pin {pin} {
    if {[get_property $pin is_port]} { return [list [get_full_name $pin] 0] }
    return [list [[sta::sta_to_db_pin $pin] getName] [expr {[get_property $pin direction] eq "output"}]]
}

# the paths are read out whole first, because a later slack query leaves the timer's path objects stale
set paths {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -to [get_clocks clk] -slack_max $critical_slack \
        -group_path_count 300 -endpoint_path_count 1 -sort_by_slack] {
    lappend paths [list [lindex [path_pin [$path_end pin]] 0] [seconds [$path_end slack]] \
        [lmap point [get_property $path_end points] { path_pin [get_property $point pin] }]]
}
set split ""
set seen [dict create long 0 masks 0 loads 0 spare 0 shorter 0]
foreach path $paths {
    lassign $path path_endpoint path_slack names
    for {set i 0} {$i < [llength $names] - 1} {incr i} {
        lassign [lindex $names $i] name is_driver
        if {!$is_driver} continue
        set driver_iterm [$block findITerm $name]
        set net [$driver_iterm getNet]
        if {[$net getName] in $rebuilt_nets} continue
        if {[$net getSigType] eq "CLOCK" || [$net isSpecial] || ![dict exists $base_routes [$net getName]]} continue
        set length [expr {double([route_length [dict get $base_routes [$net getName]]]) / $units}]
        if {$length < $long_net} continue
        dict incr seen long
        if {![on_metal_layers $net]} continue
        dict incr seen masks
        set next [lindex $names [expr {$i + 1}] 0]
        set kept {}
        set moved {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[$iterm getName] eq $next || [slack_of $iterm] < $moved_slack} { lappend kept $iterm } else { lappend moved $iterm }
        }
        if {![llength $moved] || [llength [$net getBTerms]]} continue
        dict incr seen loads
        set buffer [nearest_spare {buf8 buf2} [$driver_iterm getInst] $buffer_reach]
        if {$buffer eq ""} continue
        dict incr seen spare
        set before [star_length [pin_xy $driver_iterm] [lmap iterm [concat $kept $moved] { pin_xy $iterm }]]
        set after [star_length [pin_xy $driver_iterm] [concat [list [centre $buffer]] [lmap iterm $kept { pin_xy $iterm }]]]
        if {$after > $shrink * $before} continue
        dict incr seen shorter
        set gain [expr {$before - $after}]
        if {$split eq "" || $gain > [lindex $split 0]} { set split [list $gain $path_endpoint $path_slack $net $driver_iterm $buffer $kept $moved $length] }
    }
    if {$split ne ""} break
}
puts "split candidates on [llength $paths] paths: [dict get $seen long] nets of $long_net um or more, [dict get $seen masks] of them on the change's masks, [dict get $seen loads] with loads to move, [dict get $seen spare] with a free spare buffer within $buffer_reach um, [dict get $seen shorter] whose driver then reaches [expr {round(100 * $shrink)}]% or less of its wire"
if {$split eq ""} { error "no net on a clk path within [ns $critical_slack] ns can be split by a spare buffer" }
lassign $split gain endpoint split_slack split_net driver_iterm buffer kept moved length
puts "split: [$split_net getName] ([format %.1f $length] um, driver [$driver_iterm getName]) on the path to $endpoint, slack $split_slack ns"
puts "split: [$buffer getName] takes [llength $moved] of [expr {[llength $kept] + [llength $moved]}] loads: [lmap iterm $moved { $iterm getName }]"
report_checks -path_delay max -scenes slow -to $endpoint -fields {cap fanout} -digits 3

# both edits once both are chosen, since the timer's paths do not survive a netlist edit
take_spare $first
take_spare $inverter
foreach pin {A B} {
    set net [[$gate findITerm $pin] getNet]
    [$first findITerm $pin] connect $net
    record rebuild [$first findITerm $pin] $net
}
set middle [odb::dbNet_create $block [$first getName]_Y]
[$first findITerm Y] connect $middle
[$inverter findITerm A] connect $middle
record rebuild [$first findITerm Y] $middle
record rebuild [$inverter findITerm A] $middle
[$gate findITerm X] disconnect
[$inverter findITerm Y] connect $gate_output
record rebuild [$inverter findITerm Y] $gate_output

take_spare $buffer
[$buffer findITerm A] connect $split_net
record split [$buffer findITerm A] $split_net
set branch [odb::dbNet_create $block [$buffer getName]_X]
[$buffer findITerm X] connect $branch
record split [$buffer findITerm X] $branch
foreach iterm $moved {
    $iterm disconnect
    $iterm connect $branch
    record split $iterm $branch
}

# every net whose pins changed loses its wiring, and those left with two pins or more are routed
# again; none may reach a held mask
set rerouted {}
set route_boxes [dict create]
proc route_box {statements} {
    set xs {}
    set ys {}
    foreach shape [route_shapes $statements] {
        if {[lindex $shape 0] eq "rect"} {
            lappend xs [lindex $shape 2] [lindex $shape 4]
            lappend ys [lindex $shape 3] [lindex $shape 5]
        } else {
            lappend xs [lindex $shape 2]
            lappend ys [lindex $shape 3]
        }
    }
    set margin [expr {2 * $::units}]
    return [list [expr {max(0, [tcl::mathfunc::min {*}$xs] - $margin)}] [expr {max(0, [tcl::mathfunc::min {*}$ys] - $margin)}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

# markers that a router leaves, as {nets {x1 y1 x2 y2}} in microns, from its report
proc route_markers {report} {
    set markers {}
    set nets {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            set nets [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend markers [list $nets [list $x1 $y1 $x2 $y2]]
        } elseif {[regexp {^violation type} $line]} {
            set nets {}
        }
    }
    close $in
    return $markers
}

# a marker left on a changed net is put down to the taken spare on that net nearest to it, whose pins
# the router could not reach past the held wiring; those spares are left out and the change is
# chosen again (exit code 3, eco/metal/attempts.sh)
proc leave_out_spares {report} {
    set markers [route_markers $report]
    if {![llength $markers]} { error "no marker could be read from $report" }
    set names {}
    foreach marker $markers {
        lassign $marker nets box
        lassign $box x1 y1 x2 y2
        set mx [expr {($x1 + $x2) / 2.0}]
        set my [expr {($y1 + $y2) / 2.0}]
        set best ""
        set best_distance 1e9
        foreach spare $::taken {
            set on 0
            foreach iterm [$spare getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getName] in $nets} { set on 1 }
            }
            if {!$on} continue
            lassign [centre $spare] sx sy
            set d [expr {abs($sx - $mx) + abs($sy - $my)}]
            if {$d < $best_distance} { set best [$spare getName]; set best_distance $d }
        }
        if {$best eq ""} { error "a marker at $box on nets $nets touches no spare cell of the change, see $report" }
        puts "marker at $box on nets $nets: [format %.1f $best_distance] um from $best"
        if {$best ni $names} { lappend names $best }
    }
    set list [open $::env(METAL_EXCLUDED) a]
    puts $list [join $names \n]
    close $list
    puts "left out for the next attempt: $names"
    exit 3
}

proc reroute {changed} {
    set nets {}
    foreach net $changed {
        if {![on_metal_layers $net]} { error "[$net getName] has wiring on a held mask" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend nets $net }
    }
    set names [lmap net $nets { $net getName }]
    set list [open $::out/metal_nets.txt w]
    puts $list [join $names \n]
    close $list
    write_def $::out/metal_patched.def
    set ::env(METAL_DEF) $::out/metal_patched.def
    set ::env(METAL_NETS) $::out/metal_nets.txt
    set ::env(METAL_ROUTED) $::out/metal_routed.def
    set ::env(METAL_REPORTS) $::out/reports
    set ::env(METAL_LAYERS) $::route_layers
    set ::env(METAL_THREADS) $::metal_threads
    file delete $::out/reports/metal_route_drc.rpt
    if {[catch {exec openroad -no_init -exit eco/metal/route.tcl >@ stdout 2>@ stderr} message]} {
        if {[file exists $::out/reports/metal_route_drc.rpt] && [regexp -line {^violation type} [read_file $::out/reports/metal_route_drc.rpt]]} {
            leave_out_spares $::out/reports/metal_route_drc.rpt
        }
        error "routing the change failed: $message"
    }
    set routes [def_routes $::out/metal_routed.def $names]
    foreach net $nets {
        set statements [dict get $routes [$net getName]]
        foreach layer [route_layers $statements] {
            if {$layer ni $::metal_layers} { error "[$net getName] was routed on $layer" }
        }
        draw_net $net $statements
        lappend ::rerouted [$net getName]
        dict set ::route_boxes [$net getName] [route_box $statements]
    }
}

reroute [changed_nets $snapshot]

# antenna violations of the change are mended by a free spare diode on the net and a reroute
for {set round 1} {$round <= 3} {incr round} {
    set violating {}
    foreach name [antenna_nets $out/reports/metal_antennas_$round.txt] {
        if {$name in $rerouted} { lappend violating $name }
    }
    if {![llength $violating]} break
    set nets {}
    foreach name $violating {
        set net [$block findNet $name]
        set sink [[lindex [$net getITerms] 0] getInst]
        set diode ""
        set best 1e9
        foreach spare [dict get $spares diode] {
            if {[[$spare findITerm A] getNet] ne "NULL" || [$spare getName] in $excluded} continue
            set d [distance $spare $sink]
            if {$d < $best} { set diode $spare; set best $d }
        }
        if {$diode eq ""} { error "no free spare diode for $name" }
        $diode setDoNotTouch 0
        lappend taken $diode
        [$diode findITerm A] connect $net
        record antenna [$diode findITerm A] $net
        puts "antenna: [$diode getName] on $name, [format %.1f $best] um away"
        lappend nets $net
    }
    reroute $nets
}
if {[llength $violating]} { error "antenna violations left after three rounds: $violating" }
close $changes

# the scratch session saw the other nets as special wiring; here every wire is regular and read as
# drawn, so the router's checker runs once more around each rerouted net
set drc_report [open $out/reports/metal_drc.rpt w]
set drc_markers 0
dict for {name box} $route_boxes {
    drt::check_drc -box $box -output_file $out/reports/metal_drc_net.rpt
    set in [open $out/reports/metal_drc_net.rpt]
    set text [read $in]
    close $in
    incr drc_markers [regexp -all -line {^violation type} $text]
    puts -nonewline $drc_report $text
}
close $drc_report
file delete $out/reports/metal_drc_net.rpt
if {$drc_markers} {
    puts "$drc_markers violations around the rerouted nets, see $out/reports/metal_drc.rpt"
    leave_out_spares $out/reports/metal_drc.rpt
}
puts "drc: no violation within 2 um of the [dict size $route_boxes] rerouted nets"
puts "rerouted: [llength [lsort -unique $rerouted]] nets on [join $metal_layers {, }]: [lsort -unique $rerouted]"

# database, DEF, netlist and stream views before extraction
save_stage 6_final
write_def $out/6_final.def
write_verilog $out/6_final.v
set views [open $out/6_final.views w]
foreach lef [concat [list $tech_lef $cell_lef] [lmap master $macro_masters { macro_view $master lef }]] { puts $views "lef $lef" }
puts $views "gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
foreach master $macro_masters { puts $views "gds [file dirname [file dirname [macro_view $master lef]]]/gds/$master.gds" }
close $views

# timing on the change's own extraction: the split path must gain and no check may fail; a worse
# margin elsewhere, from coupling to the new wires, is printed
extract_routed $out/6_final.spef
foreach corner [dict keys $corners] { read_spef -corner $corner [corner_spef $out/6_final.spef $corner] }
set after_slack [ns [get_property [get_pins $endpoint] slack_max]]
set after_gate [ns [get_property [get_pins [$inverter getName]/Y] slack_max]]
report_checks -path_delay max -scenes slow -to $endpoint -fields {cap fanout} -digits 3
puts "split path to $endpoint: slack $split_slack ns before, $after_slack ns after"
puts "rebuilt $gate_name: slack [ns $gate_slack] ns before, $after_gate ns after at [$inverter getName]/Y"
puts "change at $period ns: [timing_summary]"
lassign $base_summary base_wns base_tns base_hold
if {$after_slack < $split_slack} { error "the split path lost slack" }
if {[sta::worst_slack_cmd max] < min($base_wns, 0.0) || [sta::total_negative_slack_cmd max] < $base_tns || [sta::worst_slack_cmd min] < min($base_hold, 0.0)} {
    error "the change made setup or hold fail"
}
if {[sta::worst_slack_cmd max] < $base_wns || [sta::worst_slack_cmd min] < $base_hold} {
    puts "note: worst slack down from setup [seconds $base_wns] ns and hold [seconds $base_hold] ns to [timing_summary]"
}
