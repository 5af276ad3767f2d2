source flow/config.tcl
set odb [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]/$::env(ODB)
set utilization_limit 53.0
set signal_layer_range {Metal1 Metal2 Metal3 Metal4 Metal5}
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef [macro_view $master lef] }
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set insts [$block getInsts]
set macros [lmap inst $insts { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# utilization of cells and macros over the core
set area 0.0
foreach inst $insts {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%% of a %.1f x %.1f um core" $utilization [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
if {$utilization > $utilization_limit} { fail [format "utilization %.1f%% is over %.1f%%" $utilization $utilization_limit] }

# macro rows, the training halves on the north edge and then chirp buffer channels 3 to 0, even banks west
# bank or half numbers from the hierarchical name, for example chirp_buffer.g_bank[3].memory.memory
proc indices {name} {
    return [regexp -all -inline {\d+} $name]
}
if {[llength $macros] != 10} { fail "[llength $macros] macros, expected 10" }
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set rows [dict create]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getOrient] ne "R0"} { fail "$name is [$macro getOrient], not R0" }
    if {[[$macro getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        set row 0
        set side [lindex [indices $name] 0]
    } else {
        set numbers [indices $name]
        if {[llength $numbers] >= 2} {
            lassign $numbers channel side
        } else {
            set channel [expr {[lindex $numbers 0] / 2}]
            set side [expr {[lindex $numbers 0] % 2}]
        }
        set row [expr {4 - $channel}]
    }
    if {($side == 0) != ([$box xMax] <= $centre)} { fail "$name is on the wrong side of the centre gap" }
    dict lappend rows $row $macro
}
set previous ""
for {set row 0} {$row < 5} {incr row} {
    if {![dict exists $rows $row] || [llength [dict get $rows $row]] != 2} { fail "macro row $row does not hold two macros"; continue }
    lassign [dict get $rows $row] first second
    set west [expr {[[$first getBBox] xMax] < [[$second getBBox] xMax] ? $first : $second}]
    set east [expr {$west eq $first ? $second : $first}]
    if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} { fail "macro row $row is not level" }
    set gap [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    if {$gap < $macro_centre_gap} { fail "macro row $row has a centre gap of $gap um" }
    if {$row == 0 && [$core yMax] - [[$west getBBox] yMax] > 3.78 * $dbu} { fail "the training row is not on the north edge" }
    if {$previous ne ""} {
        set spacing [expr {([$previous yMin] - [[$west getBBox] yMax]) / $dbu}]
        if {$spacing < $macro_row_gap} { fail "macro rows [expr {$row - 1}] and $row are $spacing um apart" }
    }
    set previous [$west getBBox]
}

# no standard cell within a macro's halo, checked once every cell is on a site, since global
# placement lets cells overhang the halos' blockages
set legal 1
foreach inst $insts {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {($x - [$core xMin]) % 480 || ($y - [$core yMin]) % 3780} { set legal 0; break }
}
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [expr {$legal ? $insts : {}}] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            if {[incr intruders] <= 5} { fail "[$inst getName] lies within the halo of [$macro getName]" }
        }
    }
}
if {$intruders > 5} { fail "$intruders cells within macro halos in all" }
if {!$legal} { puts "keep-outs not checked before legalization" }

# interface flops inside the channel below their macro row, by their whole outline, once placed
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set outside {}
    foreach inst [$region getRegionInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
            lappend outside [$inst getName]
        }
    }
    puts "[$region getName]: [llength [$region getRegionInsts]] interface flops, [llength $outside] outside"
    if {[llength $outside]} { fail "[llength $outside] interface flops of [$region getName] lie outside its channel: [lrange $outside 0 4]" }
}
if {[llength [$block getRegions]] != 5} { fail "[llength [$block getRegions]] channel regions, expected 5" }

# pin sides, samples west and east and everything else south with clk in the middle
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[string match in_* $name]} {
        set side west
        set on [expr {[$box xMin] == [$die xMin]}]
    } elseif {[string match out_* $name]} {
        set side east
        set on [expr {[$box xMax] == [$die xMax]}]
    } else {
        set side south
        set on [expr {[$box yMin] == [$die yMin]}]
    }
    if {!$on} { fail "pin $name is not on the $side edge" }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $signal_layer_range} { fail "pin $name is on $layer" }
        }
    }
}
set clock_box [[$block findBTerm clk] getBBox]
set offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
if {$offset > 5.0} { fail "clk is $offset um from the middle of the south edge" }

# signals within Metal1 to Metal5, and no supply shape on TopMetal2
foreach layer $signal_layers {
    if {$layer ni $signal_layer_range} { fail "flow setting signal_layers names $layer" }
}
foreach layer [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
    set name [[[ord::get_db_tech] findRoutingLayer $layer] getName]
    if {$name ni $signal_layer_range} { fail "the database routes signals on $name" }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} { fail "[$net getName] has a shape on TopMetal2"; break }
        }
    }
}

# every flop a scan flop, and once stitched, eight chains each within one clock and none ending on a
# synchronizer's first stage
proc clock_source {net} {
    global source_of
    if {[info exists source_of($net)]} { return $source_of($net) }
    set source ""
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set input [$inst findITerm CLK]
            if {$input eq "NULL"} { set input [$inst findITerm A] }
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { set source [clock_source [$input getNet]] }
        }
    }
    set source_of($net) $source
    return $source
}
# the net behind the buffers, inverters and hold delay cells that placement and repair added, and its driver
proc root {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf_|inv_|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            return [root [[[$iterm getInst] findITerm A] getNet]]
        }
    }
    return $net
}
proc driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [[root $net] getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
set scan_flops {}
foreach inst $insts {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *gcp* [$master getName]]} continue
    if {[$inst findITerm SCD] eq "NULL"} { fail "[$inst getName] is no scan flop"; continue }
    lappend scan_flops $inst
}
set stitched [llength [lmap flop $scan_flops { expr {[[$flop findITerm SCD] getNet] ne "NULL" ? 1 : [continue]} }]]
if {$stitched == 0} {
    puts "scan chains not stitched yet"
} else {
    set on_chain [dict create]
    for {set chain 0} {$chain < 8} {incr chain} {
        set clock [expr {$chain < 7 ? "clk" : "cfg_clk"}]
        set port [$block findBTerm "scan_out\[$chain\]"]
        set net [$port getNet]
        set length 0
        set last ""
        while {[set flop [driver $net]] ne "" && [$flop findITerm SCD] ne "NULL"} {
            if {$last eq ""} { set last $flop }
            if {[dict exists $on_chain $flop]} { fail "chain $chain loops at [$flop getName]"; break }
            dict set on_chain $flop $chain
            incr length
            if {[clock_source [[$flop findITerm CLK] getNet]] ne $clock} { fail "chain $chain holds [$flop getName], not on $clock" }
            set net [[$flop findITerm SCD] getNet]
        }
        set start "scan_in\[$chain\]"
        if {$net ne "NULL"} { set net [root $net] }
        if {$net eq "NULL" || ![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne $start} {
            fail "chain $chain does not start at scan_in\[$chain\]"
        }
        if {$last ne ""} {
            set source [driver [[$last findITerm D] getNet]]
            if {$source ne "" && ([string match sg13g2_tie* [[$source getMaster] getName]] ||
                ([$source findITerm CLK] ne "NULL" && [clock_source [[$source findITerm CLK] getNet]] ne $clock))} {
                fail "chain $chain ends on the synchronizer stage [$last getName]"
            }
        }
        puts "chain $chain: $length flops on $clock"
    }
    if {[dict size $on_chain] != [llength $scan_flops]} { fail "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops are on no chain" }
}

if {[llength $failures]} {
    puts "[llength $failures] failures in $odb"
    exit 1
}
puts "$odb meets the floorplan and scan targets"
