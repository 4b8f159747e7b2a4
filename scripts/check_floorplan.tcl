# Holds the placed design and the flow's settings to the floorplan targets

set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set placed $flow_dir/placed.odb
if {[info exists ::env(FLOW_PLACED)]} {
  set placed $::env(FLOW_PLACED)
}
read_db $placed

set failures 0

proc judge {name passed detail} {
  puts [format "%-4s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# Outline
# The block's outline since RTL freeze, 1.25 wide to 1 tall, at the origin
set aspect [expr {$width / $height}]
judge "die aspect 1.25" [expr {abs($aspect - 1.25) < 0.01}] [format "%.2f x %.2f um, %.3f" $width $height $aspect]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
judge "die outline" [expr {$outline eq [list 0 0 [expr {round(1903.20 * $dbu)}] [expr {round(1523.34 * $dbu)}]]}] \
  "([format %.2f [expr {double([$die xMin]) / $dbu}]], [format %.2f [expr {double([$die yMin]) / $dbu}]]) to\
 ([format %.2f [expr {double([$die xMax]) / $dbu}]], [format %.2f [expr {double([$die yMax]) / $dbu}]]) um,\
 the outline is (0, 0) to (1903.20, 1523.34) um"

# Core inset
# Six sites west and east, one row north and south, so that every shape of the block
# stays inside the outline.
set inset [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set want_inset [list [expr {round(2.88 * $dbu)}] [expr {round(3.78 * $dbu)}] \
  [expr {round(2.88 * $dbu)}] [expr {round(3.78 * $dbu)}]]
judge "core inset" [expr {$inset eq $want_inset}] \
  "west, south, east, north: [lmap value $inset {format %.2f [expr {double($value) / $dbu}]}] um"
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

# Utilisation at the floorplan
# The floorplan database holds the synthesized cells before scan and repair.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $flow_dir/floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set instance_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
# The outline is fixed, so the utilisation follows the synthesis. It is reported, and
# judged only against the core being read: zero or over 100% means a broken database.
set utilisation [expr {100.0 * $instance_area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
judge "utilisation" [expr {$utilisation > 0.0 && $utilisation < 100.0}] \
  [format "%.2f%% of the core at the floorplan (54.39%% at release 1.1)" $utilisation]

# Macros
# Banks 0 to 3 fill the west column and 4 to 7 the east one, rows 1 to 4 from the
# north, R0 and MX alternating, channels of 60 um between rows 1 and 2 and rows 3 and 4,
# and a gap of 2 um between rows 2 and 3.
set sram_width 702.83
set sram_height 136.97
set channel 60.0
set corridor 50.0
set back_gap 2.0
set row_top [list $top [expr {$top - $sram_height - $channel}] \
  [expr {$top - 2 * $sram_height - $channel - $back_gap}] \
  [expr {$top - 3 * $sram_height - 2 * $channel - $back_gap}]]
set row_orient {R0 MX R0 MX}
set found 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  set orient [$inst getOrient]
  if {[regexp {u_replay.*u_ram_([0-7])\.u_macro$} $name -> bank]} {
    incr found
    set row [expr {$bank % 4}]
    set want_x [expr {$bank < 4 ? $left + $corridor : $right - $sram_width - $corridor}]
    set want_top [lindex $row_top $row]
    set want_orient [lindex $row_orient $row]
    set passed [expr {abs($x1 - $want_x) < 0.01 && abs($y2 - $want_top) < 0.01 && $orient eq $want_orient}]
    judge "bank $bank" $passed [format "(%.2f, %.2f) to (%.2f, %.2f) %s" $x1 $y1 $x2 $y2 $orient]
  } elseif {[string match *u_detect*u_ram_pre.u_macro $name]} {
    incr found
    judge "preamble buffer" [expr {abs($x1 - $left) < 0.01 && abs($y1 - $bottom) < 0.01 && $orient eq "MX"}] \
      [format "(%.2f, %.2f) to (%.2f, %.2f) %s" $x1 $y1 $x2 $y2 $orient]
  } else {
    judge "macro" 0 "$name is not in the floorplan"
  }
}
judge "macro count" [expr {$found == 9}] "$found of 9 SRAMs placed by name"

# SRAM spacing
# Each SRAM keeps its NWell 5 nm and its Metal2 30 nm inside its edge, so two SRAMs
# closer than the kit's NWell spacing between different nets (NW.b1, 1.8 um) break it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set closest 1e9
set closest_pair ""
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set dx [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
    set dy [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
    set gap [expr {double(max($dx, $dy)) / $dbu}]
    if {$gap < $closest} {
      set closest $gap
      set closest_pair "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}
judge "SRAM spacing" [expr {$closest >= 1.8}] [format "closest %.2f um, %s" $closest $closest_pair]

# Keep-out
# 200 um square at (0.5 W, 0.25 H) with a 10 um halo
set x1 [expr {round((0.5 * $width - 110.0) * $dbu)}]
set x2 [expr {round((0.5 * $width + 110.0) * $dbu)}]
set y1 [expr {round((0.25 * $height - 110.0) * $dbu)}]
set y2 [expr {round((0.25 * $height + 110.0) * $dbu)}]
set cells_inside 0
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
    incr cells_inside
  }
}
judge "keep-out cells" [expr {$cells_inside == 0}] "$cells_inside instances inside"
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
    set placement_blocked 1
  }
}
judge "keep-out placement" $placement_blocked "hard blockage over the 220 um square"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set routing_blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer} continue
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      set routing_blocked 1
    }
  }
  set shapes_inside 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![overlaps $wire $x1 $y1 $x2 $y2]} continue
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$wire getTechLayer] getName]]
        }
        if {$layer in $layers} {
          incr shapes_inside
        }
      }
    }
  }
  judge "keep-out $layer" [expr {$routing_blocked && $shapes_inside == 0}] \
    "routing blockage $routing_blocked, $shapes_inside supply shapes inside"
}

# Spare cells
# The core is cut into eight columns and six rows of regions. Every region with at
# least 150 standard cells of the design holds a group of 16 spare cells, whose two
# flip-flops take the clock of registers in the region and sit on a scan chain.
source flow/scripts/register_clock.tcl
set columns 8
set rows 6
set region_width [expr {double([$core dx]) / $columns}]
set region_height [expr {double([$core dy]) / $rows}]
proc region_of {x y} {
  set column [expr {min(max(int(($x - [$::core xMin]) / $::region_width), 0), $::columns - 1)}]
  set row [expr {min(max(int(($y - [$::core yMin]) / $::region_height), 0), $::rows - 1)}]
  return "c${column}r$row"
}
set group_kinds {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_2 mux2 sg13g2_mux2_1 buf sg13g2_buf_2
  delay sg13g2_dlygate4sd3_1 diode sg13g2_antennanp flop sg13g2_sdfrbpq_1}
set design_cells [dict create]
set group_contents [dict create]
set spare_count 0
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  if {[regexp {^spare_(c[0-9]+r[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group kind]} {
    if {$kind ni {tielo tiehi}} {
      dict lappend group_contents $group [list $kind [$master getName] $inst]
      incr spare_count
    }
    continue
  }
  lassign [$inst getLocation] x y
  dict incr design_cells [region_of $x $y]
  if {![regexp {^sg13g2_(tie|fill|decap|antenna|buf_|dlygate)} [$master getName]]} {
    incr logic_count
  }
}
set group_faults {}
set by_clock [dict create]
dict for {group members} $group_contents {
  set kinds [dict create]
  set clocks {}
  set group_places {}
  foreach member $members {
    lassign $member kind master inst
    dict lappend kinds $kind $master
    lassign [$inst getLocation] x y
    lappend group_places [list [$inst getName] $x $y]
    if {$kind ne "flop"} continue
    lappend clocks [register_clock [$inst findITerm CLK]]
    set scan_net [[$inst findITerm SCD] getNet]
    set scan_driver [expr {$scan_net eq "NULL" ? "" : [driver_of $scan_net]}]
    if {$scan_driver eq "" || [[$scan_driver getMTerm] getName] ne "Q"} {
      lappend group_faults "[$inst getName] is on no chain"
    }
    if {[$inst isDoNotTouch]} {
      lappend group_faults "[$inst getName] is dont_touch"
    }
  }
  foreach {kind master} $group_kinds {
    if {![dict exists $kinds $kind] || [dict get $kinds $kind] ne [list $master $master]} {
      lappend group_faults "group $group lacks two $master"
    }
  }
  # A group is legalised round its anchor register, which may lie near a region's
  # edge, so its cells must stand within 30 um of their centre and the centre within
  # 30 um of the region that names the group.
  set centre_x 0.0
  set centre_y 0.0
  foreach place $group_places {
    set centre_x [expr {$centre_x + [lindex $place 1] / double([llength $group_places])}]
    set centre_y [expr {$centre_y + [lindex $place 2] / double([llength $group_places])}]
  }
  regexp {^c([0-9]+)r([0-9]+)$} $group -> column row
  set region_x1 [expr {[$core xMin] + $column * $region_width - 30 * $dbu}]
  set region_y1 [expr {[$core yMin] + $row * $region_height - 30 * $dbu}]
  set region_x2 [expr {$region_x1 + $region_width + 60 * $dbu}]
  set region_y2 [expr {$region_y1 + $region_height + 60 * $dbu}]
  if {$centre_x < $region_x1 || $centre_x > $region_x2 || $centre_y < $region_y1 || $centre_y > $region_y2} {
    lappend group_faults "group $group centred in [region_of $centre_x $centre_y]"
  }
  foreach place $group_places {
    lassign $place name x y
    if {abs($x - $centre_x) + abs($y - $centre_y) > 30 * $dbu} {
      lappend group_faults "$name stands [format %.1f [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]] um from its group"
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || $clocks eq ""} {
    lappend group_faults "group $group flip-flops on clocks '$clocks'"
  }
  dict lappend by_clock [lindex $clocks 0] $group
}
set bare {}
dict for {region count} $design_cells {
  if {$count >= 150 && ![dict exists $group_contents $region]} {
    lappend bare "$region ($count cells)"
  }
}
set groups_by_clock {}
dict for {clock groups} $by_clock {
  lappend groups_by_clock "$clock [llength $groups]"
}
puts "spare groups by clock: [join [lsort $groups_by_clock] {, }]"
foreach region [lsort [dict keys $group_contents]] {
  puts [format "spare group %-6s %5d design cells in the region" $region \
    [expr {[dict exists $design_cells $region] ? [dict get $design_cells $region] : 0}]]
}
judge "spare groups" [expr {![llength $bare] && ![llength $group_faults]}] \
  "[dict size $group_contents] groups, regions without one: [lrange $bare 0 4], faults: [lrange $group_faults 0 4]"
set spare_share [expr {100.0 * $spare_count / $logic_count}]
judge "spare cells 1 to 2%" [expr {$spare_share >= 1.0 && $spare_share <= 2.0}] \
  [format "%d spare cells, %.2f%% of %d logic cells (buffers, delay cells and ties aside)" \
    $spare_count $spare_share $logic_count]

# Pins
# West 0.35 to 0.50 H, east 0.10 to 0.50 H, south 0.60 to 0.90 W, none against a macro.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  incr pin_count
  if {[regexp {^(rx_|clk_rx$|rst_rx_n$)} $name]} {
    set side west
  } elseif {[regexp {^scan_} $name]} {
    set side south
  } else {
    set side east
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      switch $side {
        west {set passed [expr {[$box xMin] == [$die xMin] && $y >= 0.35 * $height && $y <= 0.50 * $height}]}
        east {set passed [expr {[$box xMax] == [$die xMax] && $y >= 0.10 * $height && $y <= 0.50 * $height}]}
        south {set passed [expr {[$box yMin] == [$die yMin] && $x >= 0.60 * $width && $x <= 0.90 * $width}]}
      }
      foreach macro $macro_boxes {
        if {[overlaps $macro [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]} {
          set passed 0
        }
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal2 Metal3}} {
        set passed 0
      }
      if {!$passed} {
        lappend misplaced [format "%s (%s, %.1f, %.1f)" $name $layer $x $y]
      }
    }
  }
}
judge "pin sides" [expr {[llength $misplaced] == 0}] "$pin_count pins, [llength $misplaced] off their side: [lrange $misplaced 0 4]"

# Routing layers
# Signals route on Metal1 to Metal5. The grid uses Metal5 and TopMetal1, and TopMetal2
# belongs to the chip. Every stage that routes must set its layers within that range.
proc routing_level {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return 0
  }
  return [$layer getRoutingLevel]
}

set script_dir flow/scripts
if {[info exists ::env(FLOW_ROUTE_SCRIPTS)]} {
  set script_dir $::env(FLOW_ROUTE_SCRIPTS)
}
# eco_hold and hold_shift route through the procedures in eco_procs.
foreach script {global_route route antennas eco eco_procs} {
  set file $script_dir/$script.tcl
  if {![file readable $file]} {
    judge "layers in $script.tcl" 0 "$file cannot be read"
    continue
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set ranges {}
  set passed 1
  foreach line [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text] {
    foreach {option range} [lrange [string trim $line] 1 end] {
      lappend ranges "$option $range"
      if {![regexp {^(\S+)-(\S+)$} $range -> bottom top] || $option ni {-signal -clock}} {
        set passed 0
        continue
      }
      set bottom_level [routing_level $bottom]
      set top_level [routing_level $top]
      if {$bottom_level < 1 || $top_level < $bottom_level || $top_level > [routing_level Metal5]} {
        set passed 0
      }
    }
  }
  if {![llength $ranges]} {
    set passed 0
  }
  judge "layers in $script.tcl" $passed [join [lsort -unique $ranges] ", "]
}

# Routed wires
# Given a routed database, every signal wire must stay on Metal5 and below. Metal1 stays
# with the cells and the followpins, so a signal may use it only inside a cell of its own
# net, for pin access.
if {[info exists ::env(FLOW_ROUTED)]} {
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $::env(FLOW_ROUTED)
  set routed_block [[$routed_db getChip] getBlock]
  set metal5 [routing_level Metal5]
  set wire_counts [dict create]
  set above {}
  set metal1 {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$routed_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        dict incr wire_counts [$layer getName]
        if {[$layer getRoutingLevel] > $metal5} {
          lappend above "[$net getName] on [$layer getName]"
        }
        if {[$shape isVia] || [$layer getRoutingLevel] != 1} continue
        set inside 0
        foreach iterm [$net getITerms] {
          set box [[$iterm getInst] getBBox]
          if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && \
              [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
            set inside 1
          }
        }
        if {!$inside} {
          lappend metal1 [format "%s (%.2f, %.2f)" [$net getName] [expr {double([$shape xMin]) / $dbu}] \
            [expr {double([$shape yMin]) / $dbu}]]
        }
      }
    }
  }
  set counts {}
  dict for {layer count} $wire_counts {
    lappend counts "$layer $count"
  }
  puts "signal shapes by layer, vias by upper layer, in $::env(FLOW_ROUTED): [join $counts ", "]"
  judge "signals up to Metal5" [expr {![llength $above]}] "[llength $above] signal shapes above Metal5 [lrange $above 0 4]"
  judge "Metal1 pin access only" [expr {![llength $metal1]}] "[llength $metal1] Metal1 signal shapes outside their cells [lrange $metal1 0 4]"
} else {
  puts "routed wires: no routed database given, so only the stages' settings are checked"
}

set top_metal2 0
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        incr top_metal2
      }
      if {$layer ni $supply_layers} {
        lappend supply_layers $layer
      }
    }
  }
}
judge "TopMetal2 free" [expr {$top_metal2 == 0}] "$top_metal2 supply shapes on TopMetal2; grid layers [lsort $supply_layers]"

set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_pins} {
        lappend supply_pins $layer
      }
    }
  }
}
judge "supply pins on TopMetal1" [expr {$supply_pins eq "TopMetal1"}] "pin layers: $supply_pins"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
