CHECKS := build/checks
OWN_CHECKS := check-scan check-insertion check-four-state check-utilization check-idle-power check-topmetal2 check-pins \
	check-models
.PHONY: checks ir-sources power-breakdown check-antenna $(OWN_CHECKS)

# make -k checks runs every one; they judge the final database unless ODB is given on the command line
checks: $(OWN_CHECKS)
$(OWN_CHECKS) check-antenna ir-sources power-breakdown: ODB := 6_final.odb

CHECK_THREADS := 3
CELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
VERILATE := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -DFUNCTIONAL --cc --main --exe --build \
	-j $(CHECK_THREADS)

# the database's netlist with its scan chains, and cell models from the Liberty file
define gate_netlist
	@mkdir -p $(1)
	@test -f $(OUT)/$(ODB) || { echo "$(OUT)/$(ODB) is missing"; exit 1; }
	@CHECK_ODB=$(OUT)/$(ODB) CHECK_DIR=$(1) $(OPENROAD) scripts/netlist.tcl > $(1)/netlist.log 2>&1 || \
		{ tail -5 $(1)/netlist.log; echo "no netlist from $(OUT)/$(ODB)"; exit 1; }
	@test -s $(1)/cells.v || yosys -q -p "read_liberty -ignore_miss_func $(CELL_LIB); write_verilog -noattr $(1)/cells.v"
endef

# scan shift through every chain
check-scan: SCAN_DIR = $(CHECKS)/scan/$(basename $(notdir $(ODB)))
check-scan:
	$(call gate_netlist,$(SCAN_DIR))
	@$(VERILATE) -MAKEFLAGS OPT_FAST=-O1 --Mdir $(SCAN_DIR)/obj --top-module scan_shift_tb -o scan_shift $(SCAN_DIR)/cells.v \
		scripts/clock_gate.sv $(SRAM_MODELS) $(SCAN_DIR)/stap_top.v scripts/scan_shift_tb.sv > $(SCAN_DIR)/build.log 2>&1 || \
		{ grep -m 5 %Error $(SCAN_DIR)/build.log; echo "scan shift simulation does not build"; exit 1; }
	@timeout 600 $(SCAN_DIR)/obj/scan_shift +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
		grep -v '^- ' $(SCAN_DIR)/shift.log; exit $$status

# clock insertion delay, and clock slew where the constraints limit it, in every mode and corner
check-insertion: INSERTION_DIR = $(CHECKS)/insertion
check-insertion:
	@mkdir -p $(INSERTION_DIR)
	@test -f $(OUT)/$(ODB) || { echo "$(OUT)/$(ODB) is missing"; exit 1; }
	@status=0; \
	for mode in func shift; do for corner in slow typ fast; do \
		log=$(INSERTION_DIR)/$${mode}_$$corner.log; \
		CHECK_ODB=$(OUT)/$(ODB) CHECK_DIR=$(INSERTION_DIR) MODE=$$mode CORNER=$$corner \
			$(OPENROAD) scripts/clock_insertion.tcl > $$log 2>&1 || status=1; \
		grep -E '^(clk insertion|FAIL|Error)' $$log || { tail -3 $$log; status=1; }; \
	done; done; \
	cat $(INSERTION_DIR)/*_*.log | awk '/^clk insertion [a-z]+ [a-z]+: / { runs++; sub(":", "", $$4); \
		if ($$5 > worst) { worst = $$5; at = $$3 " " $$4 } \
		if (match($$0, /without derates [0-9.]+/)) { plain = substr($$0, RSTART + 16, RLENGTH - 16) + 0; if (plain > balance) balance = plain } } \
		END { if (runs != 6) { print "clk insertion: " runs " of 6 mode and corner runs reported"; exit 1 } \
		printf "clk insertion: %.3f ns at most with derates (%s) over func and shift at slow, typ and fast, limit 3.0 ns; %.3f ns without derates\n", worst, at, balance }' || status=1; \
	exit $$status

# four-state simulation of the synthesized netlist, since Icarus does not elaborate the RTL's constant functions
FOUR_STATE_NETLIST ?= 1_synth.v
CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
check-four-state: FOUR_STATE_DIR = $(CHECKS)/four_state
check-four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@iverilog -g2012 -DFUNCTIONAL -o $(FOUR_STATE_DIR)/four_state.vvp -s four_state_tb scripts/four_state_tb.sv \
		$(OUT)/$(FOUR_STATE_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) 2>&1 | grep -v 'sorry: ifnone' | head -5; \
		test $${PIPESTATUS[0]} = 0 || { echo "four-state simulation does not build"; exit 1; }
	@timeout 600 vvp -n $(FOUR_STATE_DIR)/four_state.vvp > $(FOUR_STATE_DIR)/run.log 2>&1; status=$$?; \
		grep -v -e '^ *Time:' -e '\$$finish' $(FOUR_STATE_DIR)/run.log; exit $$status

# cells and macros over the core
check-utilization:
	@test -f $(OUT)/$(ODB) || { echo "$(OUT)/$(ODB) is missing"; exit 1; }
	@mkdir -p $(CHECKS)
	@CHECK_ODB=$(OUT)/$(ODB) $(OPENROAD) scripts/utilization.tcl > $(CHECKS)/utilization.log 2>&1; status=$$?; \
		grep -E '^(utilization|Error)' $(CHECKS)/utilization.log || tail -3 $(CHECKS)/utilization.log; exit $$status

# no shape on TopMetal2, which belongs to the chip top
PYTHON_EXE ?= python3
GDS ?= $(basename $(ODB)).gds
check-topmetal2:
	@$(PYTHON_EXE) scripts/topmetal2.py $(OUT)/$(GDS)

# idle against full-load standard-cell power, from traced windows of the workload on the netlist, compiled
# without optimization because the traced model takes long to compile and runs for seconds; clk runs at
# the revision's period on the last ECO round's database and at the base's otherwise
CHECK_PERIOD = $(if $(filter $(ECO_OUT),$(OUT)),7.042,7.353)
check-idle-power: POWER_DIR = $(CHECKS)/power/$(basename $(notdir $(ODB)))
check-idle-power:
	$(call gate_netlist,$(POWER_DIR))
	@$(VERILATE) -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 --trace --trace-underscore --Mdir $(POWER_DIR)/obj \
		--top-module power_window -o power_window $(POWER_DIR)/cells.v scripts/clock_gate.sv $(SRAM_MODELS) \
		$(POWER_DIR)/stap_top.v scripts/power_window.sv > $(POWER_DIR)/build.log 2>&1 || \
		{ grep -m 5 %Error $(POWER_DIR)/build.log; echo "power simulation does not build"; exit 1; }
	@timeout 900 $(POWER_DIR)/obj/power_window +period_ns=$(CHECK_PERIOD) +vcd=$(POWER_DIR)/busy.vcd > $(POWER_DIR)/busy.log 2>&1 || \
		{ tail -3 $(POWER_DIR)/busy.log; exit 1; }
	@timeout 900 $(POWER_DIR)/obj/power_window +period_ns=$(CHECK_PERIOD) +idle +vcd=$(POWER_DIR)/idle.vcd > $(POWER_DIR)/idle.log 2>&1 || \
		{ tail -3 $(POWER_DIR)/idle.log; exit 1; }
	@CHECK_ODB=$(OUT)/$(ODB) CHECK_DIR=$(POWER_DIR) CLK_PERIOD=$(CHECK_PERIOD) $(OPENROAD) scripts/idle_power.tcl > $(POWER_DIR)/power.log 2>&1; status=$$?; \
		grep -E '^(busy|idle|Error)' $(POWER_DIR)/power.log || tail -3 $(POWER_DIR)/power.log; exit $$status

# the sign-off's workload power by clock tree, unit and kind of cell, held against its report
# the tree is walked on the database that the table was made from, so stap_eco takes OUT=build/eco/round2
POWER_CONFIG ?= stap
POWER_TABLE ?= build/signoff/$(POWER_CONFIG)/power/instances.tsv
POWER_REPORT ?= build/signoff/$(POWER_CONFIG)/report.json
power-breakdown: BREAKDOWN_DIR = $(CHECKS)/power_breakdown/$(POWER_CONFIG)
power-breakdown:
	@test -f $(OUT)/$(ODB) || { echo "$(OUT)/$(ODB) is missing"; exit 1; }
	@mkdir -p $(BREAKDOWN_DIR)
	@rm -f $(BREAKDOWN_DIR)/clock_tree.tsv
	@CHECK_ODB=$(OUT)/$(ODB) CHECK_DIR=$(BREAKDOWN_DIR) $(OPENROAD) scripts/clock_tree.tcl > $(BREAKDOWN_DIR)/clock_tree.log 2>&1 || \
		{ tail -3 $(BREAKDOWN_DIR)/clock_tree.log; echo "no clock tree from $(OUT)/$(ODB)"; exit 1; }
	@python3 scripts/power_breakdown.py $(POWER_TABLE) $(BREAKDOWN_DIR)/clock_tree.tsv $(POWER_REPORT) > $(BREAKDOWN_DIR).txt 2>&1; status=$$?; \
		cat $(BREAKDOWN_DIR).txt; exit $$status

# the abstract's pins against release 1.1's, which the pin plan was written from
PIN_REFERENCE := 3e0aed2
check-pins:
	@mkdir -p $(CHECKS)
	@git show $(PIN_REFERENCE):views/base/stap_top.lef > $(CHECKS)/release_1.1.lef || { echo "no abstract of release 1.1 at $(PIN_REFERENCE)"; exit 1; }
	@python3 scripts/compare_pins.py $(CHECKS)/release_1.1.lef $(OUT)/views/stap_top.lef > $(CHECKS)/pins.log 2>&1; status=$$?; \
		sed '$$d' $(CHECKS)/pins.log | head -5; tail -1 $(CHECKS)/pins.log; exit $$status

# the views' timing models against the chip top's constraints files, one corner a session, with the
# clocks propagated as the integration notes tell the chip top; MODELS_CLOCKS=ideal times them with
# ideal clocks, in which the files do not hold
MODELS_CLOCKS ?= propagated
check-models: MODELS_DIR = $(CHECKS)/models
check-models:
	@mkdir -p $(MODELS_DIR)
	@status=0; \
	for corner in slow typ fast; do \
		log=$(MODELS_DIR)/$${corner}_$(MODELS_CLOCKS).log; \
		VIEWS_DIR=$(OUT)/views CHECK_DIR=$(MODELS_DIR) CORNER=$$corner MODELS_CLOCKS=$(MODELS_CLOCKS) \
			sta -no_init -no_splash -exit scripts/models_timing.tcl > $$log 2>&1 || status=1; \
		grep -E '^(models|Error)' $$log || { tail -3 $$log; status=1; }; \
	done; \
	cat $(MODELS_DIR)/*_$(MODELS_CLOCKS).log | awk '/^models [a-z]+ [a-z]+ (setup|hold): / { runs++; slack = $$5 + 0; \
		if (!($$4 in worst) || slack < worst[$$4]) { worst[$$4] = slack; at[$$4] = $$2 } } \
		END { if (runs != 6) { print "models: " runs " of 6 corner and check results reported"; exit 1 } \
		printf "models: worst setup %+.3f ns (%s), worst hold %+.3f ns (%s) against the chip top'"'"'s constraints, $(MODELS_CLOCKS) clocks, slow, typ and fast\n", \
			worst["setup:"], at["setup:"], worst["hold:"], at["hold:"] }' || status=1; \
	exit $$status

# feed points for the sign-off drop analysis, where the chip top's TopMetal2 straps cross the TopMetal1 pins
IR_SOURCES ?= signoff/stap.sources.toml
ir-sources:
	@test -f $(OUT)/$(ODB) || { echo "$(OUT)/$(ODB) is missing"; exit 1; }
	@CHECK_ODB=$(OUT)/$(ODB) SOURCES=$(IR_SOURCES) $(OPENROAD) scripts/ir_sources.tcl > $(CHECKS)/ir_sources.log 2>&1 || \
		{ tail -3 $(CHECKS)/ir_sources.log; exit 1; }
	@grep 'feed points' $(CHECKS)/ir_sources.log

# antennas in the merged GDS, with the macros' own metal and gates, by a copy of the kit's deck in
# which a driver or diode protects a gate only from the metal that joins it; the kit's deck counts a
# diode joined on any layer, which passes SRAM nets that break the rule on lower metal
# paths go to klayout whole, since it takes a relative report path from the input's folder
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4
check-antenna: ANTENNA_DIR = $(CHECKS)/antenna
check-antenna:
	@mkdir -p $(ANTENNA_DIR)
	@test -f $(OUT)/$(GDS) || { echo "$(OUT)/$(GDS) is missing"; exit 1; }
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@test "$$(grep -c -e "put('has_diode', 0)" -e '"d" => diode, var =>' -e 'area(d) > 0.16 ? 0 : area(#{var})' \
		-e "^script_dir = '" $(ANTENNA_DIR)/strict.drc)" = 4 || { echo "antenna: FAIL, the kit's deck no longer takes the four edits"; exit 1; }
	@rm -f $(ANTENNA_DIR)/antenna.lyrdb
	@timeout 7200 klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(OUT)/$(GDS)) -rd topcell=stap_top \
		-rd report=$(abspath $(ANTENNA_DIR)/antenna.lyrdb) -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/klayout.log 2>&1 || \
		{ tail -3 $(ANTENNA_DIR)/klayout.log; echo "antenna: FAIL, the deck did not finish"; exit 1; }
	@python3 scripts/antenna_report.py $(ANTENNA_DIR)/antenna.lyrdb | tee $(ANTENNA_DIR)/result.txt; exit $${PIPESTATUS[0]}
