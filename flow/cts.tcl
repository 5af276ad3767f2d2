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
    if {$net eq "NULL"} { return {} }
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

# registers on port paths: D from a clk input or Q towards a clk output, through logic only
proc port_registers {} {
    set inputs {}
    set outputs {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(in_.*|out_ready|scan_in\[[0-6]\])$} $name]} { lappend inputs [$bterm getNet] }
        if {[regexp {^(out_.*|in_ready|scan_out\[[0-6]\])$} $name] && $name ne "out_ready"} { lappend outputs [$bterm getNet] }
    }
    set found [dict create]

    set seen [dict create]
    set queue $inputs
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_clock_gate $inst]} continue
            if {[$master isSequential]} {
                if {[[$iterm getMTerm] getName] in {D SCD}} { dict set found $inst 1 }
                continue
            }
            foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend queue [$output getNet] } }
        }
    }

    set seen [dict create]
    set queue $outputs
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            dict set found $inst 1
            continue
        }
        foreach input [$inst getITerms] { if {[$input isInputSignal]} { lappend queue [$input getNet] } }
    }
    return [dict keys $found]
}
set port_insts [port_registers]
puts "port registers: [llength $port_insts]"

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
set ungated_net [add_buffer clock_ungated $tree_root_buffer [expr {$pin_x - [um 20.0]}] [$core yMin] $root_net]

# ungated port registers, and leaf gates that clock any, go on two branches behind a delay chain,
# because the gated port registers sit a root gate and a trunk further down, and the specification
# holds every port register to 0.5 ns of their mean arrival
set port_register_loads {}
set port_gate_loads {}
foreach iterm $ungated_loads {
    set inst [$iterm getInst]
    if {[lsearch -exact $port_insts $inst] >= 0} {
        lappend port_register_loads $iterm
    } elseif {[is_clock_gate $inst] && [llength [lmap load [loads [[$inst findITerm GCLK] getNet]] { expr {[lsearch -exact $port_insts [$load getInst]] >= 0 ? $load : [continue]} }]]} {
        lappend port_gate_loads $iterm
    } else {
        $iterm connect $ungated_net
    }
}
# the chain is longer than any branch needs and is cut after the deepest tap once the tree is built
set port_delay_levels 28
set port_delays {}
set input $root_net
for {set level 0} {$level < $port_delay_levels} {incr level} {
    set input [add_buffer port_delay_$level $port_delay_buffer [expr {$pin_x + [um [expr {24.0 + 6.0 * $level}]]}] [$core yMin] $input]
    lappend port_delays $input
}
set port_branches {}
foreach {name iterms} [list port_clock_registers $port_register_loads port_clock_gates $port_gate_loads] {
    if {![llength $iterms]} continue
    set x [expr {$pin_x - [um [expr {$name eq "port_clock_registers" ? 40.0 : 60.0}]]}]
    set branch [add_buffer $name $port_branch_buffer $x [$core yMin] $input]
    foreach iterm $iterms { $iterm connect $branch }
    lappend port_branches $name
}
puts "port branches: [llength $port_register_loads] registers, [llength $port_gate_loads] leaf gates"
set gate_pitch [um 12.0]
set x [expr {$pin_x - ([llength $root_gates] - 1) * $gate_pitch / 2}]
foreach gate $root_gates {
    [$gate findITerm CLK] connect $root_net
    hold_at $gate $x [expr {[$core yMin] + $row_height}]
    set x [expr {$x + $gate_pitch}]
}
puts "root gates: [lmap gate $root_gates { $gate getName }]"

# a buffer right after each root gate that clocks no macro, because the gate alone cannot drive
# the wire to the root of its tree
set scripted_nets [list $clock_net $root_net {*}$port_delays]
foreach gate $root_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {[llength [macro_clock_pins $gated_net]]} continue
    set sinks [loads $gated_net]
    foreach iterm $sinks { $iterm disconnect }
    lappend scripted_nets $gated_net
    lassign [$gate getLocation] x y
    set output [add_buffer [$gate getName]_drive $gate_drive_buffer [expr {$x + [[$gate getMaster] getWidth] / 2}] [expr {$y + 2 * $row_height}] $gated_net]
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
# sorted by name, since the tree builder's order follows this list and handles follow memory addresses
set cts_nets [lsort -unique [lmap net $cts_nets { $net getName }]]
puts "trunk levels: [llength $heights], taps: [llength $tap_nets], nets for the tree builder: [llength $cts_nets]"

# the kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8 sinks
clock_tree_synthesis -clk_nets $cts_nets \
    -root_buf $tree_root_buffer -tree_buf $tree_buffer -sink_clustering_buffer $leaf_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance -apply_ndr none -repair_clock_nets

# a tree net with more loads than the fanout limit gets one more level, at most 8 loads a buffer,
# because the tree builder places no buffer on levels shorter than buffer_distance and then
# drives every leaf from its root
set split 0
foreach net [clock_nets $clock_net] {
    set sinks [loads $net]
    if {[llength $sinks] <= 8} continue
    set sinks [lsort -command {apply {{a b} { expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]} }}} $sinks]
    set groups [expr {([llength $sinks] + 7) / 8}]
    set size [expr {([llength $sinks] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set x [expr {round([tcl::mathop::+ {*}[lmap iterm $members { lindex [$iterm getAvgXY] 1 }]] / double([llength $members]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap iterm $members { lindex [$iterm getAvgXY] 2 }]] / double([llength $members]))}]
        foreach iterm $members { $iterm disconnect }
        set output [add_buffer [$net getName]_split_$group $split_buffer $x $y $net]
        [$block findInst [$net getName]_split_$group] setPlacementStatus PLACED
        foreach iterm $members { $iterm connect $output }
    }
    incr split
}
puts "tree nets split to the fanout limit: $split"

# a register or clock gate left far from its tree buffer gets a buffer half way, to keep its clock slew down
set relayed 0
foreach net [clock_nets $clock_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] ok driver_x driver_y
    foreach iterm [loads $net] {
        if {![[[$iterm getInst] getMaster] isSequential]} continue
        lassign [$iterm getAvgXY] ok x y
        if {abs($x - $driver_x) + abs($y - $driver_y) < [um 600.0]} continue
        $iterm disconnect
        set name [[$iterm getInst] getName]_relay
        set output [add_buffer $name $relay_buffer [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}] $net]
        [$block findInst $name] setPlacementStatus PLACED
        $iterm connect $output
        incr relayed
    }
}
puts "far clock sinks relayed: $relayed"

# the trunk, taps, macro branches, the port delay chain and the input buffer keep their cells
proc clock_buffer {inst} {
    set output [$inst findITerm X]
    if {[lsearch -exact $::clock_buffers [[$inst getMaster] getName]] < 0 || $output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
    return [expr {[[$output getNet] getSigType] eq "CLOCK"}]
}
proc sized_clock_buffer {inst} {
    if {![clock_buffer $inst]} { return 0 }
    return [expr {![regexp {^(trunk_|tap_|macro_clock_|port_delay_|clock_input$)} [$inst getName]]}]
}
proc driver_inst {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# tree levels that only pass the clock on: a tree builder's buffer that drives buffers alone hands
# its loads to the buffer above it where that stays within the fanout limit and merge_span
set merged 0
set changed 1
while {$changed} {
    set changed 0
    foreach name [lsort [lmap inst [$block getInsts] { expr {[string match clkbuf_* [$inst getName]] ? [$inst getName] : [continue]} }]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![clock_buffer $inst]} continue
        set output [[$inst findITerm X] getNet]
        set input [[$inst findITerm A] getNet]
        set parent [driver_inst $input]
        if {$parent eq "NULL" || ![clock_buffer $parent] || [regexp {^(trunk_|macro_clock_|port_delay_)} [$parent getName]]} continue
        set children [loads $output]
        if {[llength [lmap iterm $children { expr {[clock_buffer [$iterm getInst]] ? [continue] : $iterm} }]]} continue
        set siblings [loads $input]
        if {[llength $siblings] - 1 + [llength $children] > $cluster_size} continue
        set xs {}
        set ys {}
        foreach iterm [concat $children $siblings [$parent findITerm X]] {
            if {[$iterm getInst] eq $inst} continue
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$span > $merge_span} continue
        foreach iterm $children {
            $iterm disconnect
            $iterm connect $input
        }
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr merged
        set changed 1
    }
}
puts "repeating tree levels merged into their parents: $merged"
detailed_placement

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc arrival {pin} { return [get_property [get_pins $pin] arrival_max_rise] }
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# each clock buffer takes the smallest cell whose edge at its own output and at every load stays
# within clock_slew_target at the slow corner, from leaf_buffer at a leaf and tree_buffer above it,
# because sg13g2_buf_4 on the inner levels made the latest clock arrival 0.65 ns later at this
# stage; relays to far sinks keep relay_buffer at least. A replaced cell drops the placement estimate
# of its nets, so every round measures all buffers on a fresh estimate and then steps the slow ones up.
proc worst_slew {net} {
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] { set slew [expr {max($slew, [get_property $pin slew_max])}] }
    return $slew
}
set sized {}
foreach net [concat [clock_nets $clock_net] [clock_nets $config_clock_net]] {
    set driver [driver_inst $net]
    if {$driver ne "NULL" && [sized_clock_buffer $driver]} { lappend sized $driver }
}
set held {}
foreach inst $sized {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend held $inst
    }
    set net [[$inst findITerm X] getNet]
    set leaf [llength [lmap iterm [loads $net] { expr {[clock_buffer [$iterm getInst]] ? [continue] : $iterm} }]]
    replace_cell [$inst getName] [expr {[string match *_relay [$inst getName]] ? $relay_buffer : $leaf ? $leaf_buffer : $tree_buffer}]
}
for {set round 1} {$round <= [llength $clock_buffers] + 1} {incr round} {
    estimate_parasitics -placement
    set slow [lmap inst $sized { expr {[worst_slew [[$inst findITerm X] getNet]] > $clock_slew_target ? $inst : [continue]} }]
    set stepped 0
    foreach inst $slow {
        set index [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
        if {$index + 1 >= [llength $clock_buffers]} continue
        replace_cell [$inst getName] [lindex $clock_buffers [expr {$index + 1}]]
        incr stepped
    }
    puts "clock buffer sizing round $round: [llength $slow] over [format %.2f $clock_slew_target] ns, $stepped stepped up"
    if {!$stepped} break
}
set sizes [dict create]
foreach inst $sized { dict incr sizes [[$inst getMaster] getName] }
puts "clock buffers sized to their loads: [lsort -stride 2 $sizes]"
detailed_placement
foreach inst $held { $inst setPlacementStatus FIRM }
estimate_parasitics -placement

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

# each port branch tapped on the delay chain where its port registers best meet the mean of the
# gated ones at the slow corner, and the chain cut after the deepest tap
proc behind {net} {
    set pins {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[lsearch -exact $::port_insts $inst] >= 0} {
            lappend pins [pin_name $iterm]
            continue
        }
        if {[is_clock_gate $inst]} {
            set next [$inst findITerm GCLK]
        } elseif {![[$inst getMaster] isSequential] && [$inst findITerm X] ne "NULL"} {
            set next [$inst findITerm X]
        } else {
            continue
        }
        if {[$next getNet] ne "NULL"} { lappend pins {*}[behind [$next getNet]] }
    }
    return $pins
}
set branch_pins [dict create]
foreach name $port_branches { dict set branch_pins $name [behind [[[$block findInst $name] findITerm X] getNet]] }
set gated_pins {}
foreach inst $port_insts {
    set pin [$inst getName]/CLK
    if {[lsearch -exact [concat {*}[dict values $branch_pins]] $pin] < 0} { lappend gated_pins $pin }
}
proc mean_arrival {pins} { return [expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin }]] / [llength $pins]}] }
set target [mean_arrival $gated_pins]
set deepest -1
set tap_lines {}
foreach name $port_branches {
    set branch [$block findInst $name]
    set pins [dict get $branch_pins $name]
    set branch_delay [expr {[mean_arrival $pins] - [arrival $name/A]}]
    set best -1
    set best_error [expr {abs($target - [arrival clock_input/X] - $branch_delay)}]
    for {set level 0} {$level < $port_delay_levels} {incr level} {
        set error [expr {abs($target - [arrival port_delay_$level/X] - $branch_delay)}]
        if {$error < $best_error} {
            set best $level
            set best_error $error
        }
    }
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect [expr {$best < 0 ? $root_net : [lindex $port_delays $best]}]
    set deepest [expr {max($deepest, $best)}]
    lappend tap_lines [list $name $best $pins]
}
for {set level [expr {$port_delay_levels - 1}]} {$level > $deepest} {incr level -1} {
    set inst [$block findInst port_delay_$level]
    set net [[$inst findITerm X] getNet]
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
detailed_placement
estimate_parasitics -placement
foreach line $tap_lines {
    lassign $line name level pins
    puts [format "%s: delay level %d, %d port registers at %.3f ns mean, gated port registers at %.3f ns mean" \
        $name $level [llength $pins] [mean_arrival $pins] [mean_arrival $gated_pins]]
}

# timing repair on the built tree, slow and fast corners together
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
hold_channels
check_placement -verbose
estimate_parasitics -placement

save_stage 4_cts
report_stage 4_cts
source flow/clock_report.tcl
report_clock_tree 4_cts
