source flow/config.tcl
set odb $::env(CHECK_ODB)
# the specification's sizing of the core
set utilization_limit 53.0

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef [macro_view $master lef] }
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# placed cells and macros over the core, fill and decap aside
set cell_area 0.0
set macro_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.2f%% against %.1f%%: cells %.0f um2 (%d spare cells and their ties %.0f um2), macros %.0f um2, core %.0f um2" \
    $utilization $utilization_limit $cell_area $spare_count $spare_area $macro_area $core_area]
if {$utilization > $utilization_limit} { exit 1 }
