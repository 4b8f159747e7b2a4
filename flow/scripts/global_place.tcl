# Global placement

source flow/scripts/load.tcl
load_stage clkgen

global_placement -density 0.62 -pad_left 1 -pad_right 1 -timing_driven

save_stage global_place
