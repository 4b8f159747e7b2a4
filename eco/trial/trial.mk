# Trial of a metal-only ECO with the spare cells, on a copy of the released final database
# The project's Makefile hands its targets eco-trial and eco-trial-signoff to this file
# once build/flow/final.odb stands, so that the flow's own rules, run again with the
# trial's folder as FLOW_DIR, do not meet these.
#
# make eco-trial          the edits, routed, with the GDS streamed by the flow's own rule
# make eco-trial-signoff  the sign-off tool on the trial: frozen against the released
#                         database, equivalence, structure, crossings, layout, DRC and LVS,
#                         and timing; then the project's keep-out, outline and clock checks
#                         and the edited paths at slow and fast
# Nothing here writes to build/flow.

SIGNOFF_JOBS ?= 8
ECO_TRIAL_DIR := build/eco-trial
ECO_TRIAL_THREADS ?= 6
ECO_TRIAL_ONLY := frozen,equiv,structure,crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

.PHONY: eco-trial eco-trial-signoff

eco-trial: $(ECO_TRIAL_DIR)/final.gds

$(ECO_TRIAL_DIR)/final.odb: build/flow/final.odb eco/trial/eco_trial.tcl eco/load.tcl
	rm -rf $(ECO_TRIAL_DIR)/final.* $(ECO_TRIAL_DIR)/reports $(ECO_TRIAL_DIR)/signoff
	mkdir -p $(ECO_TRIAL_DIR)/logs $(ECO_TRIAL_DIR)/reports
	ECO_START=build/flow/final.odb FLOW_DIR=$(ECO_TRIAL_DIR) openroad -no_init -no_splash \
		-threads $(ECO_TRIAL_THREADS) -exit -log $(ECO_TRIAL_DIR)/logs/eco_trial.log eco/trial/eco_trial.tcl

# The flow's own stream-out rule, with the trial's folder
$(ECO_TRIAL_DIR)/final.gds: $(ECO_TRIAL_DIR)/final.odb
	$(MAKE) --no-print-directory -f Makefile FLOW_DIR=$(ECO_TRIAL_DIR) -o $(ECO_TRIAL_DIR)/final.def $@

# The sign-off configuration of the trial: the release's, with the trial's database and
# GDS and the [frozen] table
$(ECO_TRIAL_DIR)/brx_eco_trial.toml: signoff/brx.toml eco/trial/frozen.toml
	@mkdir -p $(dir $@)
	sed -e 's#^odb = "build/flow/final.odb"$$#odb = "$(ECO_TRIAL_DIR)/final.odb"#' \
		-e 's#^gds = "build/flow/final.gds"$$#gds = "$(ECO_TRIAL_DIR)/final.gds"#' signoff/brx.toml > $@.tmp
	grep -q '^odb = "$(ECO_TRIAL_DIR)/final.odb"$$' $@.tmp && grep -q '^gds = "$(ECO_TRIAL_DIR)/final.gds"$$' $@.tmp
	cat eco/trial/frozen.toml >> $@.tmp
	mv $@.tmp $@

eco-trial-signoff: $(ECO_TRIAL_DIR)/final.gds $(ECO_TRIAL_DIR)/brx_eco_trial.toml
	@status=0; \
	signoff run $(ECO_TRIAL_DIR)/brx_eco_trial.toml --only $(ECO_TRIAL_ONLY) -j $(SIGNOFF_JOBS) \
		--out $(ECO_TRIAL_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory -f eco/checks.mk ECO_DIR=$(ECO_TRIAL_DIR) ECO_NETS='eco_trial_*' ECO_NET_COUNT=4 \
		ECO_THREADS=$(ECO_TRIAL_THREADS) eco-checks || status=1; \
	test $$status -eq 0
