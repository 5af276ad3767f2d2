# spare cells for late metal-only fixes, in clusters over the logic area
# a cluster holds one set; more clusters stand where placement is dense, and two more beside each
# unit that late fixes are most likely to touch
set spare_set {
    inv sg13g2_inv_1 2
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    a21oi sg13g2_a21oi_1 2
    xor2 sg13g2_xor2_1 1
    mux2 sg13g2_mux2_1 1
    buf2 sg13g2_buf_2 1
    buf8 sg13g2_buf_8 1
    flop sg13g2_sdfrbpq_1 1
    diode sg13g2_antennanp 2
}
set spare_share 0.01
set spare_units {qrd.u_rotator qrd.u_boundary cfg_port}
set spare_unit_clusters 2
set spare_bin 150.0

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no master $name for the spare cells" }
    return $master
}

# placed logic, fill, ties and diodes aside
proc spare_logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isBlock]} continue
        if {[string match sg13g2_tie* [$master getName]]} continue
        lappend cells $inst
    }
    return $cells
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cluster centres: bins shared out by their cell count (largest remainder), each cluster at the mean
# place of its bin's cells, then the extra clusters at the mean place of each unit's cells, offset
# along x so that the two do not stack
proc spare_sites {cells count} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {round($::spare_bin * $dbu)}]
    set bins [dict create]
    foreach inst $cells {
        lassign [spare_centre $inst] x y
        set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
        dict lappend bins $key [list $x $y]
    }
    set total [llength $cells]
    set shares {}
    set given 0
    dict for {key points} $bins {
        set exact [expr {double($count) * [llength $points] / $total}]
        set whole [expr {int($exact)}]
        incr given $whole
        lappend shares [list $key $whole [expr {$exact - $whole}]]
    }
    set shares [lsort -real -decreasing -index 2 $shares]
    for {set index 0} {$given < $count} {incr index} {
        lset shares $index 1 [expr {[lindex $shares $index 1] + 1}]
        incr given
    }
    set sites {}
    foreach share [lsort -index 0 $shares] {
        lassign $share key clusters
        if {$clusters == 0} continue
        set points [lsort -integer -index 1 [dict get $bins $key]]
        set slice [expr {double([llength $points]) / $clusters}]
        for {set part 0} {$part < $clusters} {incr part} {
            set members [lrange $points [expr {round($part * $slice)}] [expr {round(($part + 1) * $slice) - 1}]]
            set xs [lmap point $members { lindex $point 0 }]
            set ys [lmap point $members { lindex $point 1 }]
            lappend sites [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
    set offset [expr {round(20.0 * $dbu)}]
    foreach unit $::spare_units {
        set members [lmap inst $cells { expr {[string match $unit.* [$inst getName]] ? $inst : [continue]} }]
        if {![llength $members]} { error "no cells of $unit for its spare clusters" }
        set xs [lmap inst $members { lindex [spare_centre $inst] 0 }]
        set ys [lmap inst $members { lindex [spare_centre $inst] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        for {set extra 0} {$extra < $::spare_unit_clusters} {incr extra} {
            lappend sites [list [expr {$x + ($extra % 2 ? $offset : -$offset) * ($extra / 2 + 1)}] $y]
        }
    }
    return $sites
}

proc spare_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# the scan flop that lies nearest to a place, on clk and fed by another flop of its chain
proc spare_chain_link {flops x y} {
    set best ""
    set best_distance 0
    foreach flop $flops {
        lassign [spare_centre $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        set scan_net [[$flop findITerm SCD] getNet]
        if {$scan_net eq "NULL" || [llength [$scan_net getBTerms]]} continue
        set source ""
        foreach iterm [$scan_net getITerms] { if {[$iterm isOutputSignal]} { set source [$iterm getInst] } }
        if {$source eq "" || [$source findITerm SCD] eq "NULL"} continue
        set best $flop
        set best_distance $distance
    }
    if {$best eq ""} { error "no chain link near [expr {$x / 1000.0}] [expr {$y / 1000.0}] for a spare flop" }
    return $best
}

# the spare cells, placed at their cluster's centre for detailed placement to legalize; gate inputs
# tied low and the flop's reset tied high, outputs open, gates and ties kept from repair by
# dont_touch. The flops stay free, since the tree builder must connect their clock, and each joins
# a chain ahead of the nearest of the given chained flops, on that flop's clock net, so that no chain
# ends on it.
proc insert_spares {clock_flops} {
    set block [ord::get_db_block]
    set cells [spare_logic_cells]
    set per_cluster [tcl::mathop::+ {*}[lmap {kind master count} $::spare_set { set count }]]
    set count [expr {max(1, round($::spare_share * [llength $cells] / $per_cluster))}]
    set sites [spare_sites $cells $count]

    set scan_enable [[$block findBTerm scan_en] getNet]
    set low_master [spare_master sg13g2_tielo]
    set high_master [spare_master sg13g2_tiehi]

    set cluster 0
    set kept_all {}
    set added 0
    set area 0
    set dbu [$block getDbUnitsPerMicron]
    foreach site $sites {
        lassign $site x y
        set prefix [format spare_%02d $cluster]
        set low_pins {}
        set high_pins {}
        set kept {}
        foreach {kind name number} $::spare_set {
            set master [spare_master $name]
            for {set index 0} {$index < $number} {incr index} {
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr added
                set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
                if {$kind eq "diode"} continue
                if {$kind eq "flop"} {
                    set link [spare_chain_link $clock_flops $x $y]
                    [$inst findITerm CLK] connect [[$link findITerm CLK] getNet]
                    [$inst findITerm SCE] connect $scan_enable
                    [$inst findITerm SCD] connect [[$link findITerm SCD] getNet]
                    set chain [spare_net ${prefix}_${kind}_${index}_scan]
                    [$inst findITerm Q] connect $chain
                    [$link findITerm SCD] disconnect
                    [$link findITerm SCD] connect $chain
                    lappend low_pins [$inst findITerm D]
                    lappend high_pins [$inst findITerm RESET_B]
                    continue
                }
                lappend kept $inst
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { lappend low_pins $iterm }
                }
            }
        }
        foreach {pins master port kind} [list $low_pins $low_master L_LO lo $high_pins $high_master L_HI hi] {
            for {set first 0} {$first < [llength $pins]} {incr first $::tie_fanout} {
                set index [expr {$first / $::tie_fanout}]
                set tie [odb::dbInst_create $block $master ${prefix}_tie${kind}_$index]
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                lappend kept $tie
                set net [spare_net ${prefix}_${kind}_$index]
                [$tie findITerm $port] connect $net
                foreach iterm [lrange $pins $first [expr {$first + $::tie_fanout - 1}]] { $iterm connect $net }
                $net setDoNotTouch 1
                incr added
                set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
            }
        }
        lappend kept_all {*}$kept
        incr cluster
    }

    # supplies first, because global_connect skips dont_touch cells
    global_connect
    foreach inst $kept_all { $inst setDoNotTouch 1 }
    puts [format "spare cells: %d clusters, %d cells with their ties, %.0f um2, for %d logic cells" \
        $cluster $added $area [llength $cells]]
}
