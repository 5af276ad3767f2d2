source flow/load.tcl
load_stage 2_1_floorplan.odb

# muxed-D scan flops in place of every flop, ahead of the power grid, under which scan_replace crashes
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# scan enable to every scan flop, the chains follow after global placement
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL" && [[$inst getMaster] isSequential]} { $pin connect $scan_enable }
}

save_stage 2_2_scan
report_stage 2_2_scan
