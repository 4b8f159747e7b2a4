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

# Legend
# The eight banks carry the legend, one unit group each in its highlight colour,
# since a label at a unit's centre would fall among another unit's cells where the
# unit is split (u_replay sits in both bank channels).
set legend {
  0 #00ff00 {u_in, u_hb}
  1 #ffff00 u_replay
  2 #00ffff u_detect
  3 #ff00ff u_derot
  4 #ff0000 u_interp
  5 #008000 u_trellis
  6 #800080 {u_sync, u_cdc, u_ahb}
  7 #0000ff u_clkgen
}
set banks {}
foreach inst [$block getInsts] {
  if {[regexp {u_replay.*u_ram_([0-7])\.u_macro$} [$inst getName] -> bank]} {
    set box [$inst getBBox]
    dict set banks $bank [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
foreach {group colour text} $legend {
  add_label -position [dict get $banks $group] -anchor center -color $colour -size 16 $text
}
add_label -position [list [expr {0.5 * $width}] [expr {0.25 * $height}]] -anchor center -color white -size 14 keep-out

file mkdir $flow_dir/reports
save_image -area [list 0 0 $width $height] -width 1000 $flow_dir/reports/$stage.png
puts "wrote $flow_dir/reports/$stage.png"
exit
