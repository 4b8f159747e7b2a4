# Repair on extracted parasitics, as an ECO on the routed database
#
# The global-route estimate underrated the long u_replay nets (runs/route-first-signoff):
# they met every limit there and missed slew, capacitance and setup once extracted.
# This stage repairs slew, capacitance, setup and hold on the extracted parasitics and
# routes again only the nets whose pins changed. Cells that the repair leaves alone
# keep their places.

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage antennas

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Extraction
# A session of its own extracts the routed design and writes a SPEF, which this one
# reads for both corners. The router stopped on wires that it could not read back
# (DRT-1010) when the extraction ran in the session that routes again.
proc extract {stage} {
  exec env FLOW_EXTRACT_STAGE=$stage openroad -no_init -no_splash -threads [ord::thread_count] -exit \
    -log $::flow_dir/logs/extract_$stage.log flow/scripts/extract.tcl >@ stdout 2>@ stderr
  read_spef -corner slow $::flow_dir/$stage.spef
  read_spef -corner fast $::flow_dir/$stage.spef
}

proc worst_slack_at {corner delay} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc eco_report {title} {
  puts "== $title"
  foreach corner {slow fast} {
    puts [format "%s: worst setup %.3f ns, worst hold %.3f ns" $corner \
      [worst_slack_at $corner max] [worst_slack_at $corner min]]
  }
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract antennas
eco_report "extracted, before repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/eco_before_hold.rpt

# What each net touched, before the repair: its pins and where their cells stand
proc net_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]:[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Repair
# Electrical first, then setup, then hold at both corners. The hold margin is small,
# since these are the sign-off parasitics.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.02

# Only new and resized cells move: every other cell is locked while the placement is
# legalised, then set back.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} continue
  lassign [dict get $placed_before $name] master status
  if {$master ne [[$inst getMaster] getName] || $status ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved go, and the router lays them again.
set after [net_signatures]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $placed_before]}] cells added, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/eco_drc.rpt -output_maze $flow_dir/logs/eco_maze.log -verbose 1

# Rerouted nets can break the antenna rule again.
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas -report_file $reports/eco_antennas_$round.rpt]
  puts "ECO antenna round $round: $violations nets break a rule"
  if {!$violations} break
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -output_maze $flow_dir/logs/eco_maze.log -verbose 1
}

save_stage eco

extract eco
eco_report "extracted, after repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/eco_after_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/eco_after_hold.rpt
