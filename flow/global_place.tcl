source flow/load.tcl
source flow/spares.tcl
load_stage 2_3_pdn.odb
set block [ord::get_db_block]
set_dont_use $dont_use

# a first pass without ports for the scan order, then the real pass
# the first pass skips the ports as release 1.1's did, so that both passes start where release 1.1's
# started and the cells land where they did there; with the ports in the first pass, timing-driven
# placement left 444 endpoints at up to -2.2 ns after resizing, against release 1.1's 3
global_placement -skip_io -density $place_density

# scan chains by location within each clock, 0 to 6 on clk and 7 on cfg_clk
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
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { return [$other getInst] } }
    return ""
}
set domains [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] $inst
}
if {[lsort [dict keys $domains]] ne {cfg_clk clk}} { error "scan flops on clocks [dict keys $domains], expected clk and cfg_clk" }
set domain_of [dict create]
dict for {clock flops} $domains { foreach flop $flops { dict set domain_of $flop $clock } }

# a synchronizer's first stage takes its D from a tie or from another clock's register
# a chain ends on a flop that is no such stage and drives little, since its output also drives scan_out
proc first_stage {flop} {
    set driver [driver_of [$flop findITerm D]]
    if {$driver eq ""} { return 0 }
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { return 1 }
    return [expr {[dict exists $::domain_of $driver] && [dict get $::domain_of $driver] ne [dict get $::domain_of $flop]}]
}

proc fanout {flop} {
    set net [[$flop findITerm Q] getNet]
    return [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
}

proc stitch {flops chain} {
    set block [ord::get_db_block]
    set index [expr {[llength $flops] - 1}]
    while {$index > 0 && ([first_stage [lindex $flops $index]] || [fanout [lindex $flops $index]] > 8)} {
        incr index -1
    }
    set flops [linsert [lreplace $flops $index $index] end [lindex $flops $index]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "[$flop getName]_scan"] }
        set previous [$q getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
    $port connect $previous
    puts "chain $chain: [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# clk flops in seven strips from west to east, each running up and down in bands
set band [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
set flops [lsort -integer -index 1 [lmap flop [dict get $domains clk] { list $flop [lindex [$flop getLocation] 0] }]]
set per_chain [expr {int(ceil([llength $flops] / 7.0))}]
for {set chain 0} {$chain < 7} {incr chain} {
    set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set ordered {}
    foreach entry $strip {
        lassign $entry flop x
        set y [lindex [$flop getLocation] 1]
        set row [expr {$y / $band}]
        lappend ordered [list $flop $row [expr {$row % 2 ? -$x : $x}]]
    }
    stitch [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] { lindex $entry 0 }] $chain
}
stitch [lmap entry [lsort -integer -index 1 [lmap flop [dict get $domains cfg_clk] { list $flop [lindex [$flop getLocation] 0] }]] { lindex $entry 0 }] 7

if {$timing_driven} {
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density
}

# interface flops to the middle of their channel, under the macro pins that they serve, for detailed
# placement to legalize them there
# the global placer holds no region here, because it counts the macros into each region's blockage
# and diverges (GPL-0304)
proc macro_pin_x {inst} {
    set xs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} { lappend xs [lindex [$other getAvgXY] 1] }
        }
    }
    return $xs
}
set inset_x [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$region getRegionInsts] {
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set xs [macro_pin_x $inst]
        if {[llength $xs]} { set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2}] }
        set x [expr {min(max($x, [$box xMin] + $inset_x), [$box xMax] - $inset_x - [$master getWidth])}]
        set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
        $inst setLocation $x $y
    }
}

insert_spares [dict get $domains clk]

estimate_parasitics -placement
save_stage 3_1_global_place
report_stage 3_1_global_place
