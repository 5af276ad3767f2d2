# one corner a session, because with several loaded every model gets the slow corner's clock-to-output
# (run by views.mk with VIEWS_ODB, VIEWS_DIR, VIEWS_PERIOD and VIEWS_CORNER)
source flow/views_load.tcl

# the parasitics are read again after the constraints, whose clock arrivals come before their set_load
set clock_tree_built 1
set clk_period $::env(VIEWS_PERIOD)
read_sdc constraints/views.sdc
read_spef $spef
report_wns -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name stap_top_$corner -cell_name stap_top $::env(VIEWS_DIR)/stap_top_$corner.lib
