# brx: build, test and sign-off entry points. Every result lands under build/.

PYTHON ?= python3
SIGNOFF_JOBS ?= 8

.PHONY: test function units cases doc-picture clean

# What CI runs: the sign-off tool's function checks, the unit benches, the flow through placement,
# the scan shift and four-state simulations, and the rx reset race of the configuration transfer
test: function units ci-flow check-scan check-four-state check-config-race

function:
	signoff run signoff/brx.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/function

units:
	$(PYTHON) tests/unit/front/run.py
	$(PYTHON) tests/unit/derot/run.py
	$(PYTHON) tests/unit/trellis/run.py
	$(PYTHON) tests/unit/back/run.py
	$(MAKE) -C tests/unit/detect

cases:
	$(PYTHON) tests/cases/make_cases.py

clean:
	rm -rf build/*

include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk

# The README's pictures: the placed and the routed layout, scaled down
doc-picture: flow-picture $(FLOW_DIR)/final.odb
	FLOW_DIR=$(FLOW_DIR) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen timeout 900 openroad -no_init -no_splash -gui \
		flow/scripts/picture.tcl > $(FLOW_DIR)/logs/picture_final.log 2>&1
	convert $(FLOW_DIR)/reports/placed.png -resize 640x -colors 64 doc/images/placed.png
	convert $(FLOW_DIR)/reports/final.png -resize 640x -colors 64 doc/images/final.png

# Sign-off
# Builds whatever the checkout lacks, then runs the sign-off tool and every own check on
# the final database. Every part runs even when an earlier one fails, and the target fails
# if any did. The sign-off run has a line of its own, so that make -n does not start it.
# It writes its figures to runs/signoff.csv, which the next run's record check compares with.
.PHONY: signoff own-checks
signoff: $(FLOW_DIR)/final.gds $(FLOW_DIR)/placed.odb
	signoff run signoff/brx.toml -j $(SIGNOFF_JOBS) --record; echo $$? > $(FLOW_DIR)/signoff.status
	status=$$(cat $(FLOW_DIR)/signoff.status 2>/dev/null || echo 1); \
	$(MAKE) --no-print-directory own-checks || status=1; \
	test $$status -eq 0

own-checks: $(FLOW_DIR)/final.gds $(FLOW_DIR)/placed.odb
	@status=0; \
	$(MAKE) --no-print-directory check-clocks || status=1; \
	$(MAKE) --no-print-directory check-keepout || status=1; \
	$(MAKE) --no-print-directory check-floorplan-routed || status=1; \
	$(MAKE) --no-print-directory check-scan CHECKS_SCAN_DB=$(FLOW_DIR)/final.odb || status=1; \
	$(MAKE) --no-print-directory check-four-state || status=1; \
	$(MAKE) --no-print-directory check-config-race || status=1; \
	$(MAKE) --no-print-directory check-kit-drc || status=1; \
	$(MAKE) --no-print-directory check-gds-outline || status=1; \
	$(MAKE) --no-print-directory check-kit-drc-abutment || status=1; \
	test $$status -eq 0
