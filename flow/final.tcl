source flow/load.tcl
set ::clock_tree_built 1
load_stage 5_5_close.odb

# fill cells only, since the kit's decap cells break M1.b
filler_placement $fill_cells
check_placement -verbose
global_connect

# database and DEF before extraction, which drops the router's patches
save_stage 6_final
write_def $out/6_final.def
set views [open $out/6_final.views w]
foreach lef [concat [list $tech_lef $cell_lef] [lmap master $macro_masters { macro_view $master lef }]] { puts $views "lef $lef" }
puts $views "gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
foreach master $macro_masters { puts $views "gds [file dirname [file dirname [macro_view $master lef]]]/gds/$master.gds" }
close $views

# slack, endpoints and electrical checks come from flow/timing.tcl, one session a mode and corner
extract_routed $out/6_final.spef
foreach corner [dict keys $corners] { read_spef -corner $corner [corner_spef $out/6_final.spef $corner] }
source flow/clock_report.tcl
report_clock_tree 6_final
check_antennas -report_file $out/reports/6_final_antennas.txt
report_design_area
