source flow/load.tcl
load_stage 3_3_detail_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use

proc um {value} { return [expr {round($value * $::dbu)}] }

proc is_clock_gate {inst} { return [expr {[$inst findITerm GCLK] ne "NULL"}] }

proc loads {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# every clock net from the ports down through clock gates and buffers
proc clock_nets {net} {
    set nets [list $net]
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend nets {*}[clock_nets [[$inst findITerm GCLK] getNet]]
        } elseif {[$inst findITerm X] ne "NULL" && ![[$inst getMaster] isSequential]} {
            lappend nets {*}[clock_nets [[$inst findITerm X] getNet]]
        }
    }
    return $nets
}

proc macro_clock_pins {net} {
    return [lmap iterm [loads $net] { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]
}

set clock_net [[$block findBTerm clk] getNet]
set config_clock_net [[$block findBTerm cfg_clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]

# the scripted cells stand on legal sites and are held there, because the tree builder
# otherwise moves a clock net's driver towards its sinks
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc hold_at {inst x y} {
    set core [$::block getCoreArea]
    set x [expr {$x - [[$inst getMaster] getWidth] / 2 - [$core xMin]}]
    set x [expr {[$core xMin] + round($x / double($::site_width)) * $::site_width}]
    set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($::row_height)) * $::row_height}]
    $inst setPlacementStatus PLACED
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $y} { $inst setOrient [$row getOrient] }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

proc add_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    hold_at $inst $x $y
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# input buffer and root gates next to the clk pin, with the ungated registers on a branch of their own
# a root gate is one on the ungated clock whose output feeds more gates or a macro
set root_gates {}
set ungated_loads {}
foreach iterm [loads $clock_net] {
    set inst [$iterm getInst]
    set gated [expr {[is_clock_gate $inst] ? [[$inst findITerm GCLK] getNet] : "NULL"}]
    if {$gated ne "NULL" && ([llength [macro_clock_pins $gated]] || [llength [lmap load [loads $gated] { expr {[is_clock_gate [$load getInst]] ? $load : [continue]} }]])} {
        lappend root_gates $inst
    } else {
        lappend ungated_loads $iterm
    }
}
foreach iterm [loads $clock_net] { $iterm disconnect }
set root_net [add_buffer clock_input $clock_root_buffer $pin_x [$core yMin] $clock_net]
set ungated_net [add_buffer clock_ungated $clock_root_buffer [expr {$pin_x - [um 20.0]}] [$core yMin] $root_net]
foreach iterm $ungated_loads { $iterm connect $ungated_net }
set gate_pitch [um 12.0]
set x [expr {$pin_x - ([llength $root_gates] - 1) * $gate_pitch / 2}]
foreach gate $root_gates {
    [$gate findITerm CLK] connect $root_net
    hold_at $gate $x [expr {[$core yMin] + $row_height}]
    set x [expr {$x + $gate_pitch}]
}
puts "root gates: [lmap gate $root_gates { $gate getName }]"

# a strong buffer right after each root gate that clocks no macro, because the gate alone cannot
# drive the wire to the root of its tree
set scripted_nets [list $clock_net $root_net]
foreach gate $root_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {[llength [macro_clock_pins $gated_net]]} continue
    set sinks [loads $gated_net]
    foreach iterm $sinks { $iterm disconnect }
    lappend scripted_nets $gated_net
    lassign [$gate getLocation] x y
    set output [add_buffer [$gate getName]_drive $clock_root_buffer [expr {$x + [[$gate getMaster] getWidth] / 2}] [expr {$y + 2 * $row_height}] $gated_net]
    foreach iterm $sinks { $iterm connect $output }
}

# macro rows, each with its channel below it, from south to north
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict lappend rows [[$inst getBBox] yMin] $inst }
}
set row_bottoms [lsort -integer [dict keys $rows]]
set west_edge [tcl::mathfunc::max {*}[lmap inst [concat {*}[dict values $rows]] { expr {[[$inst getBBox] xMax] < $pin_x ? [[$inst getBBox] xMax] : [continue]} }]]
set east_edge [tcl::mathfunc::min {*}[lmap inst [concat {*}[dict values $rows]] { expr {[[$inst getBBox] xMin] > $pin_x ? [[$inst getBBox] xMin] : [continue]} }]]
set trunk_x [expr {($west_edge + $east_edge) / 2}]

# trunk heights: one in each channel and more between, at most trunk_spacing apart
set heights [list [expr {[$core yMin] + 2 * $row_height}]]
set channel_level [dict create]
foreach bottom $row_bottoms {
    set target [expr {$bottom - [um [expr {$macro_row_gap / 2.0}]]}]
    set previous [lindex $heights end]
    set steps [expr {int(ceil(($target - $previous) / double([um $trunk_spacing])))}]
    for {set step 1} {$step <= $steps} {incr step} {
        lappend heights [expr {$previous + ($target - $previous) * $step / $steps}]
    }
    dict set channel_level $bottom [expr {[llength $heights] - 1}]
}

# scripted trunk up the centre gap for each root gate that clocks macros
# every other sink of that gate moves to a tap at the trunk height nearest to it
# the macro clock pins go on a branch of their own, which is tied to the trunk once the tree is built
set tap_nets {}
set branches {}
set trunk_index 0
foreach gate $root_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set macro_pins [macro_clock_pins $gated_net]
    if {![llength $macro_pins]} continue
    lappend scripted_nets $gated_net
    set sinks [loads $gated_net]
    foreach iterm $sinks { $iterm disconnect }

    set nodes {}
    set input $gated_net
    set level 0
    foreach y $heights {
        set name trunk_${trunk_index}_$level
        set input [add_buffer $name $trunk_buffer $trunk_x $y $input]
        lappend scripted_nets $input
        lappend nodes [list $y $input $name]
        incr level
    }

    set taps [dict create]
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set y [lindex [$iterm getAvgXY] 2]
        set best 1
        for {set node 1} {$node < [llength $nodes]} {incr node} {
            if {abs([lindex $nodes $node 0] - $y) < abs([lindex $nodes $best 0] - $y)} { set best $node }
        }
        dict lappend taps $best $iterm
    }
    dict for {node iterms} $taps {
        lassign [lindex $nodes $node] y net
        set tap [add_buffer tap_${trunk_index}_$node $tap_buffer [expr {$trunk_x + [um 14.0]}] $y $net]
        foreach iterm $iterms { $iterm connect $tap }
        lappend tap_nets $tap
    }

    foreach bottom $row_bottoms {
        set pins [lmap iterm $macro_pins { expr {[[[$iterm getInst] getBBox] yMin] == $bottom ? $iterm : [continue]} }]
        if {![llength $pins]} continue
        set node [dict get $channel_level $bottom]
        lassign [lindex $nodes $node] y net
        set name macro_clock_${trunk_index}_[llength $branches]
        set branch [add_buffer $name $branch_buffer [expr {$trunk_x - [um 14.0]}] $y $net]
        foreach iterm $pins { $iterm connect $branch }
        lappend scripted_nets $branch
        lappend branches [list $bottom $node $nodes [$block findInst $name]]
    }
    incr trunk_index
}

# local trees below the taps, the other root gates, the ungated clock and cfg_clk
set cts_nets $tap_nets
foreach net [concat [clock_nets $clock_net] [clock_nets $config_clock_net]] {
    if {[lsearch -exact $scripted_nets $net] >= 0} continue
    if {[llength [loads $net]] == 0} continue
    lappend cts_nets $net
}
set cts_nets [lsort -unique $cts_nets]
puts "trunk levels: [llength $heights], taps: [llength $tap_nets], nets for the tree builder: [llength $cts_nets]"

# the kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8 sinks
clock_tree_synthesis -clk_nets [lmap net $cts_nets { $net getName }] \
    -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance -apply_ndr none -repair_clock_nets
detailed_placement

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc arrival {pin} { return [get_property [get_pins $pin] arrival_max_rise] }
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# macro clock pins tapped lower on the trunk, so that they lead their row's capture flops by
# macro_clock_lead at the slow corner, which gives the read path its margin and meets the macro input hold
set lead_lines {}
foreach branch $branches {
    lassign $branch bottom node nodes buffer
    set pins [lmap iterm [loads [[$buffer findITerm X] getNet]] { pin_name $iterm }]
    set macros [lmap iterm [loads [[$buffer findITerm X] getNet]] { $iterm getInst }]
    set west [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
    set east [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] eq "NULL" || [is_clock_gate $inst]} continue
        lassign [$inst getLocation] x y
        if {$y < $bottom - [um $macro_row_gap] || $y > $bottom || $x < $west || $x > $east} continue
        lappend flops [$inst getName]/CLK
    }
    set flop_mean [expr {[tcl::mathop::+ {*}[lmap pin $flops { arrival $pin }]] / [llength $flops]}]
    set branch_delay [expr {[tcl::mathfunc::max {*}[lmap pin $pins { arrival $pin }]] - [arrival [$buffer getName]/A]}]
    set best $node
    set best_error Inf
    for {set level 0} {$level <= $node} {incr level} {
        set error [expr {abs($flop_mean - [arrival [lindex $nodes $level 2]/X] - $branch_delay - $macro_clock_lead)}]
        if {$error < $best_error} {
            set best $level
            set best_error $error
        }
    }
    lappend lead_lines [list $bottom $best $pins $flops $buffer [lindex $nodes $best]]
}
# the branch buffer stays in its own channel, so that its output wire to the macros stays short
foreach line $lead_lines {
    lassign $line bottom level pins flops buffer node
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $node 1]
}
detailed_placement
estimate_parasitics -placement
foreach line $lead_lines {
    lassign $line bottom level pins flops
    set flop_mean [expr {[tcl::mathop::+ {*}[lmap pin $flops { arrival $pin }]] / [llength $flops]}]
    set latest [tcl::mathfunc::max {*}[lmap pin $pins { arrival $pin }]]
    puts [format "macro row at %.0f um: trunk level %d, macro clock %.3f ns, %d flops at %.3f ns mean, lead %.3f ns" \
        [expr {$bottom / double($dbu)}] $level $latest [llength $flops] $flop_mean [expr {$flop_mean - $latest}]]
}

# timing repair on the built tree, slow and fast corners together
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_cts
report_stage 4_cts
source flow/clock_report.tcl
report_clock_tree 4_cts
