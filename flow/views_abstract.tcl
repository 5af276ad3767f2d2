# abstract and netlist
# (run by views.mk with VIEWS_ODB and VIEWS_DIR)
source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef [macro_view $master lef] }
read_liberty [cell_lib slow]
foreach master $macro_masters { read_liberty [macro_view $master lib slow] }
read_db $::env(VIEWS_ODB)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/stap_top.lef
write_verilog $::env(VIEWS_DIR)/stap_top.v
