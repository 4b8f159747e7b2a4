# brx: build, test and sign-off entry points. Every result lands under build/.

PYTHON ?= python3
SIGNOFF_JOBS ?= 8

.PHONY: test function units cases doc-picture clean

# What CI runs: the sign-off tool's function checks, the unit benches, the flow through placement,
# and the scan shift and four-state simulations
test: function units ci-flow check-scan check-four-state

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

# The README's pictures: the placed and the routed layout, scaled down
doc-picture: flow-picture build/flow/final.odb
	FLOW_DIR=build/flow PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui \
		flow/scripts/picture.tcl > build/flow/logs/picture_final.log 2>&1
	convert build/flow/reports/placed.png -resize 640x -colors 64 doc/images/placed.png
	convert build/flow/reports/final.png -resize 640x -colors 64 doc/images/final.png

clean:
	rm -rf build/*

# Trial of a metal-only ECO with the spare cells on a copy of the final database
.PHONY: eco-trial eco-trial-signoff
eco-trial eco-trial-signoff: build/flow/final.odb
	$(MAKE) --no-print-directory -f eco/trial/trial.mk $@

# ID version 2, a functional metal-only ECO with the spare cells, on a copy of the final database
.PHONY: eco-version2 eco-version2-signoff eco-version2-fault
eco-version2 eco-version2-signoff eco-version2-fault: build/flow/final.odb
	$(MAKE) --no-print-directory -f eco/version2/version2.mk $@

include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk
