# Unit bench of brx_detect against the bit-true model: make -C tests/unit/detect
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/detect
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CASES := bursts noise window late watchdog anchor

SOURCES := $(ROOT)/rtl/brx_pkg.sv \
           $(ROOT)/rtl/brx_clock_gate.sv \
           $(ROOT)/rtl/brx_sram_2p.sv \
           $(ROOT)/rtl/brx_cordic.sv \
           $(ROOT)/rtl/brx_detect_adder_tree.sv \
           $(ROOT)/rtl/brx_detect_correlator.sv \
           $(ROOT)/rtl/brx_detect_peak.sv \
           $(ROOT)/rtl/brx_detect_estimator.sv \
           $(ROOT)/rtl/brx_detect_sequencer.sv \
           $(ROOT)/rtl/brx_detect.sv \
           $(ROOT)/tb/models/sg13g2_slgcp_1.v \
           $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
           $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
           tb_detect.sv

.PHONY: all vectors compare icarus clean

all: compare icarus

vectors:
	python3 make_vectors.py --out $(BUILD)/vectors $(CASES)

$(BUILD)/obj/Vtb_detect: $(SOURCES)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module tb_detect --Mdir $(BUILD)/obj -o Vtb_detect $(SOURCES)

compare: vectors $(BUILD)/obj/Vtb_detect
	@status=0; \
	for case in $(CASES); do \
	  $(BUILD)/obj/Vtb_detect +vectors=$(BUILD)/vectors/$$case.vec +log=$(BUILD)/vectors/$$case.log \
	    > $(BUILD)/vectors/$$case.sim 2>&1 || { echo "$$case: simulation failed"; cat $(BUILD)/vectors/$$case.sim; status=1; }; \
	  python3 compare.py $(BUILD)/vectors/$$case $(BUILD)/vectors/$$case.log || status=1; \
	done; \
	exit $$status

# Four-state run of the same cases
$(BUILD)/icarus/tb_detect.vvp: $(SOURCES)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -DFUNCTIONAL -o $@ $(SOURCES)

icarus: vectors $(BUILD)/icarus/tb_detect.vvp
	@status=0; \
	for case in $(CASES); do \
	  vvp -n $(BUILD)/icarus/tb_detect.vvp +vectors=$(BUILD)/vectors/$$case.vec +log=$(BUILD)/vectors/$$case.icarus.log \
	    > $(BUILD)/vectors/$$case.icarus.sim 2>&1 || { echo "$$case: simulation failed"; status=1; }; \
	  python3 compare.py $(BUILD)/vectors/$$case $(BUILD)/vectors/$$case.icarus.log || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/obj $(BUILD)/icarus $(BUILD)/vectors
