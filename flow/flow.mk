# Physical flow through placement: ORFS synthesis, then our own OpenROAD stages.

FLOW_DIR := build/flow
FLOW_THREADS ?= 6
FLOW_ORFS_WORK := $(abspath $(FLOW_DIR)/orfs)
FLOW_ORFS_NETLIST := $(FLOW_ORFS_WORK)/results/ihp-sg13g2/brx/base/1_2_yosys.v
FLOW_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_SDC := constraints/brx_func.sdc constraints/brx_shift.sdc
export FLOW_DIR

.PHONY: flow-synth flow-place flow-report flow-checks flow-checks-fault check-floorplan check-floorplan-fault ci-flow flow-clean

# Synthesis
flow-synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/synth.v: design.json $(FLOW_RTL) flow/config.mk
	@mkdir -p $(FLOW_DIR)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_ORFS_WORK) \
		NUM_CORES=$(FLOW_THREADS) DESIGN_FILES="$(FLOW_RTL)" $(FLOW_ORFS_NETLIST)
	cp $(FLOW_ORFS_WORK)/reports/ihp-sg13g2/brx/base/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt
	cp $(FLOW_ORFS_NETLIST) $@

# Floorplan to detailed placement, one database a stage
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v $(FLOW_SDC) flow/config.mk
$(FLOW_DIR)/macros.odb: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/keepout.odb: $(FLOW_DIR)/macros.odb
$(FLOW_DIR)/pins.odb: $(FLOW_DIR)/keepout.odb
$(FLOW_DIR)/rows.odb: $(FLOW_DIR)/pins.odb
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/rows.odb
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/scan.odb
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/chains.odb: $(FLOW_DIR)/global_place.odb
$(FLOW_DIR)/detail_place.odb: $(FLOW_DIR)/chains.odb

$(FLOW_DIR)/%.odb: flow/scripts/%.tcl flow/scripts/load.tcl
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/$*.log flow/scripts/$*.tcl

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/detail_place.odb
	cp $< $@

flow-place: $(FLOW_DIR)/placed.odb

# Placed timing at the slow corner, ideal clocks
flow-report: $(FLOW_DIR)/placed.odb
	FLOW_MODE=func $(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/report_func.log flow/scripts/report.tcl
	FLOW_MODE=shift $(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/report_shift.log flow/scripts/report.tcl

# Constraints, placement and supplies of the placed design
flow-checks: $(FLOW_DIR)/placed.odb
	for mode in func shift; do \
		FLOW_MODE=$$mode $(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/checks_$$mode.log flow/scripts/checks.tcl || exit 1; \
		! grep -E "STA-[0-9]+.*(not found|no match)" $(FLOW_DIR)/logs/checks_$$mode.log || exit 1; \
	done

# The constraint checks must fail on a copy of the constraints that names a missing port.
flow-checks-fault: $(FLOW_DIR)/placed.odb
	rm -rf $(FLOW_DIR)/fault/sdc && mkdir -p $(FLOW_DIR)/fault/sdc/constraints
	cp constraints/brx_func.sdc constraints/brx_shift.sdc $(FLOW_DIR)/fault/sdc/constraints/
	ln -s $(abspath flow) $(FLOW_DIR)/fault/sdc/flow
	sed -i 's/get_ports scan_en]/get_ports scan_enable]/' $(FLOW_DIR)/fault/sdc/constraints/brx_func.sdc
	cd $(FLOW_DIR)/fault/sdc && FLOW_DIR=$(abspath $(FLOW_DIR)) FLOW_MODE=func $(FLOW_OPENROAD) -log checks_func.log \
		flow/scripts/checks.tcl > /dev/null
	@if grep -E "STA-[0-9]+.*(not found|no match)" $(FLOW_DIR)/fault/sdc/checks_func.log; then \
		echo "constraint checks failed on the missing port, as they must"; \
	else echo "constraint checks passed a missing port"; exit 1; fi

check-floorplan: $(FLOW_DIR)/placed.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

# The floorplan check must fail on a copy with one bank moved and turned.
check-floorplan-fault: $(FLOW_DIR)/placed.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/floorplan_fault.log flow/scripts/floorplan_fault.tcl
	@if FLOW_PLACED=$(FLOW_DIR)/fault/placed.odb $(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan_fault.log \
		scripts/check_floorplan.tcl; then echo "floorplan check passed a moved macro"; exit 1; \
	else echo "floorplan check failed on the moved macro, as it must"; fi

ci-flow: flow-checks check-floorplan
	signoff run signoff/brx.toml --early $(FLOW_DIR)/placed.odb

flow-clean:
	rm -rf $(FLOW_DIR)
