source flow/load.tcl
load_stage 3_2_resize.odb

detailed_placement
hold_channels
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage 3_3_detail_place
report_stage 3_3_detail_place
