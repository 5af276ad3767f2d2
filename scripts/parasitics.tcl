# extracted parasitics once the database is routed, written once and read again by later sessions,
# and estimated ones before routing
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {!$routed} {
    estimate_parasitics -placement
} elseif {[file exists $spef] && [file mtime $spef] > [file mtime $odb]} {
    read_spef $spef
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
