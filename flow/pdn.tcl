source flow/load.tcl
load_stage 2_2_scan.odb

# supplies, with the macros' array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid of Metal1 rails, a Metal5 and TopMetal1 ring and TopMetal1 stripes, which are the block's pins
# TopMetal2 belongs to the chip top
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths [dict get $ring width] -spacings [dict get $ring spacing] \
    -core_offsets [dict get $ring offset]
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $top_stripe width] -pitch [dict get $top_stripe pitch] \
    -offset [dict get $top_stripe offset] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grid, Metal5 stripes across the macros' upright Metal4 supply pins
define_pdn_grid -name macros -macro -cells $macro_masters -grid_over_boundary -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer Metal5 -width [dict get $macro_stripe width] -pitch [dict get $macro_stripe pitch] \
    -offset [expr {[dict get $macro_stripe pitch] / 2.0}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} { check_power_grid -net $net }
save_stage 2_3_pdn
report_stage 2_3_pdn
