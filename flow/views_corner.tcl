# one corner a session, because with several loaded every model gets the slow corner's clock-to-output
# (run by views.mk with VIEWS_ODB, VIEWS_DIR, VIEWS_PERIOD and VIEWS_CORNER)
source flow/config.tcl
set corner $::env(VIEWS_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef [macro_view $master lef] }
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters { read_liberty $sram_dir/lib/${master}_$sram_corner.lib }
read_db $::env(VIEWS_ODB)

# the parasitics are read again after the constraints, whose clock arrivals come before their set_load
set spef $::env(VIEWS_DIR)/stap_top_$corner.spef
read_spef $spef
set clock_tree_built 1
set clk_period $::env(VIEWS_PERIOD)
read_sdc constraints/views.sdc
read_spef $spef
report_wns -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name stap_top_$corner -cell_name stap_top $::env(VIEWS_DIR)/stap_top_$corner.lib
