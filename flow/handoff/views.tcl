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
# monitor's square on Metal1 to Metal4. We cut the square out of them again, taking it
# from the database's own routing blockages there.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 4} continue
  dict lappend keepout [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[lsort [dict keys $keepout]] ne {Metal1 Metal2 Metal3 Metal4}} {
  error "views: expected keep-out blockages on Metal1 to Metal4, found [dict keys $keepout]"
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
  } elseif {$in_obstruction && [dict exists $keepout $layer]
            && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} {
    set whole [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    set rects [list $whole]
    foreach hole [dict get $keepout $layer] {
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
puts "abstract: $cuts obstructions on Metal1 to Metal4 cut around the keep-out"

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
  on every layer it uses, open over the monitor's keep-out on Metal1 to Metal4. The supply stripes\
  reach up to %.2f um beyond the outline, as they are drawn in the GDS." [expr {$overhang / double($dbu)}]]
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
