# Liberty timing model of the functional mode at one corner

source flow/handoff/corner.tcl
load_routed
read_sdc $handoff_dir/work/brx_func_model.sdc

# write_timing_model puts port delays, loads and derates aside and counts the
# propagated clock into every arc, with the insertion delay as clock tree paths.
set library brx_$corner
set model $handoff_dir/lib/$library.lib
write_timing_model -library_name $library -cell_name brx $model.raw

# Supplies
# The model lists the block's supply terminals as plain inputs. They become pg_pins at
# the library's own voltage, so that an instance in a netlist without supplies links
# cleanly.
set stream [open $model.raw]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "model: no nom_voltage in $model.raw"
}
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pattern [format {\n( *)pin\("%s"\) \{\n *direction : input;\n *capacitance : [0-9.]+;\n( *)\}} $name]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set replacement "\n\\1pg_pin(\"$name\") {\n\\1  pg_type : $pg_type;\n\\1  voltage_name : \"$name\";\n\\2}"
  if {[regsub $pattern $text $replacement text] != 1} {
    error "model: supply pin $name not found in $model.raw"
  }
  append maps [format "  voltage_map (\"%s\", %s);\n" $name [expr {$type eq "POWER" ? $voltage : "0.0"}]]
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps" text

set out [open $model w]
puts -nonewline $out $text
close $out
file delete $model.raw

# Note for integration
set insertion {}
set untimed {}
foreach {block name body} [regexp -all -inline {\n    pin\("([^"]+?)"\) \{(.*?)\n    \}} $text] {
  if {[regexp {clock : true;} $body]} {
    set delays {}
    foreach side {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
      if {![regexp $pattern $body -> delay]} {
        error "model: no $side clock tree path on $name in $model"
      }
      lappend delays $delay
    }
    lappend insertion [format "%s %.3f to %.3f ns" $name {*}$delays]
  } elseif {![regexp {timing\(\)} $body]} {
    lappend untimed $name
  }
}
set note [open $handoff_dir/work/note_model_$corner.txt w]
puts $note "Model lib/$library.lib: cells at $corner, SRAMs at $sram_corner.\
  Insertion delay of the rising clock edge from each clock pin to the registers, without the port's\
  driver (clock tree paths): [join $insertion {, }].\
  Pins without arcs in the functional mode: [join $untimed {, }]."
close $note
