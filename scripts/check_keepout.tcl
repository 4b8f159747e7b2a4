# Keep-out of the process and supply monitor: no cell, no Metal1 to Metal4 and none of the
# block's Metal5 inside it

set flow_dir $::env(FLOW_DIR)
set database $flow_dir/final.odb
if {[info exists ::env(FLOW_KEEPOUT_DB)]} {
  set database $::env(FLOW_KEEPOUT_DB)
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The monitor's 200 um square and its 10 um halo, centred at (0.5 W, 0.25 H)
set side [expr {220.0 * $dbu}]
set x1 [expr {round(0.5 * [$die xMax] - $side / 2)}]
set x2 [expr {round(0.5 * [$die xMax] + $side / 2)}]
set y1 [expr {round(0.25 * [$die yMax] - $side / 2)}]
set y2 [expr {round(0.25 * [$die yMax] + $side / 2)}]
puts [format "Keep-out (%.2f %.2f) (%.2f %.2f) in %s" [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
  [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] $database]

# A shape touching the edge from outside is allowed.
proc inside {x_min y_min x_max y_max} {
  expr {$x_max > $::x1 && $x_min < $::x2 && $y_max > $::y1 && $y_min < $::y2}
}

proc low_layer {layer} {
  expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 4}
}

# A via counts when its lower metal is Metal4 or below.
proc low_via {via} {
  if {$via eq "NULL"} {
    return 0
  }
  low_layer [$via getBottomLayer]
}

# Metal5 stays free for the monitor's via stacks. A via counts by its own Metal5 pads, since
# the TopVia1 stacks on the rails just north of the square reach into it on TopMetal1 alone.
# The TopMetal1 straps stay, with no via below them in the square.
set metal5 [[ord::get_db_tech] findLayer Metal5]
proc metal5_pads {via shape} {
  set pads {}
  if {$via eq "NULL"} {
    return $pads
  }
  set extent [$via getBBox]
  set dx [expr {[$shape xMin] - [$extent xMin]}]
  set dy [expr {[$shape yMin] - [$extent yMin]}]
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $::metal5} continue
    set pad [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] \
      [expr {[$box yMax] + $dy}]]
    if {[inside {*}$pad]} {
      lappend pads $pad
    }
  }
  return $pads
}

# Metal5 area inside the square, merged
set metal5_area [odb::newSetFromRect 0 0 0 0]
set metal5_nets {}
proc metal5_shape {net x_min y_min x_max y_max} {
  set left [expr {max($x_min, $::x1)}]
  set right [expr {min($x_max, $::x2)}]
  set bottom [expr {max($y_min, $::y1)}]
  set top [expr {min($y_max, $::y2)}]
  set ::metal5_area [odb::orSet $::metal5_area [odb::newSetFromRect $left $bottom $right $top]]
  dict set ::metal5_nets [$net getName] [$net getSigType]
}

# Every finding goes to a list beside the database, the first 20 to the log as well.
set findings {}
set findings_file [file rootname $database]_keepout.txt
set findings_channel [open $findings_file w]
proc finding {text} {
  if {[llength $::findings] < 20} {
    puts "  $text"
  }
  puts $::findings_channel $text
  lappend ::findings $text
}

# Cells
set cells 0
foreach inst [$block getInsts] {
  incr cells
  set box [$inst getBBox]
  if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    finding "cell [$inst getName] ([[$inst getMaster] getName])"
  }
}

# Signal wires
set wires 0
set pieces 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wires
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      incr pieces
      set piece [$shape cget -shape]
      if {![inside [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]} continue
      if {[$piece isVia]} {
        set via [$piece getTechVia]
        if {$via eq "NULL"} {
          set via [$piece getVia]
        }
        if {[low_via $via]} {
          finding "via of net [$net getName]"
        }
        foreach pad [metal5_pads $via $piece] {
          finding "[$via getName] Metal5 pad of net [$net getName]"
          metal5_shape $net {*}$pad
        }
      } elseif {[low_layer [$piece getTechLayer]]} {
        finding "[[$piece getTechLayer] getName] wire of net [$net getName]"
      } elseif {[$piece getTechLayer] eq $metal5} {
        finding "Metal5 wire of net [$net getName]"
        metal5_shape $net [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]
      }
    }
  }
}

# Supply wires
set special 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr special
      if {![inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[low_via $via]} {
          finding "supply via of [$net getName]"
        }
        foreach pad [metal5_pads $via $box] {
          finding "[$via getName] Metal5 pad of [$net getName]"
          metal5_shape $net {*}$pad
        }
      } elseif {[low_layer [$box getTechLayer]]} {
        finding "[[$box getTechLayer] getName] supply wire of [$net getName]"
      } elseif {[$box getTechLayer] eq $metal5} {
        finding "Metal5 supply wire of [$net getName]"
        metal5_shape $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

close $findings_channel
puts "Checked $cells cells, $wires routed nets with $pieces wire shapes, and $special supply shapes"

# Metal5 by net type
set area 0
foreach rectangle [odb::getRectangles $metal5_area] {
  set area [expr {$area + double([$rectangle dx]) * [$rectangle dy]}]
}
set types {}
foreach type [lsort -unique [dict values $metal5_nets]] {
  lappend types "[llength [lsearch -all [dict values $metal5_nets] $type]] [string tolower $type]"
}
puts [format "Metal5 inside the square: %.1f um2 of %.0f um2, from %d nets (%s)" [expr {$area / $dbu / $dbu}] \
  [expr {220.0 * 220.0}] [dict size $metal5_nets] [expr {[llength $types] ? [join $types ", "] : "none"}]]
puts "Findings listed in $findings_file"
if {[llength $findings]} {
  puts "check_keepout: FAIL, [llength $findings] objects inside the keep-out"
  exit 1
}
puts "check_keepout: PASS"
