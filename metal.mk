# metal-only change on a copy of the routed base: spare cells connected, the changed nets routed
# on Metal1 to Metal3 while every other wire and all masks from Via3 up are held
METAL_DIR := build/metal
METAL_BASE ?= build/flow
METAL_THREADS ?= 4
.PHONY: metal metal-signoff

metal: $(METAL_DIR)/6_final.gds

$(METAL_DIR)/start.%: $(METAL_BASE)/6_final.%
	@mkdir -p $(METAL_DIR)/reports
	cp $< $@

$(METAL_DIR)/sums/change.sum: FORCE
	$(call content_sum,eco/metal/attempts.sh eco/metal/change.tcl eco/metal/route.tcl eco/metal/wires.tcl flow/load.tcl flow/reroute.tcl flow/config.tcl constraints/func.sdc)

$(METAL_DIR)/6_final.odb: LOGS := $(METAL_DIR)/logs
$(METAL_DIR)/6_final.odb: $(METAL_DIR)/sums/change.sum $(METAL_DIR)/start.odb $(METAL_DIR)/start.def \
		$(METAL_DIR)/start.slow.spef $(METAL_DIR)/start.fast.spef
	$(call stage,FLOW_OUT=$(METAL_DIR) METAL_THREADS=$(METAL_THREADS) eco/metal/attempts.sh $(OPENROAD) eco/metal/change.tcl,metal_change)

$(METAL_DIR)/6_final.gds: LOGS := $(METAL_DIR)/logs
$(METAL_DIR)/6_final.gds: $(METAL_DIR)/6_final.odb
	$(call stage,klayout -zz -r flow/gds.py -rd out=$(METAL_DIR) -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2,metal_gds)

metal-signoff:
	signoff run signoff/stap_metal.toml
