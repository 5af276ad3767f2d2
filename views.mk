VIEWS_CORNERS := slow typ fast
.PHONY: views views-eco commit-views commit-views-eco pins

# views of one routed build folder (1) at one clk period (2), made by the phony target (3); the
# parasitics are the flow's own, nominal for the typical corner and scaled for the others
define views_rules
$(3): $(1)/views/stap_top.gds $(1)/views/stap_top.lef \
	$(foreach corner,$(VIEWS_CORNERS),$(1)/views/stap_top_$(corner).lib $(1)/views/stap_top_$(corner).spef $(1)/views/stap_top_$(corner).sdc)

$(1)/views:
	mkdir -p $$@

$(1)/views/%: LOGS := $(1)/logs

$(1)/views/stap_top.gds: $(1)/6_final.gds | $(1)/views
	cp $$< $$@

# the parasitics come out of the rule that writes the database, so the copies wait for it: under
# make -j the corner models were once timed on the parasitics of the database before
$(1)/views/stap_top_typ.spef: $(1)/6_final.spef $(1)/6_final.odb | $(1)/views
	cp $$< $$@

$(1)/views/stap_top_%.spef: $(1)/6_final.%.spef $(1)/6_final.odb | $(1)/views
	cp $$< $$@

# the view scripts rerun when their inputs' content changes, not their dates
$(1)/views/sums/abstract.sum: FORCE
	$$(call content_sum,flow/views_abstract.tcl flow/config.tcl)

$(1)/views/sums/corner.sum: FORCE
	$$(call content_sum,flow/views_corner.tcl flow/views_load.tcl flow/config.tcl constraints/views.sdc constraints/func.sdc)

$(1)/views/sums/constraints.sum: FORCE
	$$(call content_sum,flow/views_constraints.tcl flow/views_load.tcl flow/config.tcl constraints/func.sdc)

$(1)/views/stap_top.lef $(1)/views/stap_top.v &: $(1)/6_final.odb $(1)/views/sums/abstract.sum | $(1)/views
	$$(call stage,VIEWS_ODB=$$< VIEWS_DIR=$(1)/views $(OPENROAD) flow/views_abstract.tcl,views_abstract)

$(1)/views/stap_top_%.lib: $(1)/views/stap_top_%.spef $(1)/6_final.odb $(1)/views/sums/corner.sum
	$$(call stage,VIEWS_ODB=$(1)/6_final.odb VIEWS_DIR=$(1)/views VIEWS_PERIOD=$(2) VIEWS_CORNER=$$* \
		$(OPENROAD) flow/views_corner.tcl,views_$$*)

# the chip top's constraints, written from the functional ones with the port delays counted from the pin
$(1)/views/stap_top_%.sdc: $(1)/views/stap_top_%.spef $(1)/6_final.odb $(1)/views/sums/constraints.sum
	$$(call stage,VIEWS_ODB=$(1)/6_final.odb VIEWS_DIR=$(1)/views VIEWS_PERIOD=$(2) VIEWS_CORNER=$$* \
		$(OPENROAD) flow/views_constraints.tcl,views_constraints_$$*)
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
