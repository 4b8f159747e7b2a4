# Port buffers, electrical repair and detailed placement

source flow/scripts/load.tcl
load_stage chains

# Port buffers
# buffer_ports skips inputs under case analysis, so scan_en and scan_mode get theirs
# by hand.
buffer_ports -buffer_cell sg13g2_buf_4
set block [ord::get_db_block]
foreach port {scan_en scan_mode} {
  set loads {}
  foreach iterm [[$block findNet $port] getITerms] {
    lappend loads [get_pins [$iterm getName]]
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port -load_pins $loads -buffer_name input_$port
}

# Electrical repair
estimate_parasitics -placement
repair_design

# New cells join the supplies before legalisation.
global_connect

detailed_placement
check_placement -verbose

save_stage detail_place
