ECO_OUT ?= build/eco/round1
ECO_BASE ?= build/flow
ECO_START ?= $(ECO_BASE)/6_final.odb
ECO_PREVIOUS := $(if $(filter $(ECO_BASE)/6_final.odb,$(ECO_START)),,--previous $(ECO_START))
ECO_CORNERS := slow fast
ECO_TIMING_RUNS := func_slow func_fast shift_slow shift_fast
eco_word = $(word $(1),$(subst _, ,$(2)))
.PHONY: eco eco-timing eco-budget eco-signoff

eco: $(ECO_OUT)/6_final.gds eco-timing eco-budget

# the previous round's database and its parasitics at each corner
$(ECO_OUT)/start.odb: $(ECO_START)
	@mkdir -p $(ECO_OUT)/reports
	cp $< $@

$(ECO_OUT)/start.%.spef: $(basename $(ECO_START)).%.spef
	@mkdir -p $(ECO_OUT)
	cp $< $@

$(ECO_OUT)/6_final.odb: LOGS := $(ECO_OUT)/logs
$(ECO_OUT)/6_final.odb: $(ECO_OUT)/start.odb $(foreach corner,$(ECO_CORNERS),$(ECO_OUT)/start.$(corner).spef) eco/round.tcl flow/reroute.tcl
	$(call stage,FLOW_OUT=$(ECO_OUT) $(OPENROAD) eco/round.tcl,eco_round)

$(ECO_OUT)/6_final.gds: LOGS := $(ECO_OUT)/logs
$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.odb
	$(call stage,klayout -zz -r flow/gds.py -rd out=$(ECO_OUT) -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2,eco_gds)

# the round's timing in one session for each mode and corner, with clk at the revision's period
eco-timing: $(foreach run,$(ECO_TIMING_RUNS),$(ECO_OUT)/reports/6_final.$(run).timing.txt)

$(ECO_OUT)/reports/%: LOGS := $(ECO_OUT)/logs
$(ECO_OUT)/reports/6_final.%.timing.txt: $(ECO_OUT)/6_final.odb flow/timing.tcl constraints/func.sdc constraints/shift.sdc
	$(call stage,FLOW_OUT=$(ECO_OUT) MODE=$(call eco_word,1,$*) CORNER=$(call eco_word,2,$*) CLK_PERIOD=7.042 \
		TIMING_REPORT=$@ $(OPENROAD) flow/timing.tcl,eco_timing_$*)

# instances touched and cell area added since the base, and by this round alone
eco-budget: $(ECO_OUT)/6_final.odb
	@openroad -python -no_init scripts/eco_budget.py $(ECO_BASE)/6_final.odb $(ECO_OUT)/6_final.odb $(ECO_PREVIOUS) 2>&1 | \
		grep -v -e '^OpenROAD' -e '^Features' -e 'license'; exit $${PIPESTATUS[0]}

eco-signoff:
	signoff run signoff/stap_eco.toml
