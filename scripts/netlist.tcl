source flow/config.tcl
set odb $::env(CHECK_ODB)
set folder $::env(CHECK_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef [macro_view $master lef] }
read_db $odb
set block [ord::get_db_block]

# the netlist is replaced only when it changes, so the simulators rebuild only then
write_verilog $folder/stap_top.v.new
if {[file exists $folder/stap_top.v] && ![catch { exec cmp -s $folder/stap_top.v.new $folder/stap_top.v }]} {
    file delete $folder/stap_top.v.new
} else {
    file rename -force $folder/stap_top.v.new $folder/stap_top.v
}

# chains traced back from each scan_out through buffers, inverters, delay cells and scan flops, with their length
# and polarity; a chain that ends short of its scan_in keeps the length found, so the shift fails on it
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
set table [open $folder/chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set inverted 0
    set start none
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} {
            set start [[lindex [$net getBTerms] 0] getName]
            break
        }
        set output [driver $net]
        if {$output eq ""} break
        set inst [$output getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SCD] ne "NULL"} {
            incr length
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master kind]} {
            if {[string match *inv* $kind]} { set inverted [expr {!$inverted}] }
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    puts $table "$length $inverted"
    puts "chain $chain: $length flops from $start[expr {$inverted ? ", inverted" : ""}]"
}
close $table
