# Abstract, netlists and pin order from the final database

set flow_dir $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
read_db $flow_dir/final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Netlists
# Cells with no signal pin (fill, decap, taps) carry no logic. The LVS netlist keeps
# decap and taps, which hold devices, and leaves out only the fill that final.tcl
# placed, which has none.
set physical {}
set fill {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $master
    if {[string match sg13g2_fill_* $master]} {
      lappend fill $master
    }
  }
}
set note [open $handoff_dir/work/note_views.txt w]
puts $note "Netlists: verilog/brx.v leaves out [join $physical {, }], and verilog/brx_lvs.v, with supply\
  connections, leaves out [join $fill {, }]."
write_verilog -remove_cells $physical $handoff_dir/verilog/brx.v
write_verilog -include_pwr_gnd -remove_cells $fill $handoff_dir/verilog/brx_lvs.v

# Abstract
write_abstract_lef $handoff_dir/work/brx_abstract.lef

# Keep-out
# The abstract merges every layer's shapes into wide obstructions, which also close the
# monitor's square. We cut the square out of them again on every layer that the
# database keeps free there by a routing obstruction, which must be Metal1 to Metal5.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
  dict lappend keepout [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set required {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer $required {
  if {![dict exists $keepout $layer]} {
    error "views: no keep-out obstruction on $layer, found them on [lsort [dict keys $keepout]]"
  }
}
set square [lindex [dict get $keepout Metal5] 0]

# The abstract also closes TopMetal1 over the whole block, although over the square it
# holds only the supply straps, which stay in the abstract as pins. We open it there as
# well, so that the monitor's stacks can land between the straps.
set holes [dict merge $keepout [dict create TopMetal1 [list $square]]]

# The block's own wires inside the square on those layers, which the database should
# not hold, are counted for the notes.
set inside {}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {![dict exists $keepout $layer]} continue
      lassign $square sx1 sy1 sx2 sy2
      set width [expr {min([$shape xMax], $sx2) - max([$shape xMin], $sx1)}]
      set height [expr {min([$shape yMax], $sy2) - max([$shape yMin], $sy1)}]
      if {$width > 0 && $height > 0} {
        dict incr inside $layer [expr {$width * $height}]
      }
    }
  }
}

proc cut {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
    return [list $rect]
  }
  set pieces {}
  if {$hy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $hy1] }
  if {$hy2 < $y2} { lappend pieces [list $x1 $hy2 $x2 $y2] }
  set low [expr {max($y1, $hy1)}]
  set high [expr {min($y2, $hy2)}]
  if {$hx1 > $x1} { lappend pieces [list $x1 $low $hx1 $high] }
  if {$hx2 < $x2} { lappend pieces [list $hx2 $low $x2 $high] }
  return $pieces
}

set stream [open $handoff_dir/work/brx_abstract.lef]
set lines [split [read -nonewline $stream] "\n"]
close $stream
set out [open $handoff_dir/brx.lef w]
set in_obstruction 0
set layer ""
set cuts 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
  } elseif {$in_obstruction && [dict exists $holes $layer]
            && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} {
    set whole [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    set rects [list $whole]
    foreach hole [dict get $holes $layer] {
      set rects [concat {*}[lmap rect $rects {cut $rect $hole}]]
    }
    if {$rects ne [list $whole]} {
      incr cuts
      foreach rect $rects {
        puts $out "${indent}RECT  [join [lmap value $rect {format %.3f [expr {$value / double($dbu)}]}]] ;"
      }
      continue
    }
  }
  puts $out $line
}
close $out
puts "abstract: $cuts obstructions on [join [dict keys $holes] {, }] cut around the keep-out"

# The supply straps end a little beyond the outline, and the abstract keeps them as drawn.
set overhang 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set overhang [expr {max($overhang, [$die xMin] - [$box xMin], [$box xMax] - [$die xMax],
        [$die yMin] - [$box yMin], [$box yMax] - [$die yMax])}]
    }
  }
}
puts $note [format "Abstract: brx.lef has the signal pins, VDD and VSS as TopMetal1 stripes and obstructions\
  on every layer it uses, open over the monitor's keep-out on %s. The supply stripes\
  reach up to %.2f um beyond the outline, as they are drawn in the GDS." [join [lsort [dict keys $keepout]] {, }] \
  [expr {$overhang / double($dbu)}]]

# Monitor's square
# The straps that cross it stay in the abstract as supply pins, and the monitor's
# signals pass up between them.
lassign $square sx1 sy1 sx2 sy2
set straps {}
set covered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      set width [expr {min([$box xMax], $sx2) - max([$box xMin], $sx1)}]
      set height [expr {min([$box yMax], $sy2) - max([$box yMin], $sy1)}]
      if {$width <= 0 || $height <= 0} continue
      incr covered [expr {$width * $height}]
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [$bterm getName] \
        [expr {([$box xMax] - [$box xMin]) / double($dbu)}]]
    }
  }
}
set area [expr {($sx2 - $sx1) * ($sy2 - $sy1) / double($dbu) / $dbu}]
set strap_text [join [lmap strap [lsort -real -index 0 $straps] {
  format "%s at x = %.1f um (%.1f um wide)" [lindex $strap 1] [lindex $strap 0] [lindex $strap 2]
}] ", "]
set wire_text [join [lmap layer [lsort [dict keys $keepout]] {
  format "%s %.0f um2" $layer [expr {[dict exists $inside $layer] ? [dict get $inside $layer] / double($dbu) / $dbu : 0}]
}] ", "]
puts $note [format "Keep-out: the square from (%.1f, %.1f) to (%.1f, %.1f) um, %.0f um2, is open in the abstract on\
  %s, and on TopMetal1 but for the straps. The block's own wires inside it: %s. TopMetal1 keeps %d supply straps across it, %s,\
  which leave %.0f um2 of TopMetal1 free there." \
  [expr {$sx1 / double($dbu)}] [expr {$sy1 / double($dbu)}] [expr {$sx2 / double($dbu)}] [expr {$sy2 / double($dbu)}] \
  $area [join [lsort [dict keys $keepout]] {, }] $wire_text [llength $straps] $strap_text \
  [expr {$area - $covered / double($dbu) / $dbu}]]
close $note

# Pin order
# The committed pin table gives each pin's interface and the order along each edge. We
# write the pins in that order with the edge, layer and centre they have in the database.
set stream [open flow/pin_table.csv]
set table [lrange [split [read -nonewline $stream] "\n"] 1 end]
close $stream
set out [open $handoff_dir/brx_pins.csv w]
puts $out "pin,direction,edge,layer,interface,x_um,y_um"
foreach row $table {
  lassign [split $row ,] name direction edge layer interface
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "views: pin table names $name, which the database lacks"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} {
    set placed_edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set placed_edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set placed_edge south
  } else {
    set placed_edge north
  }
  puts $out [format "%s,%s,%s,%s,%s,%.3f,%.3f" $name [string tolower [$bterm getIoType]] $placed_edge \
    [[$box getTechLayer] getName] $interface \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $out
