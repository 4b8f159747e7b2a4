# ID version 2: a functional metal-only ECO with the spare cells, on a copy of the
# released final database
# The project's Makefile hands its targets to this file once build/flow/final.odb
# stands. Nothing here writes to build/flow.
#
# make eco-version2          the patched sources, their synthesis, the edit with two spare
#                            muxes, routed, and the GDS by the flow's own rule
# make eco-version2-signoff  the sign-off tool on the ECO with the patched RTL and bench
#                            and a [frozen] table against the released database; then the
#                            keep-out, outline, clock and scan shift checks and the paths
#                            through the muxes
# make eco-version2-fault    the equivalence check against the release's synthesis, which
#                            must fail

SIGNOFF_JOBS ?= 8
ECO_V2_DIR := build/eco-version2
ECO_V2_THREADS ?= 6
ECO_V2_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_V2_SOURCES := $(addprefix $(ECO_V2_DIR)/src/,$(ECO_V2_RTL))
ECO_V2_ORFS := $(abspath $(ECO_V2_DIR)/orfs)
ECO_V2_NETLIST := $(ECO_V2_ORFS)/results/ihp-sg13g2/brx/base/1_2_yosys.v
ECO_V2_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_V2_ONLY := design,bench,size,gatesim,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals

.PHONY: eco-version2 eco-version2-signoff eco-version2-fault

eco-version2: $(ECO_V2_DIR)/final.gds $(ECO_V2_DIR)/synth.v

# Patched copy of the RTL, bench and interface description, and a design.json that names it
$(ECO_V2_DIR)/design.json: eco/version2/design.patch design.json $(ECO_V2_RTL) tb/brx_tb.sv doc/interface.rst
	rm -rf $(ECO_V2_DIR)/src
	mkdir -p $(ECO_V2_DIR)/src
	cp -r rtl tb doc $(ECO_V2_DIR)/src/
	patch -d $(ECO_V2_DIR)/src -p1 --no-backup-if-mismatch < eco/version2/design.patch
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
		design["files"] = [sys.argv[1] + "/" + f for f in design["files"]]; \
		design["bench"]["files"] = [sys.argv[1] + "/" + f for f in design["bench"]["files"]]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_V2_DIR)/src $@

# Synthesis of the patched RTL with the release's settings, for the equivalence check
$(ECO_V2_DIR)/synth.v: $(ECO_V2_DIR)/design.json flow/config.mk constraints/brx_func.sdc
	rm -rf $(ECO_V2_ORFS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_V2_ORFS) \
		NUM_CORES=$(ECO_V2_THREADS) DESIGN_FILES="$(ECO_V2_SOURCES)" $(ECO_V2_NETLIST)
	cp $(ECO_V2_NETLIST) $@

$(ECO_V2_DIR)/decode_net.txt: build/flow/final.odb eco/version2/decode.py
	@mkdir -p $(dir $@)
	python3 eco/version2/decode.py build/flow/final.v $(ECO_V2_LIBERTY) > $@.tmp
	mv $@.tmp $@

$(ECO_V2_DIR)/final.odb: build/flow/final.odb $(ECO_V2_DIR)/decode_net.txt eco/version2/eco_version2.tcl \
		eco/load.tcl
	rm -rf $(ECO_V2_DIR)/final.* $(ECO_V2_DIR)/reports $(ECO_V2_DIR)/signoff
	mkdir -p $(ECO_V2_DIR)/logs $(ECO_V2_DIR)/reports
	ECO_START=build/flow/final.odb ECO_DECODE="$$(cat $(ECO_V2_DIR)/decode_net.txt)" FLOW_DIR=$(ECO_V2_DIR) \
		openroad -no_init -no_splash -threads $(ECO_V2_THREADS) -exit -log $(ECO_V2_DIR)/logs/eco_version2.log \
		eco/version2/eco_version2.tcl

# The flow's own stream-out rule, with the ECO's folder
$(ECO_V2_DIR)/final.gds: $(ECO_V2_DIR)/final.odb
	$(MAKE) --no-print-directory -f Makefile FLOW_DIR=$(ECO_V2_DIR) -o $(ECO_V2_DIR)/final.def $@

# The ECO's sign-off configuration: the release's limits and settings, with the patched
# design, the new synthesis, the ECO's database and GDS, and the [frozen] table
$(ECO_V2_DIR)/brx_version2.toml: signoff/brx.toml eco/version2/frozen.toml
	@mkdir -p $(dir $@)
	sed -e 's#^design = "design.json"$$#design = "$(ECO_V2_DIR)/design.json"#' \
		-e 's#^synth = "build/flow/synth.v"$$#synth = "$(ECO_V2_DIR)/synth.v"#' \
		-e 's#^odb = "build/flow/final.odb"$$#odb = "$(ECO_V2_DIR)/final.odb"#' \
		-e 's#^gds = "build/flow/final.gds"$$#gds = "$(ECO_V2_DIR)/final.gds"#' signoff/brx.toml > $@.tmp
	grep -q '^design = "$(ECO_V2_DIR)/design.json"$$' $@.tmp && grep -q '^synth = "$(ECO_V2_DIR)/synth.v"$$' $@.tmp
	grep -q '^odb = "$(ECO_V2_DIR)/final.odb"$$' $@.tmp && grep -q '^gds = "$(ECO_V2_DIR)/final.gds"$$' $@.tmp
	cat eco/version2/frozen.toml >> $@.tmp
	mv $@.tmp $@

eco-version2-signoff: $(ECO_V2_DIR)/final.gds $(ECO_V2_DIR)/synth.v $(ECO_V2_DIR)/brx_version2.toml
	@status=0; \
	signoff run $(ECO_V2_DIR)/brx_version2.toml --only $(ECO_V2_ONLY) -j $(SIGNOFF_JOBS) \
		--out $(ECO_V2_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory -f eco/checks.mk ECO_DIR=$(ECO_V2_DIR) ECO_NETS='eco_version2_*' ECO_NET_COUNT=2 \
		ECO_THREADS=$(ECO_V2_THREADS) eco-checks || status=1; \
	$(MAKE) --no-print-directory -f Makefile FLOW_DIR=$(ECO_V2_DIR) CHECKS_DIR=$(ECO_V2_DIR)/checks \
		CHECKS_SCAN_DB=$(ECO_V2_DIR)/final.odb -o $(ECO_V2_DIR)/final.odb check-scan || status=1; \
	test $$status -eq 0

# The same equivalence check against the release's own synthesis must fail, since the
# ID differs: this shows that the proof above sees the change.
$(ECO_V2_DIR)/brx_version2_release.toml: $(ECO_V2_DIR)/brx_version2.toml
	sed -e 's#^synth = "$(ECO_V2_DIR)/synth.v"$$#synth = "build/flow/synth.v"#' $< > $@.tmp
	grep -q '^synth = "build/flow/synth.v"$$' $@.tmp
	mv $@.tmp $@

eco-version2-fault: $(ECO_V2_DIR)/final.gds $(ECO_V2_DIR)/brx_version2_release.toml
	@if signoff run $(ECO_V2_DIR)/brx_version2_release.toml --only equiv --out $(ECO_V2_DIR)/signoff_release \
		> $(ECO_V2_DIR)/logs/equiv_release.log 2>&1; then \
		tail -3 $(ECO_V2_DIR)/logs/equiv_release.log; echo "equiv passed the ECO against the release's synthesis"; exit 1; \
	elif grep -q "^FAIL  equiv" $(ECO_V2_DIR)/logs/equiv_release.log; then \
		grep "^FAIL  equiv" $(ECO_V2_DIR)/logs/equiv_release.log; \
		echo "equiv failed the ECO against the release's synthesis, as it must"; \
	else tail -5 $(ECO_V2_DIR)/logs/equiv_release.log; echo "equiv could not run against the release's synthesis"; exit 1; fi
