source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef [macro_view $master lef] }
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
read_db $out/$::env(ODB)

# cells, macros and pins, with the supply grid hidden
foreach layer {Metal1 Metal5 TopMetal1 TopVia1 Via4} { gui::set_display_controls "Layers/$layer" visible false }
save_image -width 1600 -display_option {Layers/TopMetal1 false} $out/reports/[file rootname $::env(ODB)].png
