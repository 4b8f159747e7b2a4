# Port timing as a timing model counts it, read from full path reports
#
# Every figure counts from the clock edge at the clock pin and from the data at the
# data pin, so the input drivers that the SDC sets are left out while their slews stay.
# OpenSTA shows a driver's delay only on the port's line of a full report, which is
# why the reports are read as text.

# Figures of one port, as {clock check transition} {value slack}. Inputs give setup and
# hold, outputs late and early. A path under a max or min delay has no clock to relate
# to and is left out, and so is a path of a clock that no port defines.
proc port_figures {port direction port_clocks} {
  set found {}
  foreach transition {rise fall} {
    if {$direction eq "input"} {
      set selector -${transition}_from
    } else {
      set selector -${transition}_to
    }
    sta::redirect_string_begin
    report_checks $selector [get_ports $port] -path_delay min_max -group_path_count 20 \
      -format full_clock_expanded -digits 5
    set text [sta::redirect_string_end]
    foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
      set figure [path_figure $block $port $direction]
      if {$figure eq ""} continue
      lassign $figure clock check value slack
      if {$clock ni $port_clocks} continue
      set key [list $clock $check $transition]
      if {![dict exists $found $key]} {
        dict set found $key [list $value $slack]
        continue
      }
      lassign [dict get $found $key] old old_slack
      set worse [expr {$check eq "early" ? $value < $old : $value > $old}]
      if {$worse} {
        set value_kept $value
      } else {
        set value_kept $old
      }
      dict set found $key [list $value_kept [expr {min($slack, $old_slack)}]]
    }
  }
  return $found
}

# One path of a full_clock_expanded report: {clock check value slack}, or empty
proc path_figure {block port direction} {
  if {![regexp {Path Type: (max|min)} $block -> side]} {
    error "figures: no path type in a report of $port"
  }
  set section data
  set launch_clock ""
  set capture_clock ""
  set clock_pin ""
  set data_pin ""
  set arrival ""
  set capture_pin ""
  set register_pin ""
  set margin ""
  set slack ""
  foreach line [split $block "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time pin kind]} {
      if {$section eq "data"} {
        if {$kind eq "in" && $clock_pin eq ""} {
          set clock_pin $time
        }
        if {$pin eq $port && $kind eq "in"} {
          set data_pin $time
        }
      } else {
        if {$kind eq "in" && $capture_pin eq ""} {
          set capture_pin $time
        }
        set register_pin $time
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)?\s+(-?[0-9.]+)\s+(.+?)\s*$} $line -> delay time text]} {
      if {[regexp {^clock (\S+) \((rise|fall) edge\)} $text -> clock]} {
        if {$section eq "data"} {
          set launch_clock $clock
        } else {
          set capture_clock $clock
        }
      } elseif {$text eq "data arrival time" && $section eq "data"} {
        set arrival $time
        set section capture
      } elseif {[regexp {^(library|clock gating) (setup|hold|recovery|removal) time$} $text]} {
        set margin [expr {$side eq "max" ? -$delay : $delay}]
      } elseif {[regexp {^(max_delay|min_delay)} $text]} {
        return {}
      } elseif {[regexp {slack \((MET|VIOLATED)} $text]} {
        set slack $time
      }
    }
  }
  if {$arrival eq "" || $slack eq ""} {
    error "figures: incomplete report of $port"
  }

  if {$direction eq "output"} {
    if {$launch_clock eq "" || $clock_pin eq ""} {
      return {}
    }
    set check [expr {$side eq "max" ? "late" : "early"}]
    return [list $launch_clock $check [expr {$arrival - $clock_pin}] $slack]
  }

  if {$capture_clock eq "" || $margin eq "" || $capture_pin eq "" || $data_pin eq ""} {
    return {}
  }
  set data [expr {$arrival - $data_pin}]
  set clock [expr {$register_pin - $capture_pin}]
  if {$side eq "max"} {
    return [list $capture_clock setup [expr {$data - $clock + $margin}] $slack]
  }
  return [list $capture_clock hold [expr {$clock - $data + $margin}] $slack]
}

# Figures of every signal port, as {port clock check transition} {value slack}
proc all_figures {port_clocks} {
  set figures {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    set name [get_full_name $port]
    if {$name in $port_clocks || $direction ni {input output}} continue
    dict for {key value} [port_figures $name $direction $port_clocks] {
      dict set figures [list $name {*}$key] $value
    }
  }
  return $figures
}

proc write_figures {figures path} {
  set out [open $path w]
  puts $out "port clock check transition value_ns slack_ns"
  foreach key [lsort [dict keys $figures]] {
    lassign [dict get $figures $key] value slack
    puts $out [format "%s %.5f %.5f" [join $key " "] $value $slack]
  }
  close $out
}

proc read_figures {path} {
  set figures {}
  set stream [open $path]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign $line port clock check transition value slack
    dict set figures [list $port $clock $check $transition] [list $value $slack]
  }
  close $stream
  return $figures
}

# Delay of the SDC's driver at a clock pin, early and late, read from the setup and
# hold paths of a register that the clock captures on both
proc clock_pin_delay {clock} {
  set tries 0
  foreach register [all_registers -clock [get_clocks $clock] -data_pins] {
    if {![string match */D [get_full_name $register]]} continue
    if {[incr tries] > 200} break
    sta::redirect_string_begin
    report_checks -to $register -path_delay min_max -format full_clock_expanded -digits 5
    set text [sta::redirect_string_end]
    set delays {}
    foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
      regexp {Path Type: (max|min)} $block -> side
      set capture [string range $block [string first "data arrival time" $block] end]
      if {[regexp -line "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+clock \\S+ \\(rise edge\\)" $capture -> delay edge]
          && [regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+\^\s+\S+\s+\(in\)} $capture -> delay pin]} {
        dict set delays [expr {$side eq "max" ? "early" : "late"}] [expr {$pin - $edge}]
      }
    }
    if {[dict size $delays] == 2} {
      return $delays
    }
  }
  error "figures: no register of $clock with a setup and a hold path from the clock pin"
}

# Earliest and latest arrival of a clock pin's edge at the registers that it clocks,
# counted from the pin, as {early late}
proc clock_insertion {clock_port clocks} {
  set driver [clock_pin_delay $clock_port]
  set early ""
  set late ""
  foreach pin [all_registers -clock [get_clocks $clocks] -clock_pins] {
    set pin_early [get_property $pin arrival_min_rise]
    set pin_late [get_property $pin arrival_max_rise]
    if {$pin_early eq "" || $pin_late eq ""} continue
    if {$early eq "" || $pin_early < $early} {
      set early $pin_early
    }
    if {$late eq "" || $pin_late > $late} {
      set late $pin_late
    }
  }
  if {$early eq ""} {
    error "figures: no register clock pin on $clocks"
  }
  list [expr {$early - [dict get $driver early]}] [expr {$late - [dict get $driver late]}]
}
