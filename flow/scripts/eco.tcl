# Repair on extracted parasitics, as an ECO on the routed database
#
# The global-route estimate underrated the long u_replay nets (runs/route-first-signoff):
# they met every limit there and missed slew, capacitance and setup once extracted.
# This stage repairs slew, capacitance and setup on the extracted parasitics and
# routes again only the nets whose pins changed. Cells that the repair leaves alone
# keep their places.
#
# Unlike the hold stages, this one loads both corners, because one pass of the electrical
# repair must meet slew and capacitance at both. Its setup figures for paths that end on
# a divided clock are then not the sign-off's, since such a session gives the divided
# clocks a mix of both corners' latency up to their root gates. The sign-off, one corner a
# session, judges setup (release 1.1: +0.047 ns worst at slow). The next full-layer
# release repairs setup in a session with the slow corner alone, as cts_repair does.

source flow/scripts/load.tcl
source flow/scripts/parasitics.tcl
set ::clock_tree_built 1
load_stage clock_rebalance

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
  set ::extracted $stage
  load_parasitics
}

# Placement estimates for every net, then the last extraction's SPEF over them. Sizing a
# driver up with replace_cell leaves its nets' parasitics marked invalid, and the next
# repair then stopped with EST-0104 (inconsistent parasitics state) in the first run of
# the electrical rounds; loading the parasitics again clears the mark, and the sized
# nets keep their extracted wires.
proc load_parasitics {} {
  estimate_parasitics -placement
  read_matching_spef $::flow_dir/$::extracted.slow.spef -corner slow
  read_matching_spef $::flow_dir/$::extracted.fast.spef -corner fast
}

# Once a buffer is in, the last extraction no longer fits the netlist. The nets that the
# buffers split are left out of a copy of each corner's SPEF and keep their placement
# estimate until the next extraction, and every other net keeps its extracted wires.
# SPEF escapes the dots of a net name and odb does not, so names are compared without
# backslashes.
proc load_parasitics_without {nets} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set copy $::flow_dir/$::extracted.$corner.split.spef
    exec env SPLIT_NETS=[string map {\\ {}} [join $nets " "]] awk {
      function plain(name) { gsub(/\\/, "", name); return name }
      BEGIN { count = split(ENVIRON["SPLIT_NETS"], list, " "); for (i = 1; i <= count; i++) split_net[list[i]] = 1 }
      /^\*NAME_MAP/ { in_map = 1 }
      /^\*PORTS|^\*D_NET/ { in_map = 0 }
      in_map && (plain($2) in split_net) { skip_index[$1] = 1; left++ }
      /^\*D_NET/ { skip = ($2 in skip_index) || (plain($2) in split_net) }
      !skip { print }
      /^\*END/ { skip = 0 }
      END { if (left != count) { print "split nets found in the name map: " left " of " count > "/dev/stderr"; exit 1 } }
    } $::flow_dir/$::extracted.$corner.spef > $copy
    read_spef -corner $corner $copy
  }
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

extract clock_rebalance
eco_report "extracted, before repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/eco_before_hold.rpt

source flow/scripts/eco_procs.tcl

# One round: repair, legalise the new and resized cells, route again the nets whose
# pins changed or moved, and mend antennas. A full round repairs slew and capacitance
# and then setup. Setup is repaired to a margin of 0.1 ns, since the sign-off's
# parasitics differ from ours by a few tens of picoseconds on the worst paths. Hold is
# left to the next stage, which loads the fast corner alone. An electrical round only
# drives the nets near a limit (drive_long_nets) and repairs slew and capacitance, so
# that it adds no new setup or hold paths.
proc repair_round {round kind} {
  set block $::block
  set reports $::reports
  set before [net_signatures]
  set placed_before [dict create]
  foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  global_route -start_incremental
  set ::driven 0
  if {$round > 1} {
    set ::driven [drive_long_nets $::near]
    if {[llength $::split_nets]} {
      load_parasitics_without $::split_nets
    } else {
      load_parasitics
    }
  }
  repair_design -slew_margin 10 -cap_margin 10
  if {$kind eq "full"} {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100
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
# across a bank row that came out at 170 fF (runs/route-third-signoff). Each net with
# a pin near a slew or capacitance limit once extracted gets a stronger driver: the
# driver takes the next drive strength of its own cell where the kit has one (a
# buffer or inverter at least the fourth). A driver without a stronger size is left
# and reported, since a buffer beside a strong buffer weakens the net (the eco_drive
# stage tried before the sixth full run put an sg13g2_buf_4 behind strong buffers and
# did not converge), and a buffer would change the netlist under the extracted
# parasitics that the round reads again. A logic gate with no stronger size, such as
# an sg13g2_o21ai_1 that reached a flip-flop 159 um away at 2.87 ns of slew once
# routed, gets an sg13g2_buf_4 at its output instead, since repair_design finds such a
# net within its limit on the Steiner estimate. Clock nets are left to the tree.
proc stronger_master {name} {
  if {![regexp {^(sg13g2_[a-z0-9]+?)_([0-9]+)$} $name -> base size]} {
    return ""
  }
  # Buffers and inverters go to at least the fourth size, as the small buffers that
  # the repairs place on long nets did before.
  set least [expr {[regexp {^sg13g2_(buf|inv)$} $base] ? 4 : 2}]
  foreach candidate {2 4 8 16} {
    if {$candidate <= $size || $candidate < $least} continue
    set master_name ${base}_$candidate
    # The platform lists sg13g2_dfrbp_2 as a cell not to use.
    if {$master_name in {sg13g2_dfrbp_2}} continue
    if {[[ord::get_db] findMaster $master_name] ne "NULL"} {
      return $master_name
    }
  }
  return ""
}

proc drive_long_nets {pins} {
  set nets [dict create]
  set sta_nets [dict create]
  dict for {pin_name kind} $pins {
    set pin [get_pins $pin_name]
    set sta_net [get_nets -of_objects $pin]
    set net [sta::sta_to_db_net $sta_net]
    dict set nets [$net getName] $net
    dict set sta_nets [$net getName] $sta_net
  }
  set resized 0
  set left 0
  set estimated 0
  set ::split_nets {}
  dict for {name net} $nets {
    if {[$net getSigType] eq "CLOCK"} {
      puts "long net $name: clock net, left to the tree"
      incr left
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      puts "long net $name: driven by a port, left"
      incr left
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set stronger [stronger_master $master]
    if {$stronger ne ""} {
      replace_cell [$inst getName] $stronger
      puts "long net $name: [$inst getName] $master sized up to $stronger"
      incr resized
      continue
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      # insert_buffer updates the estimated parasitics and stops with EST-0104 while the
      # nets carry the extracted ones, so the estimate is loaded first. load_parasitics
      # reads the extraction back after this proc. Without a buffer and net name the
      # command crashes while it makes one up.
      if {!$estimated} {
        estimate_parasitics -placement
        set estimated 1
      }
      set location [$inst getLocation]
      set dbu [[ord::get_db] getDbuPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [dict get $sta_nets $name] -buffer_name long_net_buffer \
        -net_name long_net \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
      puts "long net $name: [$inst getName] is $master, the strongest of its kind, buffered at its output"
      lappend ::split_nets $name
      incr resized
      continue
    }
    puts "long net $name: [$inst getName] is $master, the strongest of its kind, left"
    incr left
  }
  puts "long nets: [dict size $nets], $resized drivers sized up or buffered, $left left"
  return $resized
}

# Pins near a limit
# Every pin whose slew or capacitance is above the given share of its limit at either
# corner, on the parasitics loaded. The eco stage of the sixth full run left a flop's
# output at 300.0 fF of its 300 fF once extracted, and the sign-off's extraction read
# 301.7 fF there (runs/route-fourth-signoff); the rounds below therefore aim at 90%.
# The reports list every checked pin, so none is missed past a count.
proc near_limit_pins {share} {
  set pins [dict create]
  foreach kind {max_capacitance max_slew} {
    sta::redirect_string_begin
    report_check_types -$kind -max_count 10000000 -digits 4
    set report [sta::redirect_string_end]
    set checked 0
    foreach line [split $report "\n"] {
      if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]]} continue
      lassign $line pin limit value
      incr checked
      if {$limit > 0 && $value > $share * $limit} {
        dict set pins $pin $kind
        puts [format "near limit: %s %s %.3f of %.3f" $kind $pin $value $limit]
      }
    }
    if {$checked == 0} {
      error "eco: no $kind checks read from report_check_types"
    }
  }
  return $pins
}

# A second, full round follows if the first left a pin above 90% of its slew or
# capacitance limit, or less than 0.05 ns of setup slack at slow, once its new wires
# are extracted. Electrical rounds follow while pins near a limit remain and the last
# electrical round before changed a driver, up to the fourth round.
set round 1
set kind full
set near [dict create]
repair_round 1 full
while 1 {
  save_stage eco_round$round
  extract eco_round$round
  eco_report "extracted, after round $round"
  set near [near_limit_pins 0.9]
  set setup_slack [worst_slack_at slow max]
  puts [format "ECO round %d left %d pins above 90%% of a slew or capacitance limit, worst setup %.3f ns at slow" \
    $round [dict size $near] $setup_slack]
  if {$round >= 4} break
  if {$round == 1 && ([dict size $near] || $setup_slack < 0.05)} {
    incr round
    repair_round $round full
  } elseif {$round > 1 && [dict size $near] && ($kind eq "full" || $::driven)} {
    incr round
    set kind electrical
    repair_round $round electrical
  } else {
    break
  }
}

save_stage eco

extract eco
eco_report "extracted, after repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/eco_after_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/eco_after_hold.rpt
