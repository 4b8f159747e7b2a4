# The project's own checks on an ECO's folder ECO_DIR, and the paths through its new
# nets ECO_NETS (ECO_NET_COUNT of them) at slow and fast, once the sign-off tool has
# extracted them. The trial's and each ECO's make file call it.

ECO_THREADS ?= 6
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f Makefile FLOW_DIR=$(ECO_DIR) -o $(ECO_DIR)/final.odb \
	-o $(ECO_DIR)/final.def -o $(ECO_DIR)/final.gds

.PHONY: eco-checks

eco-checks:
	@status=0; \
	$(ECO_FLOW_MAKE) check-keepout || status=1; \
	$(ECO_FLOW_MAKE) check-gds-outline || status=1; \
	$(ECO_FLOW_MAKE) check-clocks || status=1; \
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		FLOW_DIR=$(ECO_DIR) ECO_CORNER=$$corner ECO_SPEF=$(ECO_DIR)/signoff/parasitics/$$corner.spef \
		ECO_NETS='$(ECO_NETS)' ECO_NET_COUNT=$(ECO_NET_COUNT) openroad -no_init -no_splash -threads $(ECO_THREADS) \
		-exit -log $(ECO_DIR)/logs/paths_$$corner.log eco/paths.tcl > /dev/null || status=1; \
	done; \
	test $$status -eq 0
