# Stand-alone constraints for one mode, from the committed SDC and the measured arrivals

set mode [lindex $argv 0]
set handoff_dir $::env(HANDOFF_DIR)
set source_sdc constraints/brx_$mode.sdc
set slow slow_1p08V_125C
set fast fast_1p32V_m40C

foreach corner [list $slow $fast] {
  set arrival {}
  source $handoff_dir/work/arrival_${mode}_$corner.tcl
  set arrivals($corner) $arrival
}

set stream [open $source_sdc]
set lines [split [read -nonewline $stream] "\n"]
close $stream

proc budget {clock side value direction} {
  global arrivals slow fast
  if {$side eq "max"} {
    set latency [dict get $arrivals($slow) $clock late]
  } else {
    set latency [dict get $arrivals($fast) $clock early]
  }
  if {$direction eq "input"} {
    return [format %.3f [expr {$value + $latency}]]
  }
  format %.3f [expr {$value - $latency}]
}

set standalone {}
set model {}
set clocks {}
set drives 0
set folded 0
foreach line $lines {
  if {[regexp {^source /opt/signoff/sdc\.tcl} $line]} {
    set change 0.0
    foreach clock [dict keys $arrivals($slow)] {
      foreach side {late early} {
        set change [expr {max($change, [dict get $arrivals($slow) $clock $side] - [dict get $arrivals($fast) $clock $side])}]
      }
    }
    lappend standalone \
      "# In this copy each delay is a number against the clock edge at the port, with the" \
      "# reference register's arrival folded in. It is added to input delays and taken from output" \
      "# delays, the late arrival at $slow for -max and the early arrival at" \
      "# $fast for -min, so that setup at slow and hold at fast read as in sign-off." \
      "# At the other corners the delays are off by up to [format %.2f $change] ns, pessimistic on inputs and" \
      "# optimistic on outputs. We fold numbers rather than set a clock latency, because a source" \
      "# latency on a propagated clock moves the registers along with the ports."
    foreach clock [dict keys $arrivals($slow)] {
      lappend standalone [format "# %s late %.3f ns at %s (%s), early %.3f ns at %s (%s)" $clock \
        [dict get $arrivals($slow) $clock late] [dict get $arrivals($slow) $clock pin] $slow \
        [dict get $arrivals($fast) $clock early] [dict get $arrivals($fast) $clock pin] $fast]
    }
    lappend standalone "# The routed block's clocks are propagated, as the sign-off times them." \
      "set_propagated_clock \[all_clocks\]"
    set folded 1
    continue
  }

  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    dict set clocks $variable $clock
    continue
  }

  if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (?:-(max|min) )?([-0-9.]+) (.+)$} $line \
      -> command variable side value objects]} {
    if {![dict exists $clocks $variable]} {
      error "sdc: $variable is used before its at_mean_arrival in $source_sdc"
    }
    set clock [dict get $clocks $variable]
    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
    set sides [expr {$side eq "" ? {max min} : $side}]
    foreach side $sides {
      lappend standalone "$command -clock $clock -$side [budget $clock $side $value $direction] $objects"
    }
    continue
  }

  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$} $line]} {
    error "sdc: no stand-alone form for this line of $source_sdc: $line"
  }
  lappend standalone $line
}

if {!$folded} {
  error "sdc: $source_sdc does not source the sign-off's helper, so there is no budget to fold"
}

# The views are written without a driving cell on the clock ports, which would otherwise
# be counted into every arc of the model.
foreach line $standalone {
  if {[regexp {^set_driving_cell .*\[all_inputs\]$} $line]} {
    regsub {\[all_inputs\]$} $line {[all_inputs -no_clocks]} line
    incr drives
  }
  lappend model $line
}
if {$drives != 1} {
  error "sdc: expected one set_driving_cell on all inputs in $source_sdc, found $drives"
}

set header "# Stand-alone copy for integration, written from $source_sdc and the routed database"
foreach {path text} [list $handoff_dir/sdc/brx_$mode.sdc $standalone $handoff_dir/work/brx_${mode}_model.sdc $model] {
  set out [open $path w]
  puts $out [lindex $text 0]
  puts $out $header
  puts $out [join [lrange $text 1 end] "\n"]
  close $out
}
