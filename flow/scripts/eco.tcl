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
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
file mkdir $reports

# Extraction
# A session of its own extracts the routed design and writes a SPEF, with a copy for
# each corner, which this one reads. The router stopped on wires that it could not read
# back (DRT-1010) when the extraction ran in the session that routes again. Placement
# estimates go first, so that nets that a repair creates or changes get estimated
# wires; without them the resizer saw such nets bare (EST-0027) and sized one fanout
# buffer sg13g2_buf_1 for a net that came out 557 fF long (runs/route-second-signoff).
proc extract {stage} {
  exec env FLOW_EXTRACT_STAGE=$stage openroad -no_init -no_splash -threads [ord::thread_count] -exit \
    -log $::flow_dir/logs/extract_$stage.log flow/scripts/extract.tcl >@ stdout 2>@ stderr
  estimate_parasitics -placement
  read_spef -corner slow $::flow_dir/$stage.slow.spef
  read_spef -corner fast $::flow_dir/$stage.fast.spef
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

source flow/scripts/eco_procs.tcl

# One round: repair, legalise the new and resized cells, route again the nets whose
# pins changed or moved, and mend antennas. The first round repairs slew,
# capacitance, setup and hold at both corners; the hold margin is small, since these
# are the sign-off parasitics. Setup is repaired to a margin of 0.1 ns in each round,
# since the sign-off's parasitics differ from ours by a few tens of picoseconds on
# the worst paths.
proc repair_round {round} {
  set block $::block
  set reports $::reports
  set before [net_signatures]
  set placed_before [dict create]
  foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  global_route -start_incremental
  if {$round > 1} {
    drive_long_nets
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
  if {$round == 1} {
    repair_timing -hold -hold_margin 0.02
  }

  # Only new and resized cells move: every other cell is locked while the placement
  # is legalised, then set back.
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
  puts "ECO round $round: [expr {[llength [$block getInsts]] - [dict size $placed_before]}] cells added,\
    $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_$round.rpt

  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  detailed_route -output_drc $reports/eco_drc.rpt -output_maze $::flow_dir/logs/eco_maze.log -verbose 1

  # Rerouted nets can break the antenna rule again.
  for {set pass 1} {$pass <= 2} {incr pass} {
    set violations [check_antennas -report_file $reports/eco_antennas_${round}_$pass.rpt]
    puts "ECO round $round, antenna pass $pass: $violations nets break a rule"
    if {!$violations} break
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    global_connect
    detailed_route -output_drc $reports/eco_drc.rpt -output_maze $::flow_dir/logs/eco_maze.log -verbose 1
  }
}

# Long nets
# The resizer models a wire as a Steiner tree between its pins, so it finds nothing
# to do on a net that detours around the banks, such as a weak gate's 300 um link
# across a bank row that came out at 170 fF (runs/route-third-signoff). Each net that
# still breaks a slew or capacitance limit once extracted gets a stronger driver: a
# small buffer becomes an sg13g2_buf_4, and any other driver gets one beside it.
proc drive_long_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set pin [get_pins [lindex $line 0]]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  set resized 0
  set buffered 0
  dict for {name net} $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
      replace_cell [$inst getName] sg13g2_buf_4
      incr resized
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [$iterm getName]]
      }
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name -load_pins $loads \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] -buffer_name drive_$buffered
    incr buffered
  }
  puts "long nets: [dict size $nets], $resized buffers resized, $buffered buffers added"
}

# Slew and capacitance misses at either corner. Fanout is left out: the resizer counts
# the SRAM antenna diodes as loads, which the sign-off does not.
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# A second round follows if the first left slew or capacitance misses, or less than
# 0.05 ns of setup slack at slow, once its new wires are extracted.
repair_round 1
save_stage eco_round1
extract eco_round1
eco_report "extracted, after round 1"
set misses [electrical_misses]
set setup_slack [worst_slack_at slow max]
puts [format "ECO round 1 left %d slew and capacitance misses, worst setup %.3f ns at slow" $misses $setup_slack]
if {$misses || $setup_slack < 0.05} {
  repair_round 2
}

save_stage eco

extract eco
eco_report "extracted, after repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/eco_after_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/eco_after_hold.rpt
