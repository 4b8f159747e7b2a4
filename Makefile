# brx: build, test and sign-off entry points. Every result lands under build/.

PYTHON ?= python3
SIGNOFF_JOBS ?= 4

.PHONY: test function units cases signoff-function clean

# What CI runs: the sign-off tool's function checks, the unit benches, and the flow through placement
test: function units ci-flow

function:
	signoff run signoff/brx.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function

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
