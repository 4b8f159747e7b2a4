# Stand-alone constraints for one mode and corner, from the committed SDC and the
# arrivals measured there

lassign $argv mode corner
set handoff_dir $::env(HANDOFF_DIR)
set source_sdc constraints/brx_$mode.sdc
set arrival {}
source $handoff_dir/work/arrival_${mode}_$corner.tcl

set stream [open $source_sdc]
set lines [split [read -nonewline $stream] "\n"]
close $stream

proc budget {clock side value direction} {
  global arrival
  set latency [dict get $arrival $clock [expr {$side eq "max" ? "late" : "early"}]]
  if {$direction eq "input"} {
    return [format %.3f [expr {$value + $latency}]]
  }
  format %.3f [expr {$value - $latency}]
}

set standalone {}
set clocks {}
set folded 0
foreach line $lines {
  if {[regexp {^source /opt/signoff/sdc\.tcl} $line]} {
    lappend standalone \
      "# In this copy each delay is a number against the clock edge at the port, with the" \
      "# reference register's arrival at $corner folded in. It is added to input delays and" \
      "# taken from output delays, the late arrival for -max and the early arrival for -min," \
      "# so that setup and hold at $corner read as in sign-off. The copy holds at this" \
      "# corner only. We fold numbers rather than set a clock latency, because a source" \
      "# latency on a propagated clock moves the registers along with the ports."
    foreach clock [dict keys $arrival] {
      lappend standalone [format "# %s late %.3f ns, early %.3f ns at %s (%s)" $clock \
        [dict get $arrival $clock late] [dict get $arrival $clock early] $corner [dict get $arrival $clock pin]]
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

set header "# Stand-alone copy for integration, written from $source_sdc and the routed database"
set out [open $handoff_dir/sdc/brx_${mode}_$corner.sdc w]
puts $out [lindex $standalone 0]
puts $out $header
puts $out [join [lrange $standalone 1 end] "\n"]
close $out
