# Pins from the pin table, by interface and in bit order

source flow/scripts/load.tcl
source flow/scripts/straps.tcl
load_stage keepout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

# Table
# flow/pin_table.csv lists every signal pin with its edge and layer, in order along the
# edge: west and east from south to north, south from west to east. It is also the
# hand-off pin order.
set table [open flow/pin_table.csv]
gets $table
set edges [dict create]
set listed {}
while {[gets $table line] >= 0} {
  if {$line eq ""} continue
  lassign [split $line ,] pin direction edge layer interface
  if {[$block findBTerm $pin] eq "NULL"} {
    error "pin table: $pin is no port of brx"
  }
  dict lappend edges $edge [list $pin $layer $interface]
  lappend listed $pin
}
close $table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    error "pin table: port [$bterm getName] is missing"
  }
}

# Edge ranges
# Samples face the DDC on the west edge at 0.35 to 0.50 H, beside the input unit.
# AHB-Lite and both streams lie on the east edge at 0.10 to 0.50 H, the data stream
# southmost beside its FIFO, then the descriptor stream, then the AHB-Lite slave. Scan
# lies on the south edge at 0.60 to 0.90 W.
set ranges [dict create \
  west [list [expr {0.35 * $height}] [expr {0.50 * $height}]] \
  east [list [expr {0.10 * $height}] [expr {0.50 * $height}]] \
  south [list [expr {0.60 * $width}] [expr {0.90 * $width}]]]

# Metal2 pins on the south edge stay 1 um clear of the via stacks that join the edge
# rail to each TopMetal1 strap (M2.b, runs/route-second-signoff).
set clearance [expr {$strap_width / 2 + 1.0}]
proc near_strap {x} {
  foreach centre [strap_centres $::core_left $::core_right] {
    if {abs($x - $centre) < $::clearance + 0.4} {
      return 1
    }
  }
  return 0
}

# Slots
# Pins sit on the routing tracks (0.42 um in y on Metal3, 0.48 um in x on Metal2),
# spread evenly over the range and no closer than five tracks, with one free slot
# between two interfaces.
proc place_edge {edge pins} {
  lassign [dict get $::ranges $edge] start end
  set track [expr {$edge eq "south" ? 0.48 : 0.42}]
  set gaps 0
  set previous ""
  foreach entry $pins {
    if {$previous ne "" && [lindex $entry 2] ne $previous} {
      incr gaps
    }
    set previous [lindex $entry 2]
  }
  set slots [expr {[llength $pins] + $gaps}]
  set step [expr {max(5, int(floor(($end - $start) / $slots / $track))) * $track}]
  set position [expr {ceil(($start + ($end - $start - $step * ($slots - 1)) / 2) / $track) * $track}]
  set previous ""
  foreach entry $pins {
    lassign $entry pin layer interface
    if {$previous ne "" && $interface ne $previous} {
      set position [expr {$position + $step}]
    }
    set previous $interface
    while {$edge eq "south" && [near_strap $position]} {
      set position [expr {$position + $track}]
    }
    if {$position > $end} {
      error "pins: $edge edge range ends before $pin"
    }
    switch $edge {
      west {
        place_pin -pin_name $pin -layer $layer -location [list 0.36 $position] -pin_size {0.72 0.2}
      }
      east {
        place_pin -pin_name $pin -layer $layer -location [list [expr {$::width - 0.36}] $position] -pin_size {0.72 0.2}
      }
      south {
        place_pin -pin_name $pin -layer $layer -location [list $position 0.36] -pin_size {0.2 0.72}
      }
      default {
        error "pin table: no range for the $edge edge"
      }
    }
    set position [expr {$position + $step}]
  }
  puts [format "%s edge: %d pins, %.2f um apart" $edge [llength $pins] $step]
}

dict for {edge pins} $edges {
  place_edge $edge $pins
}

save_stage pins
