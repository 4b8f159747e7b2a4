# Early and late Liberty models of one mode at one corner, with the block's OCV

source flow/handoff/corner.tcl
source flow/handoff/figures.tcl
set mode $::env(HANDOFF_MODE)
load_routed
set ::clock_tree_built 1
read_sdc constraints/brx_$mode.sdc

# Budget arrivals
# Each budget variable of the SDC holds its clock's reference register, chosen at this
# corner as the sign-off chooses it. OpenSTA counts a -max delay from that register's
# late clock arrival and a -min delay from its early one, derates included.
set stream [open constraints/brx_$mode.sdc]
set text [read $stream]
close $stream
set found [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]} $text]
if {![llength $found]} {
  error "model: no at_mean_arrival budget in constraints/brx_$mode.sdc"
}
set out [open $handoff_dir/work/arrival_${mode}_$corner.tcl w]
foreach {line variable clock} $found {
  set words [set ::$variable]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "model: $variable names no reference register (is the clock propagated?)"
  }
  set pin [lindex $words [expr {$index + 1}]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "model: no clock arrival at [get_full_name $pin]"
  }
  puts $out [list dict set arrival $clock pin [get_full_name $pin]]
  puts $out [list dict set arrival $clock late [format %.3f $late]]
  puts $out [list dict set arrival $clock early [format %.3f $early]]
}
close $out

# Flat figures
# The clocks that a chip can drive are those on ports. Divided clocks count with the
# port clock that they are generated from.
set port_clocks {}
set families {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_generated] && [llength [get_ports -quiet $name]]} {
    lappend port_clocks $name
  }
}
foreach port_clock $port_clocks {
  dict set families $port_clock [lmap clock [all_clocks] {
    set name [get_name $clock]
    expr {$name eq $port_clock || [string match ${port_clock}_d* $name] ? $name : [continue]}
  }]
}
set figures [all_figures $port_clocks]
write_figures $figures $handoff_dir/work/flat_${mode}_$corner.txt
set insertion {}
dict for {port_clock clocks} $families {
  dict set insertion $port_clock [clock_insertion $port_clock $clocks]
}

# Raw model
# write_timing_model sets port delays, loads and derates aside, and gives each output
# one arc, its latest path's. It only serves here for the pins, their capacitance and
# each output's load table, and every value is then set from the flat figures above.
set raw $handoff_dir/work/brx_${mode}_$corner.raw.lib
write_timing_model -library_name brx -cell_name brx $raw
set stream [open $raw]
set raw_lines [split [read -nonewline $stream] "\n"]
close $stream

# Each output's table at the load that a timing tool reads for it under the sign-off's
# 10 fF, which adds the pin's own capacitance (its wire inside the block), by linear
# interpolation as the tool reads it
set load 0.010
proc at_load {index values load} {
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

proc value_list {values} {
  join [lmap value $values {format %.5f $value}] ","
}

# One timing group of the raw model, rewritten for the early or late library. Returns
# the new lines, or nothing where flat timing has no such check.
proc rewrite_arc {pin capacitance lines side} {
  global figures insertion dropped load
  set text [join $lines "\n"]
  regexp {related_pin : "(\w+)";} $text -> clock
  regexp {timing_type : (\w+);} $text -> type
  switch -glob $type {
    setup_* { set check setup }
    hold_* { set check hold }
    rising_edge { set check $side }
    min_clock_tree_path { set check insertion_early }
    max_clock_tree_path { set check insertion_late }
    default { error "model: arc type $type on $pin" }
  }
  set out {}
  set table ""
  set kept 0
  foreach line $lines {
    if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table]} {
      set transition [expr {[string match *rise* $table] ? "rise" : "fall"}]
    } elseif {[regexp {^(\s*)index_1\("([^"]+)"\)} $line -> indent index]} {
    } elseif {[regexp {^(\s*)values\("([^"]+)"\)} $line -> indent values]} {
      if {![string match *_transition $table]} {
        if {$check in {insertion_early insertion_late}} {
          set position [expr {$check eq "insertion_early" ? 0 : 1}]
          set line "${indent}values(\"[format %.5f [lindex [dict get $insertion $pin] $position]]\");"
          incr kept
        } else {
          set key [list $pin $clock $check $transition]
          if {![dict exists $figures $key]} {
            lappend dropped "$pin $check $transition"
            set line "${indent}values(\"DROP\");"
          } else {
            set flat [lindex [dict get $figures $key] 0]
            set list [split [string map {" " ""} $values] ,]
            if {[llength $list] == 1} {
              set line "${indent}values(\"[format %.5f $flat]\");"
            } else {
              set shift [expr {$flat - [at_load $index $values [expr {$load + $capacitance}]]}]
              set line "${indent}values(\"[value_list [lmap value $list {expr {$value + $shift}}]]\");"
            }
            incr kept
          }
        }
      }
    }
    lappend out $line
  }
  if {!$kept} {
    return {}
  }

  # A table without a flat figure is left out.
  set result {}
  set group {}
  foreach line $out {
    if {[regexp {^\s*\w+\((scalar|template_\d+)\) \{} $line]} {
      set group [list $line]
      continue
    }
    if {[llength $group]} {
      lappend group $line
      if {[regexp {^\s*\}\s*$} $line]} {
        if {![string match *DROP* [join $group]]} {
          lappend result {*}$group
        }
        set group {}
      }
      continue
    }
    lappend result $line
  }
  return $result
}

set dropped {}
foreach side {early late} {
  set library brx_${mode}_${corner}_$side
  set lines {}
  set pin ""
  set arc {}
  foreach line $raw_lines {
    if {[llength $arc]} {
      lappend arc $line
      if {$line eq "      \}"} {
        lappend lines {*}[rewrite_arc $pin $capacitance $arc $side]
        set arc {}
      }
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance]} {
    } elseif {$line eq "      timing() \{"} {
      set arc [list $line]
      continue
    } elseif {[regexp {^library \(brx\)} $line]} {
      set line "library ($library) \{"
    }
    lappend lines $line
  }
  set text [join $lines "\n"]

  # Supplies
  # The model lists the block's supply terminals as plain inputs. They become pg_pins at
  # the library's own voltage, so that an instance in a netlist without supplies links
  # cleanly.
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "model: no nom_voltage in $raw"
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
      error "model: supply pin $name not found in $raw"
    }
    append maps [format "  voltage_map (\"%s\", %s);\n" $name [expr {$type eq "POWER" ? $voltage : "0.0"}]]
  }
  regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps" text

  set out [open $handoff_dir/lib/$library.lib w]
  puts $out $text
  close $out
}

# Arcs that flat timing does not give
# Every figure of flat timing must have found its arc in the raw model.
set used {}
foreach line $raw_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {related_pin : "(\w+)";} $line -> clock]} {
    lappend used "$pin $clock"
  }
}
set missing {}
foreach key [dict keys $figures] {
  lassign $key port clock
  if {"$port $clock" ni $used} {
    lappend missing $key
  }
}
if {[llength $missing]} {
  error "model: flat timing has figures that the raw model has no arc for: [lrange $missing 0 9]"
}

# Note for integration
set note [open $handoff_dir/work/note_model_${mode}_$corner.txt w]
set text "Models lib/brx_${mode}_${corner}_early.lib and _late.lib: cells at $corner, SRAMs at\
  $sram_corner, with the 5% derates of the sign-off."
dict for {port_clock span} $insertion {
  append text [format " Insertion delay of %s %.3f to %.3f ns." $port_clock {*}$span]
}
set dropped [lsort -unique $dropped]
if {[llength $dropped]} {
  append text " Arcs left out, since flat timing bounds these paths by a max delay or not at all:\
    [join $dropped {, }]."
}
puts $note $text
close $note
puts "model: $mode $corner, [dict size $figures] flat figures, [llength $dropped] raw tables left out"
