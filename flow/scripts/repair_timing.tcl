# Setup repair at placement

source flow/scripts/load.tcl
load_stage detail_place

# Wires are estimated from the placement with the platform's layer values, which
# read setup about 0.6 ns pessimistic against the built tree.
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

repair_timing -setup -repair_tns 100 -verbose

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage repair_timing
