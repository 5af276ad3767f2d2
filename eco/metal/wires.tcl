# routed wiring of regular nets as DEF writes it, read back into the database

# the routing statements of each net in a DEF's NETS section, or of the named nets only, as
# net -> {{layer item ...} ...} with items {point x y ext}, {via name} and {rect dx1 dy1 dx2 dy2}
proc def_routes {path {wanted {}}} {
    set only [dict create]
    foreach name $wanted { dict set only $name 1 }
    set in [open $path]
    while {[gets $in line] >= 0} {
        if {[regexp {^NETS\s} $line]} break
    }
    set routes [dict create]
    set name ""
    set keep 0
    set text ""
    while {[gets $in line] >= 0} {
        if {[regexp {^END NETS} $line]} break
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set keep [expr {![llength $wanted] || [dict exists $only $name]}]
            set text ""
        }
        if {$keep} { append text " " $line }
        if {[string index [string trimright $line] end] ne ";"} continue
        if {$keep} {
            set at [string first "+ ROUTED" $text]
            dict set routes $name [expr {$at < 0 ? {} : [route_statements $name [string range $text $at end]]}]
        }
        set keep 0
    }
    close $in
    foreach name $wanted {
        if {![dict exists $routes $name]} { error "net $name is not in $path" }
    }
    return $routes
}

proc route_statements {name text} {
    set tokens [regexp -all -inline {\S+} $text]
    set statements {}
    set statement {}
    set x ""
    set y ""
    for {set i 0} {$i < [llength $tokens]} {incr i} {
        set token [lindex $tokens $i]
        switch -- $token {
            + {
                incr i
                if {[lindex $tokens $i] ni {ROUTED FIXED COVER}} { error "net $name: [lindex $tokens $i] after the routing is not read" }
                incr i
                set statement [list [lindex $tokens $i]]
            }
            NEW {
                if {[llength $statement]} { lappend statements $statement }
                incr i
                set statement [list [lindex $tokens $i]]
            }
            ( {
                set end [lsearch -start $i $tokens )]
                set values [lrange $tokens [expr {$i + 1}] [expr {$end - 1}]]
                if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
                if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
                lappend statement [list point $x $y [lindex $values 2]]
                set i $end
            }
            RECT {
                set values [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
                if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"} { error "net $name: RECT not understood" }
                lappend statement [list rect {*}$values]
                incr i 6
            }
            ; {
                if {[llength $statement]} { lappend statements $statement }
                set statement {}
            }
            default {
                if {[regexp {^(VIRTUAL|MASK|STYLE|TAPER|TAPERRULE|SHAPE)$} $token]} { error "net $name: $token in the routing is not read" }
                lappend statement [list via $token]
            }
        }
    }
    return $statements
}

# a via by name, from the technology or the block
proc find_via {name} {
    set via [[ord::get_db_tech] findVia $name]
    if {$via ne "NULL"} { return [list tech $via] }
    set via [[ord::get_db_block] findVia $name]
    if {$via ne "NULL"} { return [list block $via] }
    error "via $name is in neither the technology nor the block"
}

proc via_layers {via} {
    lassign $via kind object
    return [list [$object getBottomLayer] [$object getTopLayer]]
}

# every layer that the statements draw on, cut layers included
proc route_layers {statements} {
    set layers [dict create]
    foreach statement $statements {
        dict set layers [lindex $statement 0] 1
        foreach item [lrange $statement 1 end] {
            if {[lindex $item 0] ne "via"} continue
            lassign [find_via [lindex $item 1]] kind via
            foreach box [$via getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
        }
    }
    return [dict keys $layers]
}

# the statements as rectangles and vias, each {rect layer x1 y1 x2 y2} or {via via x y}; a segment
# reaches half its width past each end unless the point gives its own extension
proc route_shapes {statements} {
    set tech [ord::get_db_tech]
    set shapes {}
    foreach statement $statements {
        set layer [$tech findLayer [lindex $statement 0]]
        set last ""
        foreach item [lrange $statement 1 end] {
            switch -- [lindex $item 0] {
                point {
                    lassign $item - x y ext
                    set half [expr {[$layer getWidth] / 2}]
                    if {$ext eq ""} { set ext $half }
                    if {$last ne ""} {
                        lassign $last lx ly lext
                        if {$lx == $x} {
                            lassign [lsort -integer -index 0 [list [list $ly $lext] [list $y $ext]]] low high
                            lappend shapes [list rect $layer [expr {$x - $half}] [expr {[lindex $low 0] - [lindex $low 1]}] \
                                [expr {$x + $half}] [expr {[lindex $high 0] + [lindex $high 1]}]]
                        } elseif {$ly == $y} {
                            lassign [lsort -integer -index 0 [list [list $lx $lext] [list $x $ext]]] low high
                            lappend shapes [list rect $layer [expr {[lindex $low 0] - [lindex $low 1]}] [expr {$y - $half}] \
                                [expr {[lindex $high 0] + [lindex $high 1]}] [expr {$y + $half}]]
                        } else {
                            error "diagonal segment on [$layer getName] at $x $y"
                        }
                    }
                    set last [list $x $y $ext]
                }
                via {
                    set via [find_via [lindex $item 1]]
                    lassign $last x y
                    lappend shapes [list via $via $x $y]
                    lassign [via_layers $via] bottom top
                    set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
                    set last [list $x $y [expr {[$layer getWidth] / 2}]]
                }
                rect {
                    lassign $item - dx1 dy1 dx2 dy2
                    lassign $last x y
                    lappend shapes [list rect $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
                }
            }
        }
    }
    return $shapes
}

# the detailed router reads a special rectangle as a path along its longer side that ends half its
# width beyond each end, so a held rectangle stored as drawn stands out by that much and hides free
# pin access. Each one is stored shortened by half its width, and one less than twice as long as it
# is wide goes in as overlapping strips of even width, so that the router rebuilds it as drawn.
proc hold_rect {swire layer x1 y1 x2 y2} {
    set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
    if {$horizontal} { lassign [list $x1 $x2 $y1 $y2] low high bottom top } else { lassign [list $y1 $y2 $x1 $x2] low high bottom top }
    set length [expr {$high - $low}]
    set width [expr {$top - $bottom}]
    set strip [expr {$length > 2 * $width && $width % 2 == 0 ? $width : min($width, ($length - 1) / 2) / 2 * 2}]
    if {$strip < 2} { error "[$layer getName] rectangle $x1 $y1 $x2 $y2 is too small to hold" }
    set half [expr {$strip / 2}]
    for {set edge $bottom} {$edge < $top} {incr edge $strip} {
        set edge [expr {min($edge, $top - $strip)}]
        if {$horizontal} {
            odb::dbSBox_create $swire $layer [expr {$low + $half}] $edge [expr {$high - $half}] [expr {$edge + $strip}] NONE
        } else {
            odb::dbSBox_create $swire $layer $edge [expr {$low + $half}] [expr {$edge + $strip}] [expr {$high - $half}] NONE
        }
    }
}

# a routed net becomes special, its wiring fixed shapes that the routers leave as they are
proc hold_net {net statements} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [route_shapes $statements] {
        if {[lindex $shape 0] eq "rect"} {
            hold_rect $swire {*}[lrange $shape 1 end]
        } else {
            lassign $shape - via x y
            odb::dbSBox_create $swire [lindex $via 1] $x $y NONE
        }
    }
    $net setSpecial
}

# a net's wiring drawn from its statements, as the DEF reader would
proc draw_net {net statements} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {![llength $statements]} return
    set tech [ord::get_db_tech]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach statement $statements {
        $encoder newPath [$tech findLayer [lindex $statement 0]] ROUTED
        foreach item [lrange $statement 1 end] {
            switch -- [lindex $item 0] {
                point {
                    lassign $item - x y ext
                    if {$ext eq ""} { $encoder addPoint $x $y } else { $encoder addPoint $x $y $ext }
                }
                via {
                    lassign [find_via [lindex $item 1]] kind via
                    if {$kind eq "tech"} { $encoder addTechVia $via } else { $encoder addVia $via }
                }
                rect {
                    lassign $item - dx1 dy1 dx2 dy2
                    $encoder addRect $dx1 $dy1 $dx2 $dy2
                }
            }
        }
    }
    $encoder end
}

# drawn length of the statements' segments, in database units
proc route_length {statements} {
    set length 0
    foreach statement $statements {
        set last ""
        foreach item [lrange $statement 1 end] {
            if {[lindex $item 0] ne "point"} continue
            lassign $item - x y
            if {$last ne ""} { set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}] }
            set last [list $x $y]
        }
    }
    return $length
}
