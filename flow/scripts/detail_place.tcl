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

# Tie cells
# Synthesis leaves one tie cell for each constant, so the tie-high behind hreadyout
# also holds about 4,000 reset and scan pins. Every load gets a tie cell of its own.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# Electrical repair
# repair_design leaves nets under case analysis alone, which left scan_en driving
# every scan flip-flop. We lift the case analysis here, so that both enables get
# their buffer trees for shift mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# Data slews are held to half the kit's 2.5 ns limit. The third routed run's worst path
# spent 5 of its 6.5 ns in small drivers on 86 to 190 fF, with slews up to 1.43 ns
# (runs/route-third-signoff), which no later repair undid.
repair_design -slew_margin 50 -cap_margin 20

# New cells join the supplies before legalisation.
global_connect

detailed_placement
check_placement -verbose

save_stage detail_place
