source flow/load.tcl
read_views
read_verilog $out/1_synth.v
link_design $top
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# die and core, on the row and track grid
set site_width 0.48
set row_height 3.78
set core_w [expr {round($core_width / $site_width) * $site_width}]
set core_h [expr {round($core_height / $row_height) * $row_height}]
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
set die_w [expr {$core_x1 + $core_x0}]
set die_h [expr {$core_y1 + $core_y0}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_w $die_h] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cells' pitch, 0.48 across and 0.42 along
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -]

# synthesis buffers go, placement and repair add their own
remove_buffers

# bank or half numbers from the hierarchical name, for example chirp_buffer.g_bank[3].memory.memory
proc indices {name} {
    return [regexp -all -inline {\d+} $name]
}
# macro rows from north to south, the training halves and then chirp buffer channels 3 to 0
set rows [lrepeat 5 {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        set half [lindex [indices $name] 0]
        lset rows 0 [linsert [lindex $rows 0] end [list $half $inst]]
    } elseif {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        set numbers [indices $name]
        if {[llength $numbers] >= 2} {
            lassign $numbers channel parity
        } else {
            set channel [expr {[lindex $numbers 0] / 2}]
            set parity [expr {[lindex $numbers 0] % 2}]
        }
        set row [expr {4 - $channel}]
        lset rows $row [linsert [lindex $rows $row] end [list $parity $inst]]
    }
}

# even bins and training half 0 west of the centre gap, odd bins and half 1 east
# every macro is R0, with its pins facing south
set centre [expr {($core_x0 + $core_x1) / 2.0}]
set top_edge $core_y1
set row_boxes {}
foreach row $rows {
    if {[llength $row] != 2} { error "macro row holds [llength $row] macros, expected 2: $row" }
    set master [[lindex $row 0 1] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {floor(($top_edge - $height) / 0.42) * 0.42}]
    foreach entry [lsort -index 0 -integer $row] {
        lassign $entry side inst
        if {$side == 0} {
            set x [expr {floor(($centre - $macro_centre_gap / 2.0 - $width) / $site_width) * $site_width}]
        } else {
            set x [expr {ceil(($centre + $macro_centre_gap / 2.0) / $site_width) * $site_width}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
    }
    set west [[[lindex $row 0 1] getBBox] xMin]
    set east [[[lindex $row 1 1] getBBox] xMax]
    lappend row_boxes [list [lmap inst [lsort -index 0 -integer $row] { lindex $inst 1 }] $west [expr {round($y * $dbu)}] $east]
    set top_edge [expr {$y - $macro_row_gap}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# the halos as placement blockages too, so that global placement leaves them empty
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# tie cells, each shared by neighbouring loads up to the fanout limit
# macro pins are taken in the order of their position and other pins in the order of their register
# names, so that the bits of one register share a tie
set tie_count 0
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set master [[ord::get_db] findMaster $cell]
    set macro_loads {}
    set other_loads {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set net [[$inst findITerm $port] getNet]
        foreach load [$net getITerms] {
            set owner [$load getInst]
            if {$owner eq $inst} continue
            $load disconnect
            if {[[$owner getMaster] isBlock]} {
                lappend macro_loads [list [$owner getName] [lindex [$load getAvgXY] 1] $load]
            } else {
                lappend other_loads [list [$owner getName] 0 $load]
            }
        }
        # a tie that drives ports (the scan outputs before stitching) keeps them alone
        if {![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    # a tie never serves two macros, which stand hundreds of microns apart
    set groups {}
    set fanouts {}
    set macro_loads [lsort -index 0 [lsort -index 1 -integer $macro_loads]]
    foreach macro [lsort -unique [lmap load $macro_loads { lindex $load 0 }]] {
        lappend groups [lsearch -all -inline -index 0 -exact $macro_loads $macro]
        lappend fanouts $macro_tie_fanout
    }
    lappend groups [lsort -index 0 -dictionary $other_loads]
    lappend fanouts $tie_fanout
    foreach loads $groups fanout $fanouts {
        for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
            set tie [odb::dbInst_create $block $master tie_$tie_count]
            set net [odb::dbNet_create $block tie_net_$tie_count]
            incr tie_count
            [$tie findITerm $port] connect $net
            foreach load [lrange $loads $first [expr {$first + $fanout - 1}]] { [lindex $load 2] connect $net }
        }
    }
}
puts "tie cells: $tie_count"

# pins from the plan, so that they stay where the chip top routes to them whatever the netlist
source flow/pins.tcl
place_planned_pins constraints/pins.tsv

# interface flops of each macro row (address, write data, read capture), found at most one gate away
# from its macros' pins, belong to the channel below that row
# a soft blockage keeps other logic out of the channel, so that the flops find room there and the
# channel's mouths stay routable
proc neighbours {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { return {} }
    set found {}
    foreach other [$net getITerms] {
        if {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]} { lappend found $other }
    }
    return $found
}
proc is_flop {inst} {
    return [expr {[$inst findITerm D] ne "NULL" && [[$inst getMaster] isSequential]}]
}
proc interface_flops {macro} {
    set flops {}
    foreach iterm [$macro getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]]} continue
        set direction [expr {[$iterm isOutputSignal] ? "isOutputSignal" : "isInputSignal"}]
        foreach other [neighbours $iterm] {
            set inst [$other getInst]
            if {[is_flop $inst]} {
                lappend flops $inst
            } elseif {![[$inst getMaster] isBlock]} {
                foreach pin [$inst getITerms] {
                    if {![$pin $direction]} continue
                    foreach far [neighbours $pin] {
                        if {[is_flop [$far getInst]]} { lappend flops [$far getInst] }
                    }
                }
            }
        }
    }
    return [lsort -unique $flops]
}
set owner [dict create]
foreach box $row_boxes {
    foreach macro [lindex $box 0] {
        foreach flop [interface_flops $macro] { dict lappend owner $flop [lindex $box 2] }
    }
}
set halo [expr {round($macro_halo * $dbu)}]
set gap [expr {round($macro_row_gap * $dbu)}]
set row_index 0
foreach box $row_boxes {
    lassign $box macros west bottom east
    set region [odb::dbRegion_create $block channel_$row_index]
    $region setRegionType $channel_region_type
    odb::dbBox_create $region $west [expr {$bottom - $gap + $halo}] $east [expr {$bottom - $halo}]
    set blockage [odb::dbBlockage_create $block $west [expr {$bottom - $gap + $halo}] $east [expr {$bottom - $halo}]]
    $blockage setSoft
    set count 0
    dict for {flop rows} $owner {
        if {[lsort -unique $rows] eq $bottom} {
            $region addInst $flop
            incr count
        }
    }
    puts "channel_$row_index: $count interface flops"
    incr row_index
}

# enable registers of the root gates in the row of the gates beside the clk pin, two on each side of
# the span where the clock tree script holds the four gates at a 12 um pitch
# a root gate is a clock gate on the clk net that clocks a macro or another gate, and its register is
# the flop that drives nothing but the one cell in front of its GATE pin
proc is_clock_gate {inst} { return [expr {[$inst findITerm GCLK] ne "NULL"}] }
proc loads_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    return [lmap other [$net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
}
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { return "NULL" }
    return [[$net getFirstOutput] getInst]
}
proc output_loads {inst} {
    set found {}
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { lappend found {*}[loads_of $iterm] } }
    return $found
}
set open_flops {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set gate [$iterm getInst]
    if {![is_clock_gate $gate] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set clocked [lmap load [loads_of [$gate findITerm GCLK]] { $load getInst }]
    if {![llength [lmap inst $clocked { expr {[[$inst getMaster] isBlock] || [is_clock_gate $inst] ? $inst : [continue]} }]]} continue
    set front [driver_of [$gate findITerm GATE]]
    if {$front eq "NULL"} { error "root gate [$gate getName] has no enable driver" }
    set flops [expr {[is_flop $front] ? [list $front] : {}}]
    if {![llength $flops]} {
        foreach pin [$front getITerms] {
            if {![$pin isInputSignal]} continue
            set source [driver_of $pin]
            if {$source eq "NULL" || ![is_flop $source]} continue
            if {[lsort -unique [lmap load [output_loads $source] { $load getInst }]] eq [list $front]} { lappend flops $source }
        }
    }
    if {[llength $flops] != 1} { error "root gate [$gate getName]: [llength $flops] enable registers, expected 1" }
    lappend open_flops [lindex $flops 0]
}
if {[llength $open_flops] != 4} { error "[llength $open_flops] root gate enable registers, expected 4" }
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set gate_row_y [expr {round(($core_y0 + $row_height) * $dbu)}]
set offsets {-64.0 -44.0 24.0 44.0}
foreach flop [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $open_flops] offset $offsets {
    set x [expr {round(round(($clock_x + $offset - $core_x0) / $site_width) * $site_width * $dbu + $core_x0 * $dbu)}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $gate_row_y} { $flop setOrient [$row getOrient] }
    }
    $flop setLocation $x $gate_row_y
    $flop setPlacementStatus FIRM
    puts "root gate enable register [$flop getName] at [format %.2f [expr {$x / double($dbu)}]] um"
}

save_stage 2_1_floorplan
report_stage 2_1_floorplan
