# Spare cell groups for metal-only changes

source flow/scripts/load.tcl
source flow/scripts/register_clock.tcl
load_stage detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Regions
# The core is cut into eight columns and six rows of regions, about 240 by 250 um, so
# that an ECO wire from any cell of a region to its group stays within about 250 um.
# A region holds logic when at least 150 standard cells stand in it. Every region with
# 100 or more gets a group, so that the buffers of the later repairs cannot leave a
# logic region without one.
set columns 8
set rows 6
set least_cells 100
set region_width [expr {double([$core dx]) / $columns}]
set region_height [expr {double([$core dy]) / $rows}]

proc region_of {x y} {
  set column [expr {int(($x - [$::core xMin]) / $::region_width)}]
  set row [expr {int(($y - [$::core yMin]) / $::region_height)}]
  set column [expr {min(max($column, 0), $::columns - 1)}]
  set row [expr {min(max($row, 0), $::rows - 1)}]
  return "c${column}r$row"
}

# Census of cells and registers by region
set cell_count [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [$inst getLocation] x y
  set region [region_of $x $y]
  dict incr cell_count $region
  if {![string match sg13g2_sdf* [$master getName]]} continue
  set clock [register_clock [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "spares: no clock found for register [$inst getName]"
  }
  dict lappend registers $region [list $inst $clock $x $y]
}

# Group contents
# Two of each gate, two delay cells for hold and slow paths, two antenna diodes left
# unconnected so that a long ECO wire can be mended in metal, and two scan flip-flops.
# Each tie cell drives eight pins at most, the kit's fanout limit.
set group_cells {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2
  mux2_0 sg13g2_mux2_1 mux2_1 sg13g2_mux2_1
  buf_0 sg13g2_buf_2 buf_1 sg13g2_buf_2
  delay_0 sg13g2_dlygate4sd3_1 delay_1 sg13g2_dlygate4sd3_1
  diode_0 sg13g2_antennanp diode_1 sg13g2_antennanp
  flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1
}
set tie_low {
  tielo_0 {nand2_0 nand2_1 nor2_0 nor2_1}
  tielo_1 {mux2_0 mux2_1 inv_0 inv_1}
  tielo_2 {buf_0 buf_1 delay_0 delay_1 flop_0/D flop_1/D}
}
set tie_high {
  tiehi_0 {flop_0/RESET_B flop_1/RESET_B}
}

# Creates a cell of the group at the given place.
proc spare_cell {name master_name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Ties every input of the named cells, or only the named pins, to a new tie cell. Its
# net takes another name than the cell, since Verilog and SPEF readers refuse a net
# and a cell of one name.
proc tie_inputs {group tie_name master_name output targets x y} {
  set tie [spare_cell spare_${group}_$tie_name $master_name $x $y]
  set net [odb::dbNet_create $::block spare_${group}_${tie_name}_out]
  [$tie findITerm $output] connect $net
  foreach target $targets {
    lassign [split $target /] cell pin
    set inst [$::block findInst spare_${group}_$cell]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin_name [[$iterm getMTerm] getName]
      if {$pin ne "" && $pin_name ne $pin} continue
      $iterm connect $net
    }
  }
}

# Groups
# A group stands among the registers of the clock that has the most of them in its
# region, at the register of that clock nearest to their centre. Its flip-flops take
# that register's clock net, so the tree builder reaches them in the same unit tree.
set groups {}
dict for {region count} $cell_count {
  if {$count < $least_cells} continue
  if {![dict exists $registers $region]} {
    puts "spares: region $region has $count cells and no register, so no group"
    continue
  }
  set by_clock [dict create]
  foreach entry [dict get $registers $region] {
    dict lappend by_clock [lindex $entry 1] $entry
  }
  set clock ""
  set most 0
  dict for {name entries} $by_clock {
    if {[llength $entries] > $most} {
      set most [llength $entries]
      set clock $name
    }
  }
  set entries [dict get $by_clock $clock]
  set centre_x 0.0
  set centre_y 0.0
  foreach entry $entries {
    set centre_x [expr {$centre_x + [lindex $entry 2]}]
    set centre_y [expr {$centre_y + [lindex $entry 3]}]
  }
  set centre_x [expr {$centre_x / [llength $entries]}]
  set centre_y [expr {$centre_y / [llength $entries]}]
  set anchor ""
  set closest 1e18
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 2] - $centre_x) + abs([lindex $entry 3] - $centre_y)}]
    if {$distance < $closest} {
      set closest $distance
      set anchor [lindex $entry 0]
    }
  }
  lassign [$anchor getLocation] x y

  foreach {name master_name} $group_cells {
    spare_cell spare_${region}_$name $master_name $x $y
  }
  foreach {name targets} $tie_low {
    tie_inputs $region $name sg13g2_tielo L_LO $targets $x $y
  }
  foreach {name targets} $tie_high {
    tie_inputs $region $name sg13g2_tiehi L_HI $targets $x $y
  }
  set clock_net [[$anchor findITerm CLK] getNet]
  foreach flop {flop_0 flop_1} {
    [[$block findInst spare_${region}_$flop] findITerm CLK] connect $clock_net
  }
  lappend groups [list $region $clock $anchor $count $most]
  puts [format "spare group %-6s %-9s at (%7.1f, %7.1f) beside %s, %d cells and %d %s registers in the region" \
    $region $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$anchor getName] $count $most $clock]
}

# Scan
# Each spare flip-flop joins the chain right behind the nearest register of its own
# clock whose output leads straight to the next scan input. A synchroniser's first
# stage is never taken, since its output must feed the second stage alone.
proc scan_successor {flop} {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return ""
}

set stitched 0
foreach group $groups {
  lassign $group region clock
  set candidates {}
  foreach entry [dict get $registers $region] {
    if {[lindex $entry 1] eq $clock} {
      lappend candidates [lindex $entry 0]
    }
  }
  foreach flop {flop_0 flop_1} {
    set spare [$block findInst spare_${region}_$flop]
    lassign [$spare getLocation] x y
    set best ""
    set closest 1e18
    foreach inst $candidates {
      if {[regexp {\.stage1(\\\[[0-9]+\\\])?\$} [$inst getName]]} continue
      if {[scan_successor $inst] eq ""} continue
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$distance < $closest} {
        set closest $distance
        set best $inst
      }
    }
    if {$best eq ""} {
      error "spares: no chain register of $clock in region $region to stitch $flop behind"
    }
    set successor [scan_successor $best]
    set previous [[$best findITerm Q] getNet]
    set spare_q [odb::dbNet_create $block spare_${region}_${flop}_q]
    [$spare findITerm SCD] connect $previous
    [$spare findITerm SCE] connect [[$best findITerm SCE] getNet]
    [$spare findITerm Q] connect $spare_q
    $successor disconnect
    $successor connect $spare_q
    incr stitched
  }
}

set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
  }
}
puts "spares: [llength $groups] groups, $spare_cells cells with their ties, $stitched flip-flops stitched"

# Scan enable fanout
# Each spare flip-flop takes the scan enable net of the register it follows, which
# left 41 nets of the enable tree at 9 or 10 loads against the kit's 8 (the sign-off's
# fanout check in shift mode, runs/route-sixth). The enables are under case analysis
# in functional mode, so, as at detailed placement, it is lifted for the repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin 50 -cap_margin 20

global_connect
detailed_placement
check_placement -verbose

save_stage spares
