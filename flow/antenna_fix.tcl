source flow/load.tcl
source flow/reroute.tcl
set ::clock_tree_built 1
load_stage 5_3_route_repair.odb
set_dont_use $dont_use

route_antenna_pins $out/reports/5_4_antennas_before.txt $out/reports/5_4_congestion.rpt $out/reports/5_4_route_drc.rpt
check_antennas -report_file $out/reports/5_4_antennas.txt
check_placement -verbose

save_stage 5_4_antenna_fix
