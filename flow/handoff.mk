# Hand-off views for chip integration, written from the final routed database

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 3 -exit
HANDOFF_STA = sta -no_init -no_splash -exit
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/brx_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/brx_$(corner).spef)
HANDOFF_SDCS := $(HANDOFF_DIR)/sdc/brx_func.sdc $(HANDOFF_DIR)/sdc/brx_shift.sdc
HANDOFF_VIEWS := $(HANDOFF_DIR)/brx.lef $(HANDOFF_DIR)/verilog/brx.v $(HANDOFF_DIR)/verilog/brx_lvs.v \
	$(HANDOFF_DIR)/brx_pins.csv
HANDOFF_ALL := $(HANDOFF_DIR)/brx.gds $(HANDOFF_VIEWS) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
	$(HANDOFF_DIR)/brx_notes.txt
export HANDOFF_DIR

.PHONY: handoff handoff-check handoff-fault handoff-compare

handoff: handoff-check

$(HANDOFF_DIR)/brx.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	cp $< $@

# Parasitics
# One extraction at nominal capacitance, as the ECO stages take it, with copies scaled
# to the sign-off's slow and fast capacitance.
$(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb flow/scripts/extract.tcl
	@mkdir -p $(FLOW_DIR)/logs
	FLOW_EXTRACT_STAGE=final $(HANDOFF_OPENROAD) -log $(FLOW_DIR)/logs/extract_final.log flow/scripts/extract.tcl \
		> /dev/null

$(FLOW_DIR)/final.slow.spef $(FLOW_DIR)/final.fast.spef: $(FLOW_DIR)/final.spef ;

$(HANDOFF_DIR)/spef/brx_slow_1p08V_125C.spef: $(FLOW_DIR)/final.slow.spef
$(HANDOFF_DIR)/spef/brx_typ_1p20V_25C.spef: $(FLOW_DIR)/final.spef
$(HANDOFF_DIR)/spef/brx_fast_1p32V_m40C.spef: $(FLOW_DIR)/final.fast.spef

$(HANDOFF_SPEFS):
	@mkdir -p $(dir $@)
	cp $< $@

# Constraints
# The port budgets count from the reference registers' clock arrival, measured in one
# session per mode and corner as the sign-off does it.
$(HANDOFF_WORK)/arrival_%.tcl: $(FLOW_DIR)/final.odb $(HANDOFF_SPEFS) flow/handoff/arrival.tcl \
		flow/handoff/corner.tcl $(FLOW_SDC)
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/arrival_$*.log flow/handoff/arrival.tcl > /dev/null

$(HANDOFF_DIR)/sdc/brx_%.sdc: constraints/brx_%.sdc flow/handoff/sdc.tcl \
		$(HANDOFF_WORK)/arrival_%_slow_1p08V_125C.tcl $(HANDOFF_WORK)/arrival_%_fast_1p32V_m40C.tcl
	@mkdir -p $(dir $@)
	tclsh flow/handoff/sdc.tcl $*

$(HANDOFF_WORK)/brx_func_model.sdc: $(HANDOFF_DIR)/sdc/brx_func.sdc ;

.SECONDARY: $(foreach mode,func shift,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(HANDOFF_WORK)/arrival_$(mode)_$(corner).tcl))

# Timing models, one session a corner
# With several corners loaded, a model takes the slow corner's clock-to-output at
# every corner.
$(HANDOFF_DIR)/lib/brx_%.lib: $(FLOW_DIR)/final.odb $(HANDOFF_DIR)/spef/brx_%.spef $(HANDOFF_WORK)/brx_func_model.sdc \
		flow/handoff/model.tcl flow/handoff/corner.tcl
	@mkdir -p $(dir $@)
	HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/model_$*.log flow/handoff/model.tcl > /dev/null

# Abstract, netlists and pin order
# The pin table is committed under flow/, and a missing table stops the target here.
$(HANDOFF_VIEWS) &: $(FLOW_DIR)/final.odb flow/pin_table.csv flow/handoff/views.tcl
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS) $(HANDOFF_DIR)/verilog
	$(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/views.log flow/handoff/views.tcl > /dev/null

# Notes for integration
$(HANDOFF_WORK)/note_gds.txt: $(HANDOFF_DIR)/brx.gds flow/handoff/gds_sram.py
	klayout -b -r flow/handoff/gds_sram.py -rd gds=$< -rd kit_gds=$(FLOW_SRAM)/gds/$(HANDOFF_SRAM).gds \
		-rd sram=$(HANDOFF_SRAM) -rd note=$@ > $(HANDOFF_LOGS)/gds_sram.log 2>&1 || (cat $(HANDOFF_LOGS)/gds_sram.log; exit 1)

$(HANDOFF_DIR)/brx_notes.txt: $(HANDOFF_WORK)/note_gds.txt $(HANDOFF_VIEWS) $(HANDOFF_LIBS) $(HANDOFF_SDCS)
	{ echo "brx hand-off views from $(FLOW_DIR)/final.odb, written by make handoff at commit $$(git rev-parse --short HEAD)"; \
	  for note in gds views model_slow_1p08V_125C model_typ_1p20V_25C model_fast_1p32V_m40C; do \
		echo; cat $(HANDOFF_WORK)/note_$$note.txt || exit 1; done; echo; \
	  echo "Constraints sdc/brx_func.sdc and sdc/brx_shift.sdc count every port delay from the clock edge at the"; \
	  echo "port, with the block's clock arrival folded in. Their comments name the reference registers."; \
	} > $@.part && mv $@.part $@

# Read-back
# The abstract, both netlists, the three models, the pin table and the pin order must
# name the same ports, and each mode's SDC must read onto the netlist without a warning.
handoff-check: $(HANDOFF_ALL)
	$(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/check_views.log flow/handoff/check_views.tcl > /dev/null; \
		status=$$?; grep -v "^\[INFO" $(HANDOFF_LOGS)/check_views.log; test $$status -eq 0 && \
		! grep -q "^\[WARNING" $(HANDOFF_LOGS)/check_views.log
	for mode in func shift; do \
		HANDOFF_MODE=$$mode $(HANDOFF_STA) flow/handoff/check_sdc.tcl > $(HANDOFF_LOGS)/check_sdc_$$mode.log 2>&1 \
			|| { cat $(HANDOFF_LOGS)/check_sdc_$$mode.log; exit 1; }; \
		! grep -E "^(Warning|Error)" $(HANDOFF_LOGS)/check_sdc_$$mode.log || exit 1; \
		tail -1 $(HANDOFF_LOGS)/check_sdc_$$mode.log; \
	done

# The read-back must fail on a copy of the abstract with one pin renamed, and on a copy
# of the functional SDC that names that pin wrongly.
handoff-fault: $(HANDOFF_ALL)
	@rm -rf $(HANDOFF_DIR)/fault && mkdir -p $(HANDOFF_DIR)/fault
	sed -e 's/^  PIN rx_valid$$/  PIN rx_valid_renamed/' -e 's/^  END rx_valid$$/  END rx_valid_renamed/' \
		$(HANDOFF_DIR)/brx.lef > $(HANDOFF_DIR)/fault/brx.lef
	@HANDOFF_LEF=$(HANDOFF_DIR)/fault/brx.lef $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/fault/check_views.log \
		flow/handoff/check_views.tcl > /dev/null; status=$$?; \
	grep -v "^\[INFO" $(HANDOFF_DIR)/fault/check_views.log; \
	if [ $$status -eq 0 ]; then echo "view check passed an abstract with a renamed pin"; exit 1; \
	elif grep -q "^hand-off views disagree" $(HANDOFF_DIR)/fault/check_views.log; then \
		echo "view check failed on the renamed pin, as it must"; \
	else echo "view check could not run on the fault copy"; exit 1; fi
	sed -e 's/\brx_valid\b/rx_valid_renamed/' $(HANDOFF_DIR)/sdc/brx_func.sdc > $(HANDOFF_DIR)/fault/brx_func.sdc
	@HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_DIR)/fault/brx_func.sdc $(HANDOFF_STA) flow/handoff/check_sdc.tcl \
		> $(HANDOFF_DIR)/fault/check_sdc_func.log 2>&1; \
	if grep -E "^Warning.*rx_valid_renamed.* not found" $(HANDOFF_DIR)/fault/check_sdc_func.log; then \
		echo "SDC check failed on the renamed port, as it must"; \
	else echo "SDC check passed a renamed port"; exit 1; fi

# Model against flat timing
# Each port group's worst setup, hold and clock-to-output in the model against the flat
# routed timing of the committed SDC, with and without its derates, and against the
# stand-alone SDC, at each corner. Outside the hand-off target.
handoff-compare: $(HANDOFF_ALL)
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
		for variant in committed noderate standalone; do \
			HANDOFF_CORNER=$$corner HANDOFF_COMPARE=$$variant $(HANDOFF_OPENROAD) \
				-log $(HANDOFF_LOGS)/compare_$${corner}_$$variant.log flow/handoff/compare.tcl > /dev/null || exit 1; \
			echo "$$corner, $$variant SDC:"; cat $(HANDOFF_DIR)/compare/brx_$${corner}_$$variant.txt; \
		done; \
	done
