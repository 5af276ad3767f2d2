source flow/load.tcl
load_stage 3_1_global_place.odb
set_dont_use $dont_use
estimate_parasitics -placement

# scan_en and test_mode are left free here, since repair skips nets under case analysis and
# their trees would stay unbuffered
unset_case_analysis [get_ports {scan_en test_mode}]

# a buffer at every port, then slew, capacitance and fanout repair
buffer_ports -inputs -outputs
repair_design -slew_margin $resize_slew_margin -cap_margin $resize_cap_margin

# setup repair on the placement's parasitics, which sizes and buffers the drivers of long nets
repair_timing -setup -verbose

save_stage 3_2_resize
report_stage 3_2_resize
