SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

OUT ?= build/flow
export FLOW_OUT := $(OUT)
LOGS := $(OUT)/logs
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export DESIGN_FILES

OPENROAD := openroad -no_init -exit

# run a stage, keep its log and its wall time, and show the log's end if it fails
define stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	if ! $(1) > $(LOGS)/$(2).log 2>&1; then tail -30 $(LOGS)/$(2).log; echo "$(2) failed, see $(LOGS)/$(2).log"; exit 1; fi; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(2).time
endef

.PHONY: ci survivors test-model test-signoff synth floorplan scan pdn place resize detail_place cts global_route detail_route route_repair antenna_fix close final timing gds flow ci-flow check-flow check-floorplan early image clean-flow

flow: detail_place

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_1_floorplan.odb
scan: $(OUT)/2_2_scan.odb
pdn: $(OUT)/2_3_pdn.odb
place: $(OUT)/3_1_global_place.odb
resize: $(OUT)/3_2_resize.odb
detail_place: $(OUT)/3_3_detail_place.odb
cts: $(OUT)/4_cts.odb
global_route: $(OUT)/5_1_global_route.odb
detail_route: $(OUT)/5_2_detail_route.odb
route_repair: $(OUT)/5_3_route_repair.odb
antenna_fix: $(OUT)/5_4_antenna_fix.odb
close: $(OUT)/5_5_close.odb
final: $(OUT)/6_final.odb timing
gds: $(OUT)/6_final.gds

# A stage reruns when the content of its inputs changes, not their dates: a fresh checkout over a
# kept build folder then reuses every checkpoint whose sources are the same.
define inputs_sum
	@mkdir -p $(OUT)/sums
	@sum=$$(sha256sum $(1) | sha256sum | cut -c1-64); \
	if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then echo $$sum > $@; fi
endef

# the same for a target's own sum file $@
define content_sum
	@mkdir -p $(@D)
	@sum=$$(sha256sum $(1) | sha256sum | cut -c1-64); \
	if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then echo $$sum > $@; fi
endef

$(OUT)/sums/1_synth.sum: FORCE
	$(call inputs_sum,$(DESIGN_FILES) flow/synth.tcl flow/config.tcl)

$(OUT)/1_synth.v: $(OUT)/sums/1_synth.sum
	$(call stage,yosys -c flow/synth.tcl,1_synth)

$(OUT)/sums/2_1_floorplan.sum: FORCE
	$(call inputs_sum,flow/floorplan.tcl flow/pins.tcl constraints/pins.tsv flow/load.tcl flow/config.tcl constraints/func.sdc)

$(OUT)/2_1_floorplan.odb: $(OUT)/sums/2_1_floorplan.sum $(OUT)/1_synth.v
	$(call stage,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)

$(OUT)/sums/2_2_scan.sum: FORCE
	$(call inputs_sum,flow/scan.tcl)

$(OUT)/2_2_scan.odb: $(OUT)/sums/2_2_scan.sum $(OUT)/2_1_floorplan.odb
	$(call stage,$(OPENROAD) flow/scan.tcl,2_2_scan)

$(OUT)/sums/2_3_pdn.sum: FORCE
	$(call inputs_sum,flow/pdn.tcl)

$(OUT)/2_3_pdn.odb: $(OUT)/sums/2_3_pdn.sum $(OUT)/2_2_scan.odb
	$(call stage,$(OPENROAD) flow/pdn.tcl,2_3_pdn)

$(OUT)/sums/3_1_global_place.sum: FORCE
	$(call inputs_sum,flow/global_place.tcl flow/spares.tcl)

$(OUT)/3_1_global_place.odb: $(OUT)/sums/3_1_global_place.sum $(OUT)/2_3_pdn.odb
	$(call stage,$(OPENROAD) flow/global_place.tcl,3_1_global_place)

$(OUT)/sums/3_2_resize.sum: FORCE
	$(call inputs_sum,flow/resize.tcl)

$(OUT)/3_2_resize.odb: $(OUT)/sums/3_2_resize.sum $(OUT)/3_1_global_place.odb
	$(call stage,$(OPENROAD) flow/resize.tcl,3_2_resize)

$(OUT)/sums/3_3_detail_place.sum: FORCE
	$(call inputs_sum,flow/detail_place.tcl)

$(OUT)/3_3_detail_place.odb: $(OUT)/sums/3_3_detail_place.sum $(OUT)/3_2_resize.odb
	$(call stage,$(OPENROAD) flow/detail_place.tcl,3_3_detail_place)

$(OUT)/sums/4_cts.sum: FORCE
	$(call inputs_sum,flow/cts.tcl flow/clock_report.tcl)

$(OUT)/4_cts.odb: $(OUT)/sums/4_cts.sum $(OUT)/3_3_detail_place.odb
	$(call stage,$(OPENROAD) flow/cts.tcl,4_cts)

$(OUT)/sums/5_1_global_route.sum: FORCE
	$(call inputs_sum,flow/global_route.tcl flow/reroute.tcl)

$(OUT)/5_1_global_route.odb: $(OUT)/sums/5_1_global_route.sum $(OUT)/4_cts.odb
	$(call stage,$(OPENROAD) flow/global_route.tcl,5_1_global_route)

$(OUT)/sums/5_2_detail_route.sum: FORCE
	$(call inputs_sum,flow/detail_route.tcl)

$(OUT)/5_2_detail_route.odb: $(OUT)/sums/5_2_detail_route.sum $(OUT)/5_1_global_route.odb
	$(call stage,$(OPENROAD) flow/detail_route.tcl,5_2_detail_route)

$(OUT)/sums/5_3_route_repair.sum: FORCE
	$(call inputs_sum,flow/route_repair.tcl flow/reroute.tcl)

$(OUT)/5_3_route_repair.odb: $(OUT)/sums/5_3_route_repair.sum $(OUT)/5_2_detail_route.odb
	$(call stage,$(OPENROAD) flow/route_repair.tcl,5_3_route_repair)

$(OUT)/sums/5_4_antenna_fix.sum: FORCE
	$(call inputs_sum,flow/antenna_fix.tcl flow/reroute.tcl)

$(OUT)/5_4_antenna_fix.odb: $(OUT)/sums/5_4_antenna_fix.sum $(OUT)/5_3_route_repair.odb
	$(call stage,$(OPENROAD) flow/antenna_fix.tcl,5_4_antenna_fix)

$(OUT)/sums/5_4_extract.sum: FORCE
	$(call inputs_sum,flow/extract.tcl)

$(OUT)/5_4_antenna_fix.spef: $(OUT)/sums/5_4_extract.sum $(OUT)/5_4_antenna_fix.odb
	$(call stage,$(OPENROAD) flow/extract.tcl,5_4_extract)

$(OUT)/sums/5_5_close.sum: FORCE
	$(call inputs_sum,flow/close.tcl flow/eco.tcl flow/reroute.tcl)

$(OUT)/5_5_close.odb: $(OUT)/sums/5_5_close.sum $(OUT)/5_4_antenna_fix.spef
	$(call stage,$(OPENROAD) flow/close.tcl,5_5_close)

$(OUT)/sums/6_final.sum: FORCE
	$(call inputs_sum,flow/final.tcl flow/clock_report.tcl)

$(OUT)/6_final.odb: $(OUT)/sums/6_final.sum $(OUT)/5_5_close.odb
	$(call stage,$(OPENROAD) flow/final.tcl,6_final)

# final timing in its own session for each mode and corner (MODE_CORNER, or MODE_CORNER_PERIOD for another clk)
TIMING_RUNS := func_slow func_fast shift_slow shift_fast func_slow_7.042
timing_word = $(word $(1),$(subst _, ,$(2)))
timing: $(foreach run,$(TIMING_RUNS),$(OUT)/reports/6_final.$(run).timing.txt)

$(OUT)/sums/6_timing.sum: FORCE
	$(call inputs_sum,flow/timing.tcl flow/load.tcl flow/config.tcl constraints/func.sdc constraints/shift.sdc)

$(OUT)/reports/6_final.%.timing.txt: $(OUT)/sums/6_timing.sum $(OUT)/6_final.odb
	$(call stage,MODE=$(call timing_word,1,$*) CORNER=$(call timing_word,2,$*) \
		$(if $(call timing_word,3,$*),CLK_PERIOD=$(call timing_word,3,$*)) TIMING_REPORT=$@ $(OPENROAD) flow/timing.tcl,6_timing_$*)

$(OUT)/sums/6_final_gds.sum: FORCE
	$(call inputs_sum,flow/gds.py)

$(OUT)/6_final.gds: $(OUT)/sums/6_final_gds.sum $(OUT)/6_final.odb
	$(call stage,klayout -zz -r flow/gds.py -rd out=$(OUT) -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2,6_final_gds)

FORCE:

# the landing checks on the flow through global placement: its own checks, the floorplan and scan
# targets and the early sign-off, each run even when another fails
ci-flow: place
	$(MAKE) -k check-flow check-floorplan early ODB=3_1_global_place.odb

# the checks read a database as it is and fail without one
export ODB ?= 3_3_detail_place.odb
check-flow:
	$(call stage,$(OPENROAD) flow/check.tcl,check_flow)

check-floorplan:
	$(call stage,$(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)

early:
	signoff run signoff/stap.toml --early $(OUT)/$(ODB) --out $(OUT)/early

image:
	$(call stage,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl,image)

clean-flow:
	rm -rf $(OUT)/*.odb $(OUT)/*.v $(OUT)/reports $(LOGS)

# the landing checks: model, bench, mutants, coverage and the other rotator sizes beside the flow
# through global placement
test-model:
	python3 -m pytest -q model/test_model.py
	python3 model/gen_cases.py --check

test-signoff:
	signoff run signoff/stap.toml --only lock,design,bench,mutants,coverage -j 6

# proofs that mutants which survive the sign-off's draw change no output, each beside a run on a
# broken copy that must fail
survivors:
	FORMAL_DIR=build/formal tests/formal/run.sh

# the bench on copies of the RTL built with the other rotator sizes, side by side, each against
# vectors that the model writes for it. ROT_MULTS_PATCH applies a change to every copy to show that
# a broken rotator fails.
ROT_MULTS_DIR ?= build/rot_mults
ROT_MULTS_VALUES ?= 5 6
ROT_MULTS_PATCH ?=
.PHONY: test-rot-mults
test-rot-mults:
	@if [ -z "$(strip $(ROT_MULTS_VALUES))" ]; then echo "rot_mults: FAIL, no ROT_MULTS value given"; exit 1; fi; \
	mkdir -p $(ROT_MULTS_DIR); status=0; jobs=""; \
	for value in $(ROT_MULTS_VALUES); do \
		ROT_MULTS_PATCH="$(ROT_MULTS_PATCH)" tests/rot_mults/run.sh $$value $(ROT_MULTS_DIR)/$$value > $(ROT_MULTS_DIR)/$$value.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for value in $(ROT_MULTS_VALUES); do cat $(ROT_MULTS_DIR)/$$value.log; done; \
	if [ $$status = 0 ]; then echo "rot_mults: PASS for ROT_MULTS $(strip $(ROT_MULTS_VALUES))"; \
	else echo "rot_mults: FAIL, see the lines above"; fi; \
	exit $$status

ci:
	@mkdir -p build; status=0; \
	$(MAKE) --no-print-directory test-signoff > build/ci-signoff.log 2>&1 & signoff_job=$$!; \
	$(MAKE) --no-print-directory survivors > build/ci-survivors.log 2>&1 & survivors_job=$$!; \
	$(MAKE) --no-print-directory test-rot-mults > build/ci-rot-mults.log 2>&1 & rot_mults_job=$$!; \
	$(MAKE) --no-print-directory test-model || status=1; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	wait $$signoff_job || status=1; \
	wait $$survivors_job || status=1; \
	wait $$rot_mults_job || status=1; \
	cat build/ci-signoff.log build/ci-survivors.log build/ci-rot-mults.log; \
	exit $$status

# the whole sign-off from a clean build folder: the base layout to GDS and its views, the timing ECO
# rounds and theirs, the sign-off command on both revisions with its record, every own check on both
# final databases and the change budget, the metal-only change on the base with its own sign-off, and
# the antenna check on each of the three GDS files as soon as it is written, each ending in one summary
# line
# the three sign-offs run one after another, because each writes runs/signoff.csv (--record) and
# three of them beside two DRC runs once took 45 of the machine's 47 GB; the rounds and the metal
# change are built while the base is signed off, and memory is sampled through the whole run
SIGNOFF_JOBS ?= 8
ECO_CHECKS := build/checks-eco
METAL_CHECKS := build/checks-metal
MEMORY_LOG := $(LOGS)/signoff_memory.log
# four-state simulates the synthesized netlist, which the rounds leave as it is; expanded when
# used, since checks.mk, which lists the checks, is read after this line
OWN_CHECKS_ECO = $(filter-out check-four-state,$(OWN_CHECKS))
.PHONY: signoff
signoff:
	@mkdir -p $(LOGS) $(CHECKS) $(ECO_CHECKS) $(METAL_CHECKS)
	@rm -f $(MEMORY_LOG)
	@{ while :; do echo "$$(date -u +%FT%TZ) $$(awk '/^MemTotal/ { total = $$2 } /^MemAvailable/ { free = $$2 } \
		/^SwapTotal/ { swap = $$2 } /^SwapFree/ { swap -= $$2 } END { printf "%.1f %.1f", (total - free) / 1048576, swap / 1048576 }' /proc/meminfo)" \
		>> $(MEMORY_LOG); sleep 20; done; } & sampler=$$!; trap "kill $$sampler" EXIT; \
	status=0; \
	if $(MAKE) --no-print-directory gds views > $(LOGS)/signoff_flow.log 2>&1; then echo "flow: $(OUT)/6_final.gds written"; \
	else tail -5 $(LOGS)/signoff_flow.log; echo "flow: FAIL, see $(LOGS)/signoff_flow.log"; exit 1; fi; \
	signoff run signoff/stap.toml -j $(SIGNOFF_JOBS) --record > $(LOGS)/signoff_run.log 2>&1 & base_job=$$!; \
	$(MAKE) --no-print-directory check-antenna > $(CHECKS)/check-antenna.log 2>&1 & antenna_base_job=$$!; antenna_eco_job=; antenna_metal_job=; \
	antenna_base_log=$(CHECKS)/check-antenna.log; antenna_eco_log=$(ECO_CHECKS)/check-antenna.log; antenna_metal_log=$(METAL_CHECKS)/check-antenna.log; \
	$(MAKE) --no-print-directory $(ECO_OUT)/6_final.gds eco-timing views-eco > $(LOGS)/signoff_eco.log 2>&1 & eco_job=$$!; \
	$(MAKE) --no-print-directory metal > $(LOGS)/signoff_metal.log 2>&1 & metal_job=$$!; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
		echo "$$check base: $$result, $$(grep -v '^make' $(CHECKS)/$$check.log | tail -1)"; \
	done; \
	if wait $$eco_job; then eco_built=1; echo "eco: $(ECO_OUT)/6_final.gds written"; \
		$(MAKE) --no-print-directory check-antenna OUT=$(ECO_OUT) CHECKS=$(ECO_CHECKS) > $(ECO_CHECKS)/check-antenna.log 2>&1 & antenna_eco_job=$$!; \
	else eco_built=0; status=1; tail -5 $(LOGS)/signoff_eco.log; echo "eco: FAIL, see $(LOGS)/signoff_eco.log"; fi; \
	if $(MAKE) --no-print-directory eco-budget > $(ECO_CHECKS)/eco-budget.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	echo "eco-budget: $$result, $$(tail -1 $(ECO_CHECKS)/eco-budget.log)"; \
	if [ -z "$(strip $(OWN_CHECKS))" ] || [ -z "$(strip $(OWN_CHECKS_ECO))" ]; then echo "own checks: FAIL, no check listed"; status=1; fi; \
	for check in $(OWN_CHECKS_ECO); do \
		if $(MAKE) --no-print-directory $$check OUT=$(ECO_OUT) CHECKS=$(ECO_CHECKS) > $(ECO_CHECKS)/$$check.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
		echo "$$check eco: $$result, $$(grep -v '^make' $(ECO_CHECKS)/$$check.log | tail -1)"; \
	done; \
	if wait $$metal_job; then metal_built=1; \
		$(MAKE) --no-print-directory check-antenna OUT=$(METAL_DIR) CHECKS=$(METAL_CHECKS) > $(METAL_CHECKS)/check-antenna.log 2>&1 & antenna_metal_job=$$!; \
	else metal_built=0; status=1; echo "metal-only change: FAIL, see $(LOGS)/signoff_metal.log"; fi; \
	wait $$base_job || status=1; \
	echo "signoff stap: $$(tail -1 $(LOGS)/signoff_run.log)"; \
	if [ $$eco_built = 1 ]; then \
		signoff run signoff/stap_eco.toml -j $(SIGNOFF_JOBS) --record > $(LOGS)/signoff_eco_run.log 2>&1 || status=1; \
		echo "signoff stap_eco: $$(tail -1 $(LOGS)/signoff_eco_run.log)"; \
	else echo "signoff stap_eco: not run, the rounds failed"; fi; \
	if [ $$metal_built = 1 ]; then \
		signoff run signoff/stap_metal.toml -j $(SIGNOFF_JOBS) --record > $(LOGS)/signoff_metal_run.log 2>&1 || status=1; \
		echo "signoff stap_metal: $$(tail -1 $(LOGS)/signoff_metal_run.log)"; \
	else echo "signoff stap_metal: not run, the metal-only change failed"; fi; \
	for revision in base eco metal; do \
		eval job=\$$antenna_$${revision}_job log=\$$antenna_$${revision}_log; \
		if [ -z "$$job" ]; then echo "check-antenna $$revision: FAIL, not run, its GDS was not built"; status=1; \
		elif wait $$job; then echo "check-antenna $$revision: PASS, $$(grep -v '^make' $$log | tail -1)"; \
		else echo "check-antenna $$revision: FAIL, $$(grep -v '^make' $$log | tail -1)"; status=1; fi; \
	done; \
	awk 'NF == 3 { if ($$2 > peak) { peak = $$2; at = $$1 } if ($$3 > swap) swap = $$3; samples++ } \
		END { if (!samples) { print "memory: FAIL, no sample"; exit 1 } \
		printf "memory: peak %.1f GB in use at %s, swap at most %.1f GB, %d samples every 20 s\n", peak, at, swap, samples }' $(MEMORY_LOG) || status=1; \
	exit $$status

-include checks.mk
-include eco.mk
-include views.mk
-include metal.mk
