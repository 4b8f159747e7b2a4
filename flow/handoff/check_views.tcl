# Read-back of the hand-off views: the abstract's pins, the netlists' ports, each model's
# pins and the pin table must agree

set handoff_dir $::env(HANDOFF_DIR)
set lef $handoff_dir/brx.lef
if {[info exists ::env(HANDOFF_LEF)]} {
  set lef $::env(HANDOFF_LEF)
}
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set models {}
foreach mode {func shift} {
  foreach corner $corners {
    foreach side {early late} {
      lappend models brx_${mode}_${corner}_$side
    }
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist

set faults {}
proc fault {text} {
  if {[llength $::faults] < 30} {
    puts "  $text"
  }
  lappend ::faults $text
}

# Compares two {pin direction} dictionaries and names every difference.
proc compare {reference name pins} {
  foreach pin [dict keys $reference] {
    if {![dict exists $pins $pin]} {
      fault "$name lacks $pin"
    } elseif {[dict get $pins $pin] ne [dict get $reference $pin]} {
      fault "$name has $pin as [dict get $pins $pin], the netlist as [dict get $reference $pin]"
    }
  }
  foreach pin [dict keys $pins] {
    if {![dict exists $reference $pin]} {
      fault "$name has $pin, which the netlist lacks"
    }
  }
  puts "$name: [dict size $pins] pins"
}

proc read_csv {path} {
  set stream [open $path]
  set rows [lrange [split [read -nonewline $stream] "\n"] 1 end]
  close $stream
  lmap row $rows {split $row ,}
}

# Netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_cell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib
read_verilog $handoff_dir/verilog/brx.v
link_design brx

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
puts "netlist: [dict size $ports] ports"

# The LVS netlist declares the same ports and the two supplies.
set stream [open $handoff_dir/verilog/brx_lvs.v]
set text [read $stream]
close $stream
set lvs_ports {}
foreach {line direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $text] {
  if {$msb eq ""} {
    dict set lvs_ports $name $direction
    continue
  }
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    dict set lvs_ports "$name\[$bit\]" $direction
  }
}
compare [dict merge $ports {VDD inout VSS inout}] "LVS netlist" $lvs_ports

# Abstract
read_lef $lef
set master [[ord::get_db] findMaster brx]
if {$master eq "NULL"} {
  error "check: $lef holds no macro brx"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

set lef_pins {}
set placed {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [$mterm getSigType]
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fault "abstract: supply $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    if {![llength $boxes]} {
      fault "abstract: supply $name has no shape"
    }
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  if {[llength $boxes] != 1} {
    fault "abstract: $name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  if {[$box xMin] <= 0} {
    set edge west
  } elseif {[$box xMax] >= $width} {
    set edge east
  } elseif {[$box yMin] <= 0} {
    set edge south
  } elseif {[$box yMax] >= $height} {
    set edge north
  } else {
    set edge inside
  }
  dict set placed $name [list $edge [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
compare $ports "abstract" $lef_pins
if {$supplies ne {VDD POWER VSS GROUND} && $supplies ne {VSS GROUND VDD POWER}} {
  fault "abstract: supplies $supplies, expected VDD as power and VSS as ground"
}

# The monitor's 200 um square and its 10 um halo, centred at (0.5 W, 0.25 H), must stay
# free of obstructions on Metal1 to TopMetal1, and the TopMetal1 straps of both supplies
# must cross it as pins.
set side [expr {220.0 * $dbu}]
set x1 [expr {0.5 * $width - $side / 2}]
set x2 [expr {0.5 * $width + $side / 2}]
set y1 [expr {0.25 * $height - $side / 2}]
set y2 [expr {0.25 * $height + $side / 2}]
set closed 0
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING" || [$layer getName] eq "TopMetal2"} continue
  if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
    fault [format "abstract: obstruction on %s over the keep-out, (%.3f %.3f) (%.3f %.3f)" [$layer getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    incr closed
  }
}
puts "abstract: $closed obstructions on Metal1 to TopMetal1 over the keep-out"
set crossing {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
        dict incr crossing [$mterm getName]
      }
    }
  }
}
if {![dict exists $crossing VDD] || ![dict exists $crossing VSS]} {
  fault "abstract: TopMetal1 straps across the keep-out: $crossing, expected both VDD and VSS"
}
puts "abstract: supply straps across the keep-out: $crossing"

# Models
# OpenSTA compares each later library's brx with the first one's as views of one cell,
# and the modes differ in their arcs by design (the scan ports), so that warning is
# left out here.
suppress_message STA 1111
foreach library $models {
  read_liberty $handoff_dir/lib/$library.lib
  set model_pins {}
  foreach pin [get_lib_pins $library/brx/*] {
    if {![$pin is_bus]} {
      dict set model_pins [get_name $pin] [get_property $pin direction]
    }
  }
  compare $ports "model $library" $model_pins

  # OpenSTA keeps pg_pins apart from the pins it lists, so the supplies are read as text.
  set stream [open $handoff_dir/lib/$library.lib]
  set text [read $stream]
  close $stream
  set model_supplies [lsort [lmap {match name} [regexp -all -inline {pg_pin\("(\w+)"\)} $text] {set name}]]
  if {$model_supplies ne {VDD VSS}} {
    fault "model $library: supply pins $model_supplies, expected VDD and VSS"
  }
}

# Pin table and pin order
# Both must list every port once, with the edge and layer that the abstract gives it,
# in order along each edge: west and east from south to north, south and north from
# west to east.
foreach {name path} [list "pin table" flow/pin_table.csv "pin order" $handoff_dir/brx_pins.csv] {
  set table_pins {}
  set last {}
  foreach row [read_csv $path] {
    lassign $row pin direction edge layer
    if {[dict exists $table_pins $pin]} {
      fault "$name lists $pin twice"
    }
    dict set table_pins $pin $direction
    if {![dict exists $placed $pin]} continue
    lassign [dict get $placed $pin] placed_edge placed_layer x y
    if {$edge ne $placed_edge || $layer ne $placed_layer} {
      fault "$name has $pin on the $edge edge on $layer, the abstract on the $placed_edge edge on $placed_layer"
    }
    set position [expr {$edge in {west east} ? $y : $x}]
    if {[dict exists $last $edge] && $position <= [dict get $last $edge]} {
      fault "$name lists $pin out of order along the $edge edge"
    }
    dict set last $edge $position
    if {$name eq "pin order"} {
      lassign [lrange $row 5 6] table_x table_y
      if {abs($table_x - $x) > 0.001 || abs($table_y - $y) > 0.001} {
        fault "$name puts $pin at ($table_x $table_y), the abstract at ($x $y)"
      }
    }
  }
  compare $ports $name $table_pins
}

if {[llength $faults]} {
  puts "hand-off views disagree in [llength $faults] places"
  exit 1
}
puts "hand-off views agree: [dict size $ports] ports in the netlists, abstract, [llength $models] models, pin table and pin order"
