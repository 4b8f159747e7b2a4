# Keep-out of the process and supply monitor: no cell and no Metal1 to Metal4 inside it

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

set findings {}
proc finding {text} {
  if {[llength $::findings] < 20} {
    puts "  $text"
  }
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
      } elseif {[low_layer [$piece getTechLayer]]} {
        finding "[[$piece getTechLayer] getName] wire of net [$net getName]"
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
      } elseif {[low_layer [$box getTechLayer]]} {
        finding "[[$box getTechLayer] getName] supply wire of [$net getName]"
      }
    }
  }
}

puts "Checked $cells cells, $wires routed nets with $pieces wire shapes, and $special supply shapes"
if {[llength $findings]} {
  puts "check_keepout: FAIL, [llength $findings] objects inside the keep-out"
  exit 1
}
puts "check_keepout: PASS"
