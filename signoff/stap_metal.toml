include = ["signoff/stap.limits.toml", "signoff/stap.sources.toml"]
design = "design.json"

# metal-only change on the routed base, against the frozen netlist
[files]
synth = "build/flow/1_synth.v"
odb = "build/metal/6_final.odb"
gds = "build/metal/6_final.gds"

# the change connects spare cells and draws on Metal1 to Metal3 only
[frozen]
start = "build/flow/6_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# the kit's main deck only, as at a release: with the extra rules each sign-off's drc takes over an
# hour on one core, and make signoff runs its three sign-offs one after another; the change redraws
# a few nets on Metal1 to Metal3 of the base, whose own sign-off runs the extra rules
[decks]
extra_rules = false

# clk at the base's period, from which func.sdc derives the port budgets
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "7.353" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the kit's own views: the flow platform's copy of this macro's Liberty gives its outputs a 0.064 fF capacitance limit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# register port handshake between cfg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["cfg_port.request_reg", "cfg_port.acknowledge_reg"]
reason = "the four-phase request and acknowledge of the register port, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["cfg_port.held_we_reg", "cfg_port.held_address[*]_reg", "cfg_port.held_wdata[*]_reg"]
to = ["cfg_port.access_we_reg", "cfg_port.access_address[*]_reg", "cfg_port.access_wdata[*]_reg"]
reason = "the access is held in cfg_clk registers from the request until the acknowledge is seen, and the clk side loads it into its own access registers only after the synchronized request, so the decode and the read multiplexer start from clk registers"

[[crossing]]
scheme = "qualified"
from = ["cfg_port.read_hold[*]_reg"]
to = ["cfg_port.cfg_rdata[*]_reg"]
reason = "read data is held in clk registers from the access until the request falls, and cfg_clk takes it only after the synchronized acknowledge"

# resets, asserted asynchronously and released through their own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["clk_reset.first_stage_reg", "clk_reset.second_stage_reg"]
modes = ["func"]
reason = "rst_n is asynchronous to both clocks"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["cfg_clk_reset.first_stage_reg", "cfg_clk_reset.second_stage_reg"]
modes = ["func"]
reason = "cfg_rst_n is asynchronous to both clocks"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL carries the scan ports, with scan_out tied low, and test_mode only opens the clock gates and bypasses the reset synchronizers"
