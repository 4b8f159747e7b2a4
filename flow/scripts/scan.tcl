# Scan flip-flops

source flow/scripts/load.tcl
load_stage rows

# This must run before the power grid: on this kit scan_replace crashes once the grid
# is built.
scan_replace

save_stage scan
