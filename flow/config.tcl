# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}

# macro views come from the kit's SRAM folder first, because the platform lacks the two-port macro and
# its single-port Liberty gives outputs a max_capacitance of 6.4e-14 pF, which stops the resizer (RSZ-0169)
proc macro_view {master kind {corner ""}} {
    foreach dir [list $::sram_dir $::platform_dir] {
        if {$kind eq "lef"} {
            set path $dir/lef/$master.lef
        } else {
            set path $dir/lib/${master}_[dict get $::macro_corners $corner].lib
        }
        if {[file exists $path]} { return $path }
    }
    error "no $kind view of $master"
}

proc cell_lib {corner} {
    return $::platform_dir/lib/sg13g2_stdcell_[dict get $::corners $corner].lib
}

# synthesis
set top stap_top
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_target_ps 7042
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_flops 4

# floorplan
set core_width 2602.0
set core_height 1735.0
set core_margin 20.0
set macro_row_gap 80.0
set macro_centre_gap 80.0
set macro_halo 8.0
set signal_layers {Metal2 Metal5}
set channel_region_type INCLUSIVE
set tie_fanout 8
# macro mask pins sit one bit column apart, so a tie serves fewer of them to keep its net short
set macro_tie_fanout 4

# power grid
set rail_width 0.44
set macro_stripe {width 2.0 pitch 10.0}
set top_stripe {width 4.0 pitch 75.6 offset 13.6}
set ring {width 5.0 spacing 2.0 offset 2.0}

# placement
set threads 8
set place_density 0.60
set timing_driven 1

# clock tree
# the trunk, its taps and the macro branches drive long channel wires and keep the strongest buffer;
# every other clock buffer starts at the size of its role and is then sized to the load it drives
set trunk_spacing 230.0
set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_16
set branch_buffer sg13g2_buf_16
set clock_root_buffer sg13g2_buf_16
set gate_drive_buffer sg13g2_buf_8
set port_branch_buffer sg13g2_buf_4
set port_delay_buffer sg13g2_buf_2
set tree_root_buffer sg13g2_buf_8
set tree_buffer sg13g2_buf_8
set leaf_buffer sg13g2_buf_4
set split_buffer sg13g2_buf_4
set relay_buffer sg13g2_buf_8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# a leaf buffer drives 8 clock pins (23.5 fF) and about 20 fF of wire within 60 um, a 0.10 ns edge
# from sg13g2_buf_4 at the slow corner, below the 0.165 ns at which the routed clock pins are relayed
set cluster_size 8
set cluster_diameter 60
set buffer_distance 250
set clock_slew_target 0.14
set merge_span 400.0
set macro_clock_lead 0.8
set setup_margin 0.0
set hold_margin 0.05

# repair margins, from run 05's global route estimate against its extraction at the slow corner
# setup read 0.28 ns worse once extracted (WNS -0.057 against -0.340 ns), and 10% of endpoints lost 94 ps or more
# nets that missed a slew limit had 1.5 times their estimated capacitance, and the flops' outputs that
# missed 300 fF had 2.5 times, so margins of 30% and 50% catch 73 of 80 and 10 of 25 at global route
# and the repair on the routed database takes the rest on extracted parasitics
set resize_slew_margin 30
set resize_cap_margin 30
set global_route_slew_margin 30
set global_route_cap_margin 50
set global_route_setup_margin 0.3
set route_slew_margin 10
set route_cap_margin 10
set route_setup_margin 0.05
set route_hold_margin 0.05

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# extraction and timing
# the database holds a tenth of the tech LEF's cut resistance on Via1 to TopVia2, so every cut layer
# is given its resistance in ohms again before extraction, the values that sign-off extracts with
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
# the slow corner is timed with 12% more capacitance than the nominal extraction and the fast with
# 12% less, the kit's max and min RC as sign-off applies them
set corner_cap_scale {slow 1.12 fast 0.88}
set timing_threads 4
set timing_endpoints 20
