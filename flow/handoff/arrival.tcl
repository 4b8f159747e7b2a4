# Clock arrival at the budgets' reference registers, one mode and corner a session

source flow/handoff/corner.tcl
set mode $::env(HANDOFF_MODE)
set sdc constraints/brx_$mode.sdc
load_routed
set ::clock_tree_built 1
read_sdc $sdc

# Each budget variable of the SDC holds its clock's reference register, chosen at this
# corner as the sign-off chooses it. OpenSTA counts a -max delay from that register's
# late clock arrival and a -min delay from its early one, derates included.
set stream [open $sdc]
set text [read $stream]
close $stream
set found [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]} $text]
if {![llength $found]} {
  error "arrival: no at_mean_arrival budget in $sdc"
}

set out [open $handoff_dir/work/arrival_${mode}_$corner.tcl w]
foreach {line variable clock} $found {
  set words [set ::$variable]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "arrival: $variable names no reference register (is the clock propagated?)"
  }
  set pin [lindex $words [expr {$index + 1}]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "arrival: no clock arrival at [get_full_name $pin]"
  }
  puts $out [list dict set arrival $clock pin [get_full_name $pin]]
  puts $out [list dict set arrival $clock late [format %.3f $late]]
  puts $out [list dict set arrival $clock early [format %.3f $early]]
  puts [format "%s %s %s: %s late %.3f early %.3f ns" $mode $corner $clock [get_full_name $pin] $late $early]
}
close $out
