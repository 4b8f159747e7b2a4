# Setup repair with the built trees, at the slow corner

set flow_corners slow
source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage clock_balance

# The derotator's final adders into clk_rx_d2 lose the most to the trees' skew.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage cts_repair
