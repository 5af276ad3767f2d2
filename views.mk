VIEWS_CORNERS := slow typ fast
.PHONY: views views-eco commit-views commit-views-eco pins

# abstract and netlist, and the block's own constraints for the chip top with ideal clocks, so that
# port delays count from the clock port
define views_abstract
source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef [macro_view $master lef] }
read_liberty [cell_lib slow]
foreach master $macro_masters { read_liberty [macro_view $master lib slow] }
read_db $::env(VIEWS_ODB)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/stap_top.lef
write_verilog $::env(VIEWS_DIR)/stap_top.v

set clk_period $::env(VIEWS_PERIOD)
read_sdc constraints/func.sdc
write_sdc -no_timestamp $::env(VIEWS_DIR)/stap_top.sdc
endef

# one corner a session, because with several loaded every model gets the slow corner's clock-to-output
define views_corner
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
endef

# views of one routed build folder (1) at one clk period (2), made by the phony target (3); the
# parasitics are the flow's own, nominal for the typical corner and scaled for the others
define views_rules
$(3): $(1)/views/stap_top.gds $(1)/views/stap_top.lef $(foreach corner,$(VIEWS_CORNERS),$(1)/views/stap_top_$(corner).lib $(1)/views/stap_top_$(corner).spef)

$(1)/views:
	mkdir -p $$@

$(1)/views/%: LOGS := $(1)/logs

$(1)/views/stap_top.gds: $(1)/6_final.gds | $(1)/views
	cp $$< $$@

$(1)/views/stap_top_typ.spef: $(1)/6_final.spef | $(1)/views
	cp $$< $$@

$(1)/views/stap_top_%.spef: $(1)/6_final.%.spef | $(1)/views
	cp $$< $$@

$(1)/views/stap_top.lef $(1)/views/stap_top.v $(1)/views/stap_top.sdc &: $(1)/6_final.odb constraints/func.sdc | $(1)/views
	$$(file >$(1)/views/abstract.tcl,$$(value views_abstract))
	$$(call stage,VIEWS_ODB=$$< VIEWS_DIR=$(1)/views VIEWS_PERIOD=$(2) $(OPENROAD) $(1)/views/abstract.tcl,views_abstract)

$(1)/views/stap_top_%.lib: $(1)/views/stap_top_%.spef $(1)/6_final.odb constraints/views.sdc constraints/func.sdc
	$$(file >$(1)/views/corner_$$*.tcl,$$(value views_corner))
	$$(call stage,VIEWS_ODB=$(1)/6_final.odb VIEWS_DIR=$(1)/views VIEWS_PERIOD=$(2) VIEWS_CORNER=$$* \
		$(OPENROAD) $(1)/views/corner_$$*.tcl,views_$$*)
endef

$(eval $(call views_rules,$(OUT),7.353,views))
$(eval $(call views_rules,$(ECO_OUT),7.042,views-eco))

# the abstract and timing models that the repository keeps for each revision, which the sign-off
# compares with the ones just built ([[rebuilt]])
COMMITTED_VIEWS := stap_top.lef $(foreach corner,$(VIEWS_CORNERS),stap_top_$(corner).lib)

commit-views: views
	mkdir -p views/base
	cp $(addprefix $(OUT)/views/,$(COMMITTED_VIEWS)) views/base/

commit-views-eco: views-eco
	mkdir -p views/eco
	cp $(addprefix $(ECO_OUT)/views/,$(COMMITTED_VIEWS)) views/eco/

pins: doc/pins.rst

doc/pins.rst: views/base/stap_top.lef scripts/pin_table.py rtl/stap_top.sv
	python3 scripts/pin_table.py $< $@
