# every signal port of the block gets its shapes from the plan written by scripts/pin_plan.py, and
# nothing is changed unless the whole plan fits the block
proc place_planned_pins {path} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set errors {}

    # plan rows
    set file [open $path]
    set rows [dict create]
    set named [dict create]
    set line_number 0
    set header_seen 0
    while {[gets $file line] >= 0} {
        incr line_number
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        set fields [split $line \t]
        if {!$header_seen} {
            if {$fields ne {pin edge layer x0 y0 x1 y1}} {
                close $file
                error "$path:$line_number: expected the header pin, edge, layer, x0, y0, x1, y1"
            }
            set header_seen 1
            continue
        }
        if {[llength $fields] != 7} {
            lappend errors "$path:$line_number: [llength $fields] fields, expected 7"
            continue
        }
        lassign $fields name edge layer x0 y0 x1 y1
        dict set named $name 1
        set box {}
        foreach value [list $x0 $y0 $x1 $y1] {
            if {![string is double -strict $value]} {
                lappend errors "$path:$line_number: $name: '$value' is not a number"
                break
            }
            set scaled [expr {$value * $dbu}]
            if {abs($scaled - round($scaled)) > 1e-6} { lappend errors "$path:$line_number: $name: $value um is off the database grid" }
            lappend box [expr {round($scaled)}]
        }
        if {[llength $box] != 4} continue
        lassign $box x0 y0 x1 y1
        if {$x0 >= $x1 || $y0 >= $y1} { lappend errors "$path:$line_number: $name: empty rectangle" }

        # a shape off its die edge means the plan was written for another outline
        switch -- $edge {
            left { set on_edge [expr {$x0 == [$die xMin]}] }
            right { set on_edge [expr {$x1 == [$die xMax]}] }
            bottom { set on_edge [expr {$y0 == [$die yMin]}] }
            top { set on_edge [expr {$y1 == [$die yMax]}] }
            default {
                lappend errors "$path:$line_number: $name: unknown edge '$edge'"
                set on_edge 1
            }
        }
        if {!$on_edge} { lappend errors "$path:$line_number: $name: not on the $edge edge of the die" }
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
            lappend errors "$path:$line_number: $name: outside the die"
        }
        set routing_layer [$tech findLayer $layer]
        if {$routing_layer eq "NULL" || [$routing_layer getType] ne "ROUTING"} {
            lappend errors "$path:$line_number: $name: unknown routing layer $layer"
            continue
        }
        dict lappend rows $name [list $routing_layer {*}$box]
    }
    close $file
    if {!$header_seen} { error "$path holds no plan" }

    # plan against the block's terminals, both ways
    set terminals {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        lappend terminals $name
        if {![dict exists $named $name]} { lappend errors "signal port $name has no row in $path" }
    }
    foreach name [dict keys $named] {
        if {[$block findBTerm $name] eq "NULL"} {
            lappend errors "$path names $name, which is no port of [$block getName]"
        } elseif {$name ni $terminals} {
            lappend errors "$path names supply port $name"
        }
    }
    if {[llength $errors]} { error "pin plan $path:\n[join $errors \n]" }

    # pins
    set count 0
    dict for {name shapes} $rows {
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes { odb::dbBox_create $bpin {*}$shape }
        # odb has no FIXED status, and FIRM is what DEF writes as FIXED
        $bpin setPlacementStatus FIRM
        incr count [llength $shapes]
    }
    puts "pin plan $path: [dict size $rows] ports, $count shapes"
}
