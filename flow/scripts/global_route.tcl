# SRAM antenna diodes, global route, and repair on the routes

# Electrical and setup repair on the routes judge the slow corner, and hold waits for
# the extracted parasitics (eco_hold), where it is repaired at the fast corner alone.
set flow_corners slow
source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage cts_hold

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM antenna diodes
# The SRAM abstract carries no antenna areas, so the checker sees neither the gates
# behind its inputs nor the drivers of its outputs. Each switching input gets a diode
# beside the pin, and each gate that an output drives gets one beside the gate. Nets
# from tie cells are short and stay as they are.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  set name "sram_diode_$::diodes"
  set diode [odb::dbInst_create $::block $::diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  incr ::diodes
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        add_diode $net $x $y
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "SRAM antenna diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# Layers and capacity
# Signals and clocks route on Metal2 to Metal5, and Metal1 stays with the cells.
# Crowding Metal2 slows detailed routing most, so it keeps the most capacity spare.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

file mkdir $flow_dir/reports
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -allow_congestion -verbose

# Timing on the routes before repair
estimate_parasitics -global_routing
set report_stage global_route
set parasitics "global route"
source flow/scripts/report.tcl

# Repair on the routes
# Electrical repair first, then setup. Each round is legalised and its moved nets
# routed again. The incremental routes allow the overflow that the first route left,
# because an incremental route otherwise stops with GRT-0232 on any overflow, also
# where its own nets add none, such as a few gcells at the replay banks' edges.
# Detailed routing clears such overflow.
# The first routed run (runs/route-first-signoff) found the long u_replay nets 60%
# over their global-route capacitance once extracted (next_read_row[1]: 482 fF against
# the driver's 300), so electrical repair keeps a 30% margin on capacitance. Slews
# are held to half the kit's limit, as at placement.
repair_design -slew_margin 50 -cap_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/congestion_repair_timing.rpt

# Antennas on the routes
# Diodes found now cost one global route of their nets, where after detailed routing
# each round costs the router's first passes again.
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
global_connect
check_placement -verbose

save_stage global_route

# Timing on the routes after repair
estimate_parasitics -global_routing
set report_stage global_route_repair
source flow/scripts/report.tcl
