source flow/config.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set odb $::env(ODB)
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef [macro_view $master lef] }
read_liberty [cell_lib slow]
foreach master $macro_masters { read_liberty [macro_view $master lib slow] }
read_db $out/$odb
set block [ord::get_db_block]

# in each mode, every object that a constraint names exists and every endpoint is constrained
foreach mode {func shift} {
    sta::redirect_string_begin
    read_sdc constraints/$mode.sdc
    set messages [sta::redirect_string_end]
    foreach line [split $messages \n] {
        if {[regexp {STA-\d+.*not found} $line]} { fail "$mode: $line" }
    }
    sta::redirect_string_begin
    check_setup -verbose
    set messages [sta::redirect_string_end]
    if {[string trim $messages] ne ""} { fail "$mode: check_setup\n$messages" }
    sta::redirect_string_begin
    report_checks -unconstrained -path_delay max -group_path_count 1 -format end
    set messages [sta::redirect_string_end]
    if {[regexp {unconstrained} $messages]} { fail "$mode: unconstrained paths\n$messages" }
}

# macros inside the core, on the manufacturing grid and apart
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {![$macro isFixed]} { fail "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid at $x $y" }
    foreach other $macros {
        if {$other eq $macro || [$other getName] < $name} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# every supply pin on a supply net, and each supply grid connected
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $floating]} { fail "[llength $floating] supply pins reach no supply net: [lrange $floating 0 9]" }
# before legalization no cell sits on a rail, so only the grid's own shapes can be checked
set legal [expr {![catch { check_placement }]}]
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net {*}[expr {$legal ? "" : "-floorplanning"}] } message]} { fail "$net grid: $message" }
}

if {[llength $failures]} {
    puts "[llength $failures] failures in $odb"
    exit 1
}
puts "$odb passes the flow checks"
