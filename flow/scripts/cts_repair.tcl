# Setup and hold repair with the built trees

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage clock_balance

# Setup
# The derotator's final adders into clk_rx_d2 lose the most to the trees' skew.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# Hold
# Both corners share this session, so a divided clock carries the slow corner's
# latency up to its root gate at the fast corner too. That reads some hold checks
# worse than sign-off will, and the repair errs on the safe side.
repair_timing -hold -hold_margin 0.05 -verbose

global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage cts_repair
