# Physical flow: ORFS synthesis, then our own OpenROAD stages through fill and stream-out.

FLOW_DIR := build/flow
FLOW_THREADS ?= 6
FLOW_ORFS_WORK := $(abspath $(FLOW_DIR)/orfs)
FLOW_ORFS_NETLIST := $(FLOW_ORFS_WORK)/results/ihp-sg13g2/brx/base/1_2_yosys.v
FLOW_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
# The constraints source the sign-off's port budget helper, so it is an input of every stage.
FLOW_SDC := constraints/brx_func.sdc constraints/brx_shift.sdc /opt/signoff/sdc.tcl
export FLOW_DIR

.PHONY: flow-synth flow-place flow-report flow-cts flow-groute flow-route flow-eco flow-final flow-picture flow-checks \
	flow-checks-fault flow-checks-caps-fault check-floorplan check-floorplan-routed check-floorplan-fault check-floorplan-routed-fault \
	check-early-modes check-early-modes-fault check-clocks check-clocks-fault check-keepout check-keepout-fault \
	ci-flow flow-clean flow-hold-report flow-pair-report check-kit-drc check-kit-drc-fault check-gds-outline \
	check-gds-outline-fault check-kit-drc-abutment FORCE

# Stamps
# Every stage depends on a stamp that holds the hash of its inputs and is rewritten
# only when that hash changes. A fresh checkout gives every source a new date, and
# the stamps keep make from redoing stages whose inputs read the same.
FLOW_STAMP := bash flow/scripts/stamp.sh
FLOW_STAGES := floorplan macros keepout pins rows scan pdn clkgen global_place chains detail_place spares repair_timing \
	cts clock_balance cts_repair cts_hold global_route route antennas clock_rebalance eco eco_hold hold_shift final

$(FLOW_DIR)/stamps/synth: FORCE
	@$(FLOW_STAMP) $@ design.json flow/config.mk flow/scripts/synth_canonicalize.tcl constraints/brx_func.sdc $(FLOW_RTL)

$(FLOW_DIR)/stamps/global_route: FORCE
	@$(FLOW_STAMP) $@ flow/scripts/global_route.tcl flow/scripts/report.tcl flow/scripts/load.tcl $(FLOW_SDC)

$(FLOW_DIR)/stamps/cts_hold: FORCE
	@$(FLOW_STAMP) $@ flow/scripts/cts_hold.tcl flow/scripts/eco_procs.tcl flow/scripts/setup_guard.tcl \
		flow/scripts/parasitics.tcl flow/scripts/load.tcl $(FLOW_SDC)

$(FLOW_DIR)/stamps/spares: FORCE
	@$(FLOW_STAMP) $@ flow/scripts/spares.tcl flow/scripts/register_clock.tcl flow/scripts/load.tcl $(FLOW_SDC)

$(FLOW_DIR)/stamps/eco: FORCE
	@$(FLOW_STAMP) $@ flow/scripts/eco.tcl flow/scripts/eco_procs.tcl flow/scripts/extract.tcl \
		flow/scripts/parasitics.tcl flow/scripts/load.tcl $(FLOW_SDC)

$(FLOW_DIR)/stamps/clock_rebalance: FORCE
	@$(FLOW_STAMP) $@ flow/scripts/clock_rebalance.tcl flow/scripts/eco_procs.tcl flow/scripts/extract.tcl \
		flow/scripts/parasitics.tcl flow/scripts/load.tcl $(FLOW_SDC)

$(FLOW_DIR)/stamps/eco_hold: FORCE
	@$(FLOW_STAMP) $@ flow/scripts/eco_hold.tcl flow/scripts/eco_procs.tcl flow/scripts/setup_guard.tcl \
		flow/scripts/extract.tcl flow/scripts/parasitics.tcl flow/scripts/load.tcl $(FLOW_SDC)

$(FLOW_DIR)/stamps/hold_shift: FORCE
	@$(FLOW_STAMP) $@ flow/scripts/hold_shift.tcl flow/scripts/eco_procs.tcl flow/scripts/setup_guard.tcl \
		flow/scripts/extract.tcl flow/scripts/parasitics.tcl flow/scripts/load.tcl $(FLOW_SDC)

$(FLOW_DIR)/stamps/pins: FORCE
	@$(FLOW_STAMP) $@ flow/scripts/pins.tcl flow/pin_table.csv flow/scripts/straps.tcl flow/scripts/load.tcl $(FLOW_SDC)

$(FLOW_DIR)/stamps/pdn: FORCE
	@$(FLOW_STAMP) $@ flow/scripts/pdn.tcl flow/scripts/straps.tcl flow/scripts/load.tcl $(FLOW_SDC)

$(FLOW_DIR)/stamps/%: FORCE
	@$(FLOW_STAMP) $@ flow/scripts/$*.tcl flow/scripts/load.tcl $(FLOW_SDC)

FORCE:

.PRECIOUS: $(addprefix $(FLOW_DIR)/stamps/,synth $(FLOW_STAGES))

# Synthesis
# ORFS judges its own steps by date, so its results go whenever our stamp changes.
flow-synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/stamps/synth
	@mkdir -p $(FLOW_DIR)/reports
	rm -rf $(FLOW_ORFS_WORK)/results $(FLOW_ORFS_WORK)/logs $(FLOW_ORFS_WORK)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_ORFS_WORK) \
		NUM_CORES=$(FLOW_THREADS) DESIGN_FILES="$(FLOW_RTL)" $(FLOW_ORFS_NETLIST)
	cp $(FLOW_ORFS_WORK)/reports/ihp-sg13g2/brx/base/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt
	cp $(FLOW_ORFS_NETLIST) $@

# Floorplan to global route, one database a stage
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v
$(FLOW_DIR)/macros.odb: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/keepout.odb: $(FLOW_DIR)/macros.odb
$(FLOW_DIR)/pins.odb: $(FLOW_DIR)/keepout.odb
$(FLOW_DIR)/rows.odb: $(FLOW_DIR)/pins.odb
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/rows.odb
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/scan.odb
$(FLOW_DIR)/clkgen.odb: $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/clkgen.odb
$(FLOW_DIR)/chains.odb: $(FLOW_DIR)/global_place.odb
$(FLOW_DIR)/detail_place.odb: $(FLOW_DIR)/chains.odb
$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/detail_place.odb
$(FLOW_DIR)/repair_timing.odb: $(FLOW_DIR)/spares.odb
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/repair_timing.odb
$(FLOW_DIR)/clock_balance.odb: $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/cts_repair.odb: $(FLOW_DIR)/clock_balance.odb
$(FLOW_DIR)/cts_hold.odb: $(FLOW_DIR)/cts_repair.odb
$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/cts_hold.odb
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/global_route.odb
$(FLOW_DIR)/antennas.odb: $(FLOW_DIR)/route.odb
$(FLOW_DIR)/clock_rebalance.odb: $(FLOW_DIR)/antennas.odb
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/clock_rebalance.odb
$(FLOW_DIR)/eco_hold.odb: $(FLOW_DIR)/eco.odb
$(FLOW_DIR)/hold_shift.odb: $(FLOW_DIR)/eco_hold.odb
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/hold_shift.odb
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb ;

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/stamps/%
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/$*.log flow/scripts/$*.tcl

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/repair_timing.odb
	cp $< $@

flow-place: $(FLOW_DIR)/placed.odb

# Placed timing at the slow corner by clock pair, ideal clocks
flow-report: $(FLOW_DIR)/placed.odb
	FLOW_MODE=func $(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/report_func.log flow/scripts/report.tcl
	FLOW_MODE=shift $(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/report_shift.log flow/scripts/report.tcl

# Clock trees and global route, outside CI
# The trees are reported per clock at the slow corner, and the routed design by
# clock pair with its congestion.
flow-cts: $(FLOW_DIR)/cts_hold.odb
	FLOW_MODE=func $(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/clocks_func.log flow/scripts/clocks.tcl
	FLOW_MODE=func FLOW_REPORT_STAGE=cts_hold $(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/report_cts_hold_func.log \
		flow/scripts/report.tcl

flow-groute: $(FLOW_DIR)/global_route.odb

# Detailed route, repair on extracted parasitics, fill and stream-out, outside CI
flow-route: $(FLOW_DIR)/route.odb

flow-eco: $(FLOW_DIR)/hold_shift.odb

flow-final: $(FLOW_DIR)/final.gds

# Worst setup path at slow and worst hold path at fast of each clock pair, in each mode,
# with the parasitics of the last sign-off run
FLOW_SIGNOFF_DIR ?= build/signoff/brx
flow-pair-report: $(FLOW_DIR)/final.odb
	for mode in func shift; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		FLOW_MODE=$$mode FLOW_PAIR_CORNER=$$corner FLOW_PAIR_SPEF=$(FLOW_SIGNOFF_DIR)/parasitics/$$corner.spef \
		$(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/pairs_$${mode}_$$corner.log flow/scripts/pair_report.tcl || exit 1; \
	done; done

# Hold buffers of the final database by stage, clock pair and pin kind, in each mode
flow-hold-report: $(FLOW_DIR)/final.odb
	for mode in func shift; do \
		FLOW_MODE=$$mode $(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/hold_report_$$mode.log flow/scripts/hold_report.tcl || exit 1; \
	done

# The GDS is streamed from the final DEF as ORFS does it, with the kit's cell and
# SRAM layouts. The layer file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with only a warning.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_GDS = $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(FLOW_SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

# $(call flow_stream,folder) streams folder/final.gds from folder/final.def.
flow_stream = cp $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(1)/klayout_tech.lef && \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/sg13g2.lyt \
		--output $(1)/klayout.lyt --reference-dir $(1) --map-files $(FLOW_PLATFORM)/sg13g2.map \
		--lef-files $(1)/klayout_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
		$(FLOW_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef && \
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
		klayout -zz -rd design_name=brx -rd in_def=$(1)/final.def -rd in_files="$(FLOW_GDS)" \
		-rd seal_file= -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/stream.log 2>&1 || (tail $(1)/logs/stream.log; exit 1)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def
	$(call flow_stream,$(FLOW_DIR))

# Layout picture
# The GUI draws without a display. It waits for input after an error, so it runs
# under a time limit and must leave the picture behind.
flow-picture: $(FLOW_DIR)/placed.odb
	@mkdir -p $(FLOW_DIR)/logs
	rm -f $(FLOW_DIR)/reports/placed.png
	QT_QPA_PLATFORM=offscreen timeout 900 openroad -no_init -no_splash -gui flow/scripts/picture.tcl \
		> $(FLOW_DIR)/logs/picture.log 2>&1
	test -s $(FLOW_DIR)/reports/placed.png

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

# The cap check must fail on a copy of the constraints whose caps leave out the unit clock
# gates' enables, as release 1.1's did.
flow-checks-caps-fault: $(FLOW_DIR)/placed.odb
	rm -rf $(FLOW_DIR)/fault/caps && mkdir -p $(FLOW_DIR)/fault/caps/constraints
	cp constraints/brx_func.sdc constraints/brx_shift.sdc $(FLOW_DIR)/fault/caps/constraints/
	ln -s $(abspath flow) $(FLOW_DIR)/fault/caps/flow
	sed -i -e 's/-to \[concat \$$d4_registers \$$d4_enables\]/-to $$d4_registers/' \
		-e 's/-to \[concat \$$d2_registers \$$d2_enables\]/-to $$d2_registers/' \
		$(FLOW_DIR)/fault/caps/constraints/brx_func.sdc
	! grep -q "concat" $(FLOW_DIR)/fault/caps/constraints/brx_func.sdc
	cd $(FLOW_DIR)/fault/caps && FLOW_DIR=$(abspath $(FLOW_DIR)) FLOW_MODE=func $(FLOW_OPENROAD) -log checks_func.log \
		flow/scripts/checks.tcl > /dev/null || true
	@if grep "^FAIL divided-clock gate caps" $(FLOW_DIR)/fault/caps/checks_func.log; then \
		echo "cap check failed on the gate enables without the cap, as it must"; \
	elif grep -q "^PASS divided-clock gate caps" $(FLOW_DIR)/fault/caps/checks_func.log; then \
		echo "cap check passed gate enables without the cap"; exit 1; \
	else echo "cap check could not run on the fault copy"; exit 1; fi

check-floorplan: $(FLOW_DIR)/placed.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

# The same with the routed wires of the final database
check-floorplan-routed: $(FLOW_DIR)/placed.odb $(FLOW_DIR)/final.odb
	FLOW_ROUTED=$(FLOW_DIR)/final.odb $(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan_routed.log \
		scripts/check_floorplan.tcl

# The floorplan check must fail on a copy with one bank moved and turned, a spare group
# removed and the die one row taller, and on a copy
# of the route stages in which global route may use TopMetal1.
check-floorplan-fault: $(FLOW_DIR)/placed.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/floorplan_fault.log flow/scripts/floorplan_fault.tcl
	@if FLOW_PLACED=$(FLOW_DIR)/fault/placed.odb $(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan_fault.log \
		scripts/check_floorplan.tcl > /dev/null; then echo "floorplan check passed a moved macro"; exit 1; \
	elif grep "^FAIL bank 1" $(FLOW_DIR)/logs/check_floorplan_fault.log && \
		grep "^FAIL spare groups .*c3r2" $(FLOW_DIR)/logs/check_floorplan_fault.log && \
		grep "^FAIL die outline" $(FLOW_DIR)/logs/check_floorplan_fault.log; then \
		echo "floorplan check failed on the moved macro, the region without spares and the taller die, as it must"; \
	else echo "floorplan check did not fail on all three faults"; exit 1; fi
	rm -rf $(FLOW_DIR)/fault/scripts && mkdir -p $(FLOW_DIR)/fault/scripts
	cp flow/scripts/global_route.tcl flow/scripts/route.tcl flow/scripts/antennas.tcl flow/scripts/eco.tcl \
		flow/scripts/eco_procs.tcl $(FLOW_DIR)/fault/scripts/
	sed -i 's/-signal Metal2-Metal5/-signal Metal2-TopMetal1/' $(FLOW_DIR)/fault/scripts/global_route.tcl
	@if FLOW_ROUTE_SCRIPTS=$(FLOW_DIR)/fault/scripts $(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan_layers.log \
		scripts/check_floorplan.tcl > /dev/null; then echo "floorplan check passed routing on TopMetal1"; exit 1; \
	elif grep "^FAIL layers in global_route.tcl" $(FLOW_DIR)/logs/check_floorplan_layers.log; then \
		echo "floorplan check failed on routing layers up to TopMetal1, as it must"; \
	else echo "floorplan check could not run on the route stages' copy"; exit 1; fi

# The routed check must fail on a copy of the final database with a signal net on
# TopMetal1 and on Metal1 outside its cells.
check-floorplan-routed-fault: $(FLOW_DIR)/placed.odb $(FLOW_DIR)/final.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/routing_fault.log flow/scripts/routing_fault.tcl
	@if FLOW_ROUTED=$(FLOW_DIR)/fault/routed.odb $(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan_routed_fault.log \
		scripts/check_floorplan.tcl > /dev/null; then echo "floorplan check passed a signal on TopMetal1 and Metal1"; exit 1; \
	elif grep "^FAIL signals up to Metal5" $(FLOW_DIR)/logs/check_floorplan_routed_fault.log && \
		grep "^FAIL Metal1 pin access only" $(FLOW_DIR)/logs/check_floorplan_routed_fault.log; then \
		echo "floorplan check failed on the signal on TopMetal1 and Metal1, as it must"; \
	else echo "floorplan check could not run on the routed copy"; exit 1; fi

# Clock trees and keep-out of the routed design, against the specification's targets
# The clock check loads one corner and one mode a session. Skew and insertion delay
# are held at slow in functional mode, and reported at fast and in shift mode, where
# only a figure that cannot be measured fails the session. All three run before the
# target gives its verdict, and a log without its closing line fails it.
FLOW_CLOCKS_STAGE ?= final
FLOW_CLOCKS_CHECK = FLOW_CLOCKS_STAGE=$(FLOW_CLOCKS_STAGE) $(FLOW_OPENROAD)
check-clocks: $(FLOW_DIR)/$(FLOW_CLOCKS_STAGE).odb
	@status=0; \
	FLOW_CLOCKS_MODE=func FLOW_CLOCKS_CORNER=slow $(FLOW_CLOCKS_CHECK) -log $(FLOW_DIR)/logs/check_clocks.log \
		scripts/check_clocks.tcl > /dev/null || status=1; \
	for session in func_fast shift_slow; do \
		FLOW_CLOCKS_MODE=$${session%_*} FLOW_CLOCKS_CORNER=$${session#*_} $(FLOW_CLOCKS_CHECK) \
			-log $(FLOW_DIR)/logs/check_clocks_$$session.log scripts/check_clocks.tcl > /dev/null || status=1; \
	done; \
	for log in check_clocks check_clocks_func_fast check_clocks_shift_slow; do \
		sed -n '/^Clock trees at/,/^check_clocks:/p' $(FLOW_DIR)/logs/$$log.log | grep -v "^  u_.*u_macro  "; \
		grep -q "^check_clocks: \(PASS\|REPORTED\)" $(FLOW_DIR)/logs/$$log.log || status=1; \
	done; \
	exit $$status

# The clock check must fail on each bad input, and for the reason the input was made
# for: the faulted leaf or clock pin must be the late side of the pair that misses in
# the figure the fault aims at.
# delayed_leaf slows one clk_rx leaf until its registers' pair with the derates is over
# the limit while the average of early and late may stay under it; leaf makes a leaf
# buffer 20 times slower; sram puts a delay cell in front of an SRAM clock pin; and
# crossing delays the latest capturing register of the clk_rx_d2 to clk_rx_d4 crossing.
check-clocks-fault: $(FLOW_DIR)/$(FLOW_CLOCKS_STAGE).odb
	@for fault in delayed_leaf leaf sram crossing; do \
		log=$(FLOW_DIR)/logs/check_clocks_$$fault.log; \
		if FLOW_CLOCKS_FAULT=$$fault $(FLOW_CLOCKS_CHECK) -log $$log scripts/check_clocks.tcl > /dev/null; then \
			echo "clock check passed the $$fault fault"; exit 1; \
		fi; \
		at=$$(sed -n 's/^fault at: //p' $$log); \
		if ! grep -q "^check_clocks: FAIL" $$log || test -z "$$at"; then \
			echo "clock check could not run with the $$fault fault"; exit 1; \
		fi; \
		case $$fault in crossing) figure="clk_rx_d2 > clk_rx_d4 data";; sram) figure="clk_rx[_d24]*";; *) figure=clk_rx;; esac; \
		grep "^fault:" $$log; grep -E "^[a-z_]+ .* MISSED" $$log; \
		if grep -E "^  $$figure MISSED: late" $$log | grep -F -e "late $$at " -e "under $$at, early"; then \
			echo "clock check failed on the $$fault fault, at $$at, as it must"; \
		else echo "clock check failed with the $$fault fault, but not at $$at"; exit 1; fi; \
	done

check-keepout: $(FLOW_DIR)/final.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/check_keepout.log scripts/check_keepout.tcl

# The keep-out check must fail on a copy with one cell moved into the square and a Metal5
# wire across it. It lists every finding beside the database it reads.
check-keepout-fault: $(FLOW_DIR)/final.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/keepout_fault.log flow/scripts/keepout_fault.tcl
	@if FLOW_KEEPOUT_DB=$(FLOW_DIR)/fault/keepout.odb $(FLOW_OPENROAD) -log $(FLOW_DIR)/logs/check_keepout_fault.log \
		scripts/check_keepout.tcl > /dev/null; then echo "keep-out check passed a cell and a Metal5 wire in the square"; exit 1; \
	elif grep "^cell " $(FLOW_DIR)/fault/keepout_keepout.txt && \
		grep "^Metal5 wire of net keepout_fault_metal5" $(FLOW_DIR)/fault/keepout_keepout.txt; then \
		echo "keep-out check failed on the cell and the Metal5 wire in the square, as it must"; \
	else echo "keep-out check missed the cell or the Metal5 wire in the square"; exit 1; fi

# Every shape of the final GDS, SRAM and cell layouts included, inside the die outline of the DEF
check-gds-outline: $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_gds_outline.py $< $(FLOW_DIR)/final.def brx

# The outline check must fail on a copy with one Metal5 shape 1 um past the east edge.
check-gds-outline-fault: $(FLOW_DIR)/final.gds
	@mkdir -p $(FLOW_DIR)/fault
	$(PYTHON_EXE) scripts/gds_outline_fault.py $< $(FLOW_DIR)/final.def brx $(FLOW_DIR)/fault/outline.gds
	@if $(PYTHON_EXE) scripts/check_gds_outline.py $(FLOW_DIR)/fault/outline.gds $(FLOW_DIR)/final.def brx \
		> $(FLOW_DIR)/logs/check_gds_outline_fault.log; then echo "outline check passed a shape past the east edge"; exit 1; \
	elif grep "outline_fault$$" $(FLOW_DIR)/logs/check_gds_outline_fault.log; then \
		echo "outline check failed on the shape past the east edge, as it must"; \
	else echo "outline check missed the shape past the east edge"; exit 1; fi

# The kit's NWell and Metal tables on the final GDS
# The sign-off's DRC reads the SRAM layouts as black boxes, and so cannot see the space
# between two of them; the kit's full deck found NW.b and M2.b markers where two replay
# banks abutted (record "Decap cells as fill"). These two tables take about 8 minutes
# on the whole block. The deck exits non-zero on any marker, so its own status is left
# to the count, which fails on a marker, a missing report or an unfinished run.
FLOW_KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
FLOW_KIT_TABLES = --table=nwell --table=metaln --mp=1
check-kit-drc: $(FLOW_DIR)/final.gds
	rm -rf $(FLOW_DIR)/kit_drc
	-$(PYTHON_EXE) $(FLOW_KIT_DRC) --path=$(abspath $<) --topcell=brx $(FLOW_KIT_TABLES) \
		--run_dir=$(abspath $(FLOW_DIR)/kit_drc) > $(FLOW_DIR)/logs/kit_drc.log 2>&1
	python3 scripts/kit_drc_count.py $(FLOW_DIR)/kit_drc/final_brx_nwell_metaln.lyrdb \
		$(FLOW_DIR)/kit_drc/final_brx_nwell_metaln.log

# The same tables on two SRAMs back to back: abutting, as rows 2 and 3 stood before, the
# check must fail; 2 um apart, as they stand now, it must pass.
FLOW_KIT_PAIR = $(FLOW_DIR)/fault/kit_drc
check-kit-drc-fault:
	rm -rf $(FLOW_KIT_PAIR) && mkdir -p $(FLOW_KIT_PAIR)
	for gap in 0 2; do \
		$(PYTHON_EXE) scripts/kit_drc_pair.py $(FLOW_SRAM)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $$gap \
			$(FLOW_KIT_PAIR)/pair$$gap.gds || exit 1; \
		$(PYTHON_EXE) $(FLOW_KIT_DRC) --path=$(abspath $(FLOW_KIT_PAIR))/pair$$gap.gds --topcell=pair $(FLOW_KIT_TABLES) \
			--run_dir=$(abspath $(FLOW_KIT_PAIR))/run$$gap > $(FLOW_KIT_PAIR)/run$$gap.log 2>&1; \
	done
	@if python3 scripts/kit_drc_count.py $(FLOW_KIT_PAIR)/run0/pair0_pair_nwell_metaln.lyrdb \
		$(FLOW_KIT_PAIR)/run0/pair0_pair_nwell_metaln.log; then \
		echo "kit deck check passed two abutting SRAMs"; exit 1; \
	else echo "kit deck check failed on two abutting SRAMs, as it must"; fi
	python3 scripts/kit_drc_count.py $(FLOW_KIT_PAIR)/run2/pair2_pair_nwell_metaln.lyrdb \
		$(FLOW_KIT_PAIR)/run2/pair2_pair_nwell_metaln.log

# The kit's NWell and Metal tables on the block with neighbours abutting its outline
# The tables of check-kit-drc, with Metal1 and TopMetal1 added, since the edge rails and
# their via stacks are the shapes that reach the outline. The tables run as parallel
# processes of one thread each and take about 15 minutes.
FLOW_ABUTMENT = $(FLOW_DIR)/abutment
FLOW_ABUTMENT_TABLES = nwell metal1 metaln topmetal1
check-kit-drc-abutment: $(FLOW_DIR)/final.gds
	rm -rf $(FLOW_ABUTMENT) && mkdir -p $(FLOW_ABUTMENT)
	$(PYTHON_EXE) scripts/kit_drc_abutment.py $< $(FLOW_DIR)/final.def brx $(FLOW_ABUTMENT)/abutment.gds
	-$(PYTHON_EXE) $(FLOW_KIT_DRC) --path=$(abspath $(FLOW_ABUTMENT))/abutment.gds --topcell=abutment \
		$(addprefix --table=,$(FLOW_ABUTMENT_TABLES)) --mp=3 --density_thr=1 --run_dir=$(abspath $(FLOW_ABUTMENT))/run \
		> $(FLOW_DIR)/logs/kit_drc_abutment.log 2>&1
	$(PYTHON_EXE) scripts/kit_drc_seams.py $(FLOW_DIR)/final.def abutment $(FLOW_ABUTMENT)/run/abutment_abutment_full.lyrdb \
		$(foreach table,$(FLOW_ABUTMENT_TABLES),$(FLOW_ABUTMENT)/run/abutment_abutment_$(table).log)

ci-flow: flow-checks check-floorplan flow-report
	signoff run signoff/brx.toml --early $(FLOW_DIR)/placed.odb
	$(MAKE) check-early-modes

# The early run must have judged the constraints of both modes.
FLOW_EARLY_REPORT ?= build/signoff/brx.early/report.json
check-early-modes:
	python3 -c 'import json, sys; \
		items = json.load(open(sys.argv[1]))["checks"]["constrained"]["items"]; \
		modes = sorted({item["name"].split("/")[1] for item in items if item["name"].startswith("endpoints/")}); \
		print("early sign-off judged modes:", " ".join(modes)); \
		sys.exit(modes != ["func", "shift"])' $(FLOW_EARLY_REPORT)

# The mode check must fail on a copy of the early report without shift mode.
check-early-modes-fault:
	@mkdir -p $(FLOW_DIR)/fault
	python3 -c 'import json, sys; \
		report = json.load(open(sys.argv[1])); \
		check = report["checks"]["constrained"]; \
		check["items"] = [item for item in check["items"] if not item["name"].endswith("/shift")]; \
		json.dump(report, open(sys.argv[2], "w"))' $(FLOW_EARLY_REPORT) $(FLOW_DIR)/fault/early_report.json
	@if $(MAKE) --no-print-directory check-early-modes FLOW_EARLY_REPORT=$(FLOW_DIR)/fault/early_report.json; then \
		echo "mode check passed a report without shift mode"; exit 1; \
	else echo "mode check failed on the report without shift mode, as it must"; fi

flow-clean:
	rm -rf $(FLOW_DIR)
