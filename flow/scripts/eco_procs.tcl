# Procedures shared by the ECO stages on the routed database

# What each net touched: its pins and where their cells stand
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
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

# Master and placement status of every cell
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $snapshot
}

# Legalises new and resized cells only: every other cell is locked meanwhile.
proc legalise_changed {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} continue
    lassign [dict get $snapshot $name] master status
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
}

# Removes the wires of every net whose pins changed or moved, and returns their count.
proc clear_changed_nets {signatures} {
  set after [net_signatures]
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [dict get $after $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr cleared
  }
  return $cleared
}

# Detailed route of the cleared nets, then antenna repair until clean or two passes
proc route_changed {name} {
  set reports $::flow_dir/reports
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  detailed_route -output_drc $reports/${name}_drc.rpt -output_maze $::flow_dir/logs/${name}_maze.log -verbose 1
  for {set pass 1} {$pass <= 2} {incr pass} {
    set violations [check_antennas -report_file $reports/${name}_antennas_$pass.rpt]
    puts "$name, antenna pass $pass: $violations nets break a rule"
    if {!$violations} break
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    global_connect
    detailed_route -output_drc $reports/${name}_drc.rpt -output_maze $::flow_dir/logs/${name}_maze.log -verbose 1
  }
}

# Setup guard
# A session at the slow corner in functional mode lists the nets on every path with
# less than 0.3 ns of setup slack, and hold repair leaves those nets alone. A hold
# buffer costs about three times as much delay at slow as at fast, and the hold
# stages load the fast corner alone.
proc guard_setup {stage spef} {
  exec env FLOW_GUARD_STAGE=$stage FLOW_GUARD_SPEF=$spef openroad -no_init -no_splash -threads [ord::thread_count] \
    -exit -log $::flow_dir/logs/setup_guard_$stage.log flow/scripts/setup_guard.tcl >@ stdout 2>@ stderr
  set list [open $::flow_dir/$stage.setup_guard.txt]
  set names [read -nonewline $list]
  close $list
  set guarded {}
  foreach name [split $names "\n"] {
    if {$name eq ""} continue
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      lappend guarded $net
    }
  }
  if {[llength $guarded]} {
    set_dont_touch $guarded
  }
  puts "setup guard: [llength $guarded] nets left alone"
  return $guarded
}
