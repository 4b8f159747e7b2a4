# Layout picture of the placed design, cells coloured by unit

set flow_dir $::env(FLOW_DIR)
set stage placed
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_db $flow_dir/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Layers
# The supply grid would cover the cells, so only cells, macros and blockages are drawn.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Blockages/*" visible true

# Units
# Synthesis was flat, so only registers keep their unit in their name. Every other
# cell takes the unit of a register that it feeds, found by walking back from the
# registers' inputs.
set unit_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z]+)\.} [$inst getName] -> unit]} {
    dict set unit_of [$inst getName] $unit
    lappend queue $inst
  }
}
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set unit [dict get $unit_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[dict exists $unit_of [$source getName]]} continue
        dict set unit_of [$source getName] $unit
        lappend next $source
      }
    }
  }
  set queue $next
}

# Eight highlight colours serve eleven units, so the small ones share.
set colour {u_in 0 u_hb 0 u_replay 1 u_detect 2 u_derot 3 u_interp 4 u_trellis 5 u_sync 6 u_cdc 6 u_ahb 6 u_clkgen 7}
dict for {name unit} $unit_of {
  if {[dict exists $colour $unit]} {
    gui::highlight_inst $name [dict get $colour $unit]
  }
}

# Macros
# Each SRAM is labelled with its role. A unit name written on a bank would read as if
# the bank were that unit.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_replay\.u_ram_([0-7])\.} $name -> bank]} {
    set text "replay bank $bank (SRAM)"
  } elseif {[regexp {^u_detect\.u_ram_pre\.} $name]} {
    set text "preamble buffer (SRAM)"
  } else {
    set text "$name (SRAM)"
  }
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  add_label -position $centre -anchor center -color white -size 16 $text
}
add_label -position [list [expr {0.5 * $width}] [expr {0.25 * $height}]] -anchor center -color white -size 14 keep-out

# Spare groups
# A spare group belongs to no unit, so a white mark stands at each one's first
# flip-flop.
set spare_groups 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_c[0-9]+r[0-9]+_flop_0$} [$inst getName]]} continue
  set box [$inst getBBox]
  add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -anchor center -color white -size 14 "\u25c6"
  incr spare_groups
}

# Key
# No corner of the die is free of cells, so the key takes a strip below it, in the
# GUI's colours of the eight highlight groups. Label positions are in microns and
# text sizes in pixels, so the spacing suits the 1,000-pixel image.
set highlight_colour {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
set key [dict create]
dict for {unit group} $colour {
  dict lappend key $group $unit
}
set strip [expr {$spare_groups ? 260 : 180}]
set column_width 440

# The longest entry goes last, where it has the rest of the strip to run into.
set entry 0
foreach group {0 1 2 3 4 5 7 6} {
  set x [expr {30 + ($entry % 4) * $column_width}]
  set y [expr {-50 - ($entry / 4) * 80}]
  incr entry
  add_label -position [list $x $y] -anchor "left center" -color [lindex $highlight_colour $group] -size 26 "\u25a0"
  add_label -position [list [expr {$x + 70}] $y] -anchor "left center" -color white -size 16 [join [dict get $key $group] ", "]
}

if {$spare_groups} {
  add_label -position [list 30 -210] -anchor "left center" -color white -size 22 "\u25c6"
  add_label -position [list 100 -210] -anchor "left center" -color white -size 16 "spare cell group ($spare_groups)"
}

file mkdir $flow_dir/reports
save_image -area [list 0 -$strip $width $height] -width 1000 $flow_dir/reports/$stage.png
puts "wrote $flow_dir/reports/$stage.png"
exit
