# Project checks: scan shift through every chain, and four-state simulation after reset

CHECKS_DIR := build/checks
CHECKS_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
CHECKS_STDCELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
CHECKS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECKS_SRAM_MODELS := $(CHECKS_SRAM)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(CHECKS_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: check-four-state check-four-state-fault check-scan check-scan-fault check-config-race

# Four-state simulation
# Icarus 13 supports no concurrent assertion, so -gsupported-assertions drops those of the
# RTL and keeps its immediate ones. The testbench runs all of them. An immediate assertion
# that fires here fails the check as well.
CHECKS_FOUR_STATE_DIR ?= $(CHECKS_DIR)/four_state
CHECKS_FOUR_STATE_RTL ?= $(CHECKS_RTL)

check-four-state:
	@mkdir -p $(CHECKS_FOUR_STATE_DIR)
	@test -n "$(CHECKS_FOUR_STATE_RTL)" || (echo "four-state: no RTL files from design.json"; exit 1)
	iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s four_state_top -o $(CHECKS_FOUR_STATE_DIR)/sim.vvp \
		scripts/four_state/four_state_top.sv $(CHECKS_FOUR_STATE_RTL) \
		$(CHECKS_STDCELL)/verilog/sg13g2_stdcell.v $(CHECKS_STDCELL)/verilog/sg13g2_udp.v $(CHECKS_SRAM_MODELS) \
		> $(CHECKS_FOUR_STATE_DIR)/compile.log 2>&1 || (grep -v "sorry: ifnone" $(CHECKS_FOUR_STATE_DIR)/compile.log; exit 1)
	vvp -n $(CHECKS_FOUR_STATE_DIR)/sim.vvp > $(CHECKS_FOUR_STATE_DIR)/sim.log 2>&1; \
		status=$$?; grep -A1 "^ERROR" $(CHECKS_FOUR_STATE_DIR)/sim.log | head -20; \
		grep "^four-state" $(CHECKS_FOUR_STATE_DIR)/sim.log; \
		test $$status -eq 0 && grep -q "^four-state: PASS" $(CHECKS_FOUR_STATE_DIR)/sim.log && \
		! grep -q "^ERROR" $(CHECKS_FOUR_STATE_DIR)/sim.log

# The four-state check must fail on a copy of the clock generator whose phase counter
# has no reset, since every divided clock and unit behind it then stays unknown.
CHECKS_FAULT_FILE := $(CHECKS_DIR)/four_state_fault/brx_clkgen.sv

check-four-state-fault:
	rm -rf $(CHECKS_DIR)/four_state_fault
	python3 scripts/four_state/remove_reset.py rtl/brx_clkgen.sv phase $(CHECKS_FAULT_FILE)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-four-state CHECKS_FOUR_STATE_DIR=$(CHECKS_DIR)/four_state_fault \
		CHECKS_FOUR_STATE_RTL="$(patsubst rtl/brx_clkgen.sv,$(CHECKS_FAULT_FILE),$(CHECKS_RTL))"; then \
		echo "four-state check passed a phase counter without reset"; exit 1; \
	elif grep -q "^four-state: FAIL" $(CHECKS_DIR)/four_state_fault/sim.log; then \
		echo "four-state check failed on the phase counter without reset, as it must"; \
	else echo "four-state check could not run on the fault copy"; exit 1; fi

# Scan shift simulation
# The netlist and the chain lengths come from the same database. Cell models are read
# from Liberty, the clock gates' from our own file, and Verilator flattens the lot.
CHECKS_SCAN_DB ?= build/flow/placed.odb
CHECKS_SCAN_DIR = $(CHECKS_DIR)/scan_shift/$(basename $(notdir $(CHECKS_SCAN_DB)))
CHECKS_LIBERTY := $(CHECKS_STDCELL)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECKS_CELLS := $(CHECKS_DIR)/scan_shift/cells.v
CHECKS_SCAN_BENCH := scripts/scan_shift/scan_shift_top.sv scripts/scan_shift/clock_gates.v

$(CHECKS_CELLS): $(CHECKS_LIBERTY)
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $<; \
		write_verilog -noattr $@"

$(CHECKS_SCAN_DIR)/netlist.v: $(CHECKS_SCAN_DB) scripts/scan_shift/netlist.tcl
	@mkdir -p $(dir $@)
	CHECKS_SCAN_DB=$< CHECKS_SCAN_OUT=$(dir $@) openroad -no_init -no_splash -threads 2 -exit \
		-log $(dir $@)netlist.log scripts/scan_shift/netlist.tcl > /dev/null || (tail -20 $(dir $@)netlist.log; exit 1)

# Builds a simulator from a netlist into a folder: $(call checks_verilate,netlist,folder)
checks_verilate = verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	--timescale 1ns/1ps --top-module scan_shift_top --Mdir $(2) -o sim $(CHECKS_SCAN_BENCH) $(CHECKS_CELLS) $(1) \
	$(CHECKS_SRAM_MODELS) > $(2).log 2>&1 || (tail -30 $(2).log; exit 1)

$(CHECKS_SCAN_DIR)/obj/sim: $(CHECKS_SCAN_DIR)/netlist.v $(CHECKS_CELLS) $(CHECKS_SCAN_BENCH)
	$(call checks_verilate,$<,$(CHECKS_SCAN_DIR)/obj)

check-scan: $(CHECKS_SCAN_DIR)/obj/sim
	@grep "^chain\|^flip-flops" $(CHECKS_SCAN_DIR)/netlist.log
	$< $$(cat $(CHECKS_SCAN_DIR)/chains.plusargs) > $(CHECKS_SCAN_DIR)/sim.log 2>&1; \
		status=$$?; grep "^scan shift" $(CHECKS_SCAN_DIR)/sim.log; \
		test $$status -eq 0 && grep -q "^scan shift: PASS" $(CHECKS_SCAN_DIR)/sim.log

# The scan check must fail on a copy of the netlist in which two cells of different
# chains have their scan inputs swapped, with the lengths of the good database.
check-scan-fault: $(CHECKS_SCAN_DIR)/netlist.v $(CHECKS_CELLS) $(CHECKS_SCAN_BENCH)
	rm -rf $(CHECKS_SCAN_DIR)/fault
	python3 scripts/scan_shift/swap_scan_inputs.py $< $(CHECKS_SCAN_DIR)/chain_cells.txt $(CHECKS_SCAN_DIR)/fault/netlist.v
	$(call checks_verilate,$(CHECKS_SCAN_DIR)/fault/netlist.v,$(CHECKS_SCAN_DIR)/fault/obj)
	@if $(CHECKS_SCAN_DIR)/fault/obj/sim $$(cat $(CHECKS_SCAN_DIR)/chains.plusargs) > $(CHECKS_SCAN_DIR)/fault/sim.log 2>&1; \
		then grep "^scan shift" $(CHECKS_SCAN_DIR)/fault/sim.log; \
		echo "scan check passed a netlist with swapped scan inputs"; exit 1; \
	elif grep "^scan shift" $(CHECKS_SCAN_DIR)/fault/sim.log && grep -q "^scan shift: FAIL" $(CHECKS_SCAN_DIR)/fault/sim.log; \
		then echo "scan check failed on the swapped scan inputs, as it must"; \
	else echo "scan check could not run on the fault copy"; exit 1; fi

# rx reset against a configuration write
# The bench's own run config_race, kept out of design.json, built as the sign-off builds the
# bench. It fails if a_hold_acknowledged fires for an rx reset that falls from one hclk
# cycle before to two after the edge that ends a register write. CHECKS_CONFIG_RACE_ARGS
# picks one trial (+race_offset_ns, +race_width_ns) and may set +period_ns, since the first
# match counts. CHECKS_CONFIG_RACE_WATCH=1 adds the capture times of both sides.
CHECKS_CONFIG_RACE_DIR := $(CHECKS_DIR)/config_race
CHECKS_CONFIG_RACE_ARGS ?=
CHECKS_CONFIG_RACE_WATCH ?=
CHECKS_CONFIG_RACE_OBJ := $(CHECKS_CONFIG_RACE_DIR)/$(if $(CHECKS_CONFIG_RACE_WATCH),watch,obj)
CHECKS_CONFIG_RACE_LOG := $(CHECKS_CONFIG_RACE_DIR)/$(if $(CHECKS_CONFIG_RACE_WATCH),watch,bench).log
CHECKS_CONFIG_RACE_MODELS := $(CHECKS_SRAM_MODELS) tb/models/sg13g2_slgcp_1.v \
	$(if $(CHECKS_CONFIG_RACE_WATCH),scripts/config_race/capture_watch.sv)

$(CHECKS_CONFIG_RACE_OBJ)/bench: $(CHECKS_RTL) tb/brx_tb.sv $(CHECKS_CONFIG_RACE_MODELS)
	@mkdir -p $(CHECKS_CONFIG_RACE_DIR)
	@test -n "$(CHECKS_RTL)" || (echo "config race: no RTL files from design.json"; exit 1)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
		--top-module brx_tb --Mdir $(CHECKS_CONFIG_RACE_OBJ) -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		-Itb -Irtl -I. $(CHECKS_CONFIG_RACE_MODELS) $(CHECKS_RTL) tb/brx_tb.sv \
		> $(CHECKS_CONFIG_RACE_OBJ).log 2>&1 || (tail -30 $(CHECKS_CONFIG_RACE_OBJ).log; exit 1)

# Every failed assertion is reported rather than only the first, so the error limit is raised.
check-config-race: $(CHECKS_CONFIG_RACE_OBJ)/bench
	$< $(CHECKS_CONFIG_RACE_ARGS) +verilator+seed+1 +verilator+error+limit+100 +test=config_race +period_ns=7.353 \
		> $(CHECKS_CONFIG_RACE_LOG) 2>&1; \
		status=$$?; grep "^\[config_race\]\|^BENCH\|Assertion failed\|^watch" $(CHECKS_CONFIG_RACE_LOG); \
		last=$$(grep -v "^- \|^$$" $(CHECKS_CONFIG_RACE_LOG) | tail -1); \
		test $$status -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q "Assertion failed" $(CHECKS_CONFIG_RACE_LOG)
