# the routed database with one corner's libraries and parasitics
# (sourced by the corner views' scripts, with VIEWS_ODB, VIEWS_DIR and VIEWS_CORNER)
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
set spef $::env(VIEWS_DIR)/stap_top_$corner.spef
read_spef $spef
