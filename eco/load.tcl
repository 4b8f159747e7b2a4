# Start of every ECO script: the released database with the functional constraints,
# and the procedures for work with the spare groups. The script names itself in
# eco_name first, which names its summary.

source flow/scripts/load.tcl
source flow/scripts/register_clock.tcl
source flow/scripts/eco_procs.tcl
set ::clock_tree_built 1

set start $::env(ECO_START)
read_db $start
read_sdc constraints/brx_func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
file mkdir $reports
set summary [open $reports/$eco_name.txt w]

proc note {line} {
  puts $line
  puts $::summary $line
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# The output pin of a spare cell, which must drive nothing yet
proc free_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        error "spare ECO: [$inst getName] already drives [[$iterm getNet] getName]"
      }
      return $iterm
    }
  }
  error "spare ECO: [$inst getName] has no output"
}

# Moves a spare cell's input from its tie net to a net of the design.
proc connect_input {inst pin net} {
  set input [$inst findITerm $pin]
  if {![string match spare_*_tielo_*_out [[$input getNet] getName]]} {
    error "spare ECO: [$inst getName]/$pin is not on a tie net"
  }
  $input disconnect
  $input connect $net
}

# Antennas
# A net of the edit that breaks a rule takes an unconnected diode of the spare group
# that it reaches, and only that net is routed again. Returns the diodes used.
proc mend_antennas {nets name} {
  set block [ord::get_db_block]
  set reports $::flow_dir/reports
  set diodes_used 0
  for {set round 1} {$round <= 3} {incr round} {
    set failing {}
    foreach name $nets {
      if {[check_antennas -net $name]} {
        lappend failing $name
      }
    }
    note "antenna round $round: [llength $failing] ECO nets break a rule [join $failing { }]"
    if {![llength $failing]} break
    set before [net_signatures]
    global_route -start_incremental
    foreach net_name $failing {
      set net [$block findNet $net_name]
      set group ""
      foreach iterm [$net getITerms] {
        if {[regexp {^spare_(c[0-9]+r[0-9]+)_} [[$iterm getInst] getName] -> group]} break
      }
      set diode ""
      foreach cell {diode_0 diode_1} {
        set inst [$block findInst spare_${group}_$cell]
        if {$inst ne "NULL" && [[$inst findITerm A] getNet] eq "NULL"} {
          set diode $inst
          break
        }
      }
      if {$diode eq ""} {
        error "spare ECO: no free diode of a spare group on $net_name"
      }
      [$diode findITerm A] connect $net
      incr diodes_used
      note "  [$diode getName] on $net_name"
    }
    clear_changed_nets $before
    global_route -end_incremental
    detailed_route -output_drc $reports/${name}_drc.rpt -output_maze $::flow_dir/logs/${name}_maze.log -verbose 1
  }
  set violations [check_antennas -report_file $reports/${name}_antennas.rpt]
  note "antenna check of the whole design: $violations nets break a rule; spare diodes connected: $diodes_used"
  return $diodes_used
}

# Routed length of each ECO net by layer (GRT-0240 in the log)
proc report_eco_nets {nets} {
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    note [format "  net %s, %d pins" $name [llength [$net getITerms]]]
    if {[catch {report_wire_length -net [get_nets $name] -detailed_route -verbose} error]} {
      note "  no routed length for $name: $error"
    }
  }
}

# Routes the nets whose pins changed since the signatures were taken, mends antennas on
# the ECO's nets, and writes the final database, DEF and netlist.
proc route_and_save {before eco_nets} {
  set name $::eco_name
  set reports $::flow_dir/reports
  set rerouted [clear_changed_nets $before]
  note "nets whose pins changed, routed again: $rerouted"
  global_route -end_incremental -congestion_report_file $reports/congestion_$name.rpt
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  detailed_route -output_drc $reports/${name}_drc.rpt -output_maze $::flow_dir/logs/${name}_maze.log -verbose 1
  mend_antennas $eco_nets $name
  report_eco_nets $eco_nets
  close $::summary
  save_stage final
  write_def $::flow_dir/final.def
  write_verilog $::flow_dir/final.v
}
