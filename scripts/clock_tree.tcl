source flow/config.tcl
set odb $::env(CHECK_ODB)
set folder $::env(CHECK_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef [macro_view $master lef] }
read_db $odb
set block [ord::get_db_block]

# walk from each clock port, one stage per buffer, inverter or gate
set queue {}
foreach port {clk cfg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on port $port" }
    lappend queue [list [$bterm getNet] 0 ungated $port]
}
while {[llength $queue]} {
    lassign [lindex $queue 0] net level gate root
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[info exists kind($name)]} continue
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set output ""
        if {[$master isBlock]} {
            set kind($name) macro
        } elseif {[$master findMTerm GCLK] ne "NULL" && $pin eq "CLK"} {
            set kind($name) clock_gate
            set output GCLK
        } elseif {$pin eq "CLK"} {
            set kind($name) register
        } elseif {[string match sg13g2_buf_* [$master getName]] && $pin eq "A"} {
            set kind($name) buffer
            set output X
        } elseif {[string match sg13g2_inv_* [$master getName]] && $pin eq "A"} {
            set kind($name) inverter
            set output Y
        } else {
            set kind($name) other
        }
        set place($name) [list $level $gate $root]
        if {$output eq ""} continue

        set next [[$inst findITerm $output] getNet]
        if {$next eq "NULL"} continue
        set next_gate [expr {$kind($name) eq "clock_gate" ? $name : $gate}]
        lappend queue [list $next [expr {$level + 1}] $next_gate $root]
    }
}

# a cell with a flat name takes the unit of the registers and macros that it feeds, because synthesis
# keeps the hierarchy only in register names. A cell that feeds more than one unit is counted as shared.
proc unit {inst} {
    set name [$inst getName]
    if {[info exists ::unit($name)]} { return $::unit($name) }
    if {[info exists ::kind($name)] && $::kind($name) in {buffer inverter}} { return [set ::unit($name) clock] }
    if {[string match spare_* $name]} { return [set ::unit($name) spare] }
    if {[string first . $name] > 0} { return [set ::unit($name) [lindex [split $name .] 0]] }
    if {[info exists ::kind($name)] || [[$inst getMaster] isBlock]} { return [set ::unit($name) top] }
    set ::unit($name) top
    set units {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set load_unit [unit [$load getInst]]
            if {$load_unit ni $units} { lappend units $load_unit }
        }
    }
    if {[llength $units] > 1} { set units shared }
    if {[llength $units] == 1} { set ::unit($name) [lindex $units 0] }
    return $::unit($name)
}

# every instance, with its place in the tree where it has one
set table [open $folder/clock_tree.tsv w]
puts $table "instance\tmaster\tkind\tlevel\tgate\troot\tunit"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set fields [list none - - -]
    if {[info exists kind($name)]} { set fields [list $kind($name) {*}$place($name)] }
    lappend fields [unit $inst]
    puts $table [string map {\\ {}} [join [list $name [[$inst getMaster] getName] {*}$fields] \t]]
}
close $table

foreach name [array names kind] { incr count($kind($name)) }
foreach group {buffer inverter clock_gate register macro other} {
    if {![info exists count($group)]} { set count($group) 0 }
}
puts "clock tree from clk and cfg_clk: $count(buffer) buffers, $count(inverter) inverters, $count(clock_gate) clock gates,\
    $count(register) registers, $count(macro) macros, $count(other) other loads"
if {$count(register) == 0} { error "no register on the clock network" }
