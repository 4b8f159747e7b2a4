# Setup repair at placement

source flow/scripts/load.tcl
load_stage spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM read data
# The read data pins sit on each macro's south edge, and some of their loads stand a
# few hundred microns away across the bank rows. Extracted, such nets reached 75 fF
# against the pins' 64 fF limit, which the repairs at global route and on the
# extracted parasitics left standing (runs/route-second-signoff). Each output net
# with a load over 100 um from its pin gets a buffer beside the pin.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set loads {}
    set reach 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lappend loads [get_pins [$load getName]]
      lassign [[$load getInst] getLocation] load_x load_y
      set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {![llength $loads] || $reach <= 100 * $dbu} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 2.0}]] \
      -buffer_name sram_read_$sram_buffers
    incr sram_buffers
  }
}
puts "SRAM read data buffers: $sram_buffers"
global_connect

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
