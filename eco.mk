# timing ECO rounds, each on a copy of the previous round's database (the first on the base's). The
# margins come from the five rounds on run 08: sizing at the 0.05 ns route margin met its estimates
# but read -0.016 ns on the extraction, so setup takes 0.15 ns; the SRAM nets, drawn afresh in every
# round, left g_bank[2]/B_ADDR[0] at -0.043 ns of hold where the estimate read none, so hold is
# repaired to 0.05 ns; and they left fanout29415 at 300.2 fF of its 300 fF limit, so drivers within
# 10% of a limit on the extraction are sized up
ECO_DIR := build/eco
ECO_ROUNDS := 1 2
ECO_SETUP_MARGIN_1 := 0.15
ECO_HOLD_MARGIN_1 := 0.05
ECO_OVERLOAD_MARGIN_1 := 10
# round 1 met +0.118 ns on its estimates and left qrd.u_rotator.queue_cl[1][14] at -0.007 ns on the
# extraction, behind an a221oi_1 (no larger size) driving 45 fF with a 0.95 ns edge; round 2 sizes
# again from that extraction with the same margins
ECO_SETUP_MARGIN_2 := 0.15
ECO_HOLD_MARGIN_2 := 0.05
ECO_OVERLOAD_MARGIN_2 := 10
ECO_BASE ?= build/flow
ECO_OUT := $(ECO_DIR)/round$(lastword $(ECO_ROUNDS))
ECO_CORNERS := slow fast
ECO_TIMING_RUNS := func_slow func_fast shift_slow shift_fast
eco_word = $(word $(1),$(subst _, ,$(2)))
eco_start = $(if $(filter 1,$(1)),$(ECO_BASE),$(ECO_DIR)/round$(shell echo $$(($(1) - 1))))
.PHONY: eco eco-timing eco-budget eco-signoff

eco: $(ECO_OUT)/6_final.gds eco-timing eco-budget

# round (1), started from the build folder (2)
define eco_round
$(ECO_DIR)/round$(1)/start.odb: $(2)/6_final.odb
	@mkdir -p $(ECO_DIR)/round$(1)/reports
	cp $$< $$@

$(ECO_DIR)/round$(1)/start.%.spef: $(2)/6_final.%.spef
	@mkdir -p $(ECO_DIR)/round$(1)
	cp $$< $$@

$(ECO_DIR)/round$(1)/sums/round.sum: FORCE
	@mkdir -p $(ECO_DIR)/round$(1)/sums
	@sum=$$$$({ sha256sum eco/round.tcl flow/eco.tcl flow/reroute.tcl flow/load.tcl flow/config.tcl constraints/func.sdc; \
		echo margin $(ECO_SETUP_MARGIN_$(1)) $(ECO_ENDPOINT_SLEW_$(1)) $(ECO_HOLD_MARGIN_$(1)) $(ECO_OVERLOAD_MARGIN_$(1)); } | sha256sum | cut -c1-64); \
	if [ "$$$$sum" != "$$$$(cat $$@ 2>/dev/null)" ]; then echo $$$$sum > $$@; fi

$(ECO_DIR)/round$(1)/6_final.odb: LOGS := $(ECO_DIR)/round$(1)/logs
$(ECO_DIR)/round$(1)/6_final.odb: $(ECO_DIR)/round$(1)/sums/round.sum $(ECO_DIR)/round$(1)/start.odb \
		$(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/round$(1)/start.$(corner).spef)
	$$(call stage,FLOW_OUT=$(ECO_DIR)/round$(1) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(1)) ECO_ENDPOINT_SLEW=$(ECO_ENDPOINT_SLEW_$(1)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) ECO_OVERLOAD_MARGIN=$(ECO_OVERLOAD_MARGIN_$(1)) $(OPENROAD) eco/round.tcl,eco_round)

$(ECO_DIR)/round$(1)/6_final.gds: LOGS := $(ECO_DIR)/round$(1)/logs
$(ECO_DIR)/round$(1)/6_final.gds: $(ECO_DIR)/round$(1)/6_final.odb
	$$(call stage,klayout -zz -r flow/gds.py -rd out=$(ECO_DIR)/round$(1) -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2,eco_gds)

# the round's timing in one session for each mode and corner, with clk at the revision's period;
# it reruns when its scripts' content changes, not their dates
$(ECO_DIR)/round$(1)/sums/timing.sum: FORCE
	$$(call content_sum,flow/timing.tcl flow/load.tcl flow/config.tcl constraints/func.sdc constraints/shift.sdc)

$(ECO_DIR)/round$(1)/reports/%: LOGS := $(ECO_DIR)/round$(1)/logs
$(ECO_DIR)/round$(1)/reports/6_final.%.timing.txt: $(ECO_DIR)/round$(1)/6_final.odb $(ECO_DIR)/round$(1)/sums/timing.sum
	$$(call stage,FLOW_OUT=$(ECO_DIR)/round$(1) MODE=$$(call eco_word,1,$$*) CORNER=$$(call eco_word,2,$$*) CLK_PERIOD=7.042 \
		TIMING_REPORT=$$@ $(OPENROAD) flow/timing.tcl,eco_timing_$$*)
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(call eco_start,$(round)))))

eco-timing: $(foreach round,$(ECO_ROUNDS),$(foreach run,$(ECO_TIMING_RUNS),$(ECO_DIR)/round$(round)/reports/6_final.$(run).timing.txt))

# instances touched and cell area added since the base, and by each round alone
eco-budget: $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/round$(round)/6_final.odb)
	@status=0; for round in $(ECO_ROUNDS); do \
		previous=$$([ $$round = 1 ] || echo "--previous $(ECO_DIR)/round$$((round - 1))/6_final.odb"); \
		echo "round $$round:"; \
		openroad -python -no_init scripts/eco_budget.py $(ECO_BASE)/6_final.odb $(ECO_DIR)/round$$round/6_final.odb $$previous 2>&1 | \
			grep -v -e '^OpenROAD' -e '^Features' -e 'license'; [ $${PIPESTATUS[0]} = 0 ] || status=1; \
	done; exit $$status

eco-signoff:
	signoff run signoff/stap_eco.toml
