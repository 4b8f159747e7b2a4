# Port timing of the Liberty model against flat routed timing, by port group, at one corner

package require json
source flow/handoff/corner.tcl
load_routed

# The flat timing reads the committed SDC as the sign-off does, or the same without its
# derates, or the stand-alone copy.
set variant committed
if {[info exists ::env(HANDOFF_COMPARE)]} {
  set variant $::env(HANDOFF_COMPARE)
}
if {$variant eq "standalone"} {
  read_sdc $handoff_dir/sdc/brx_func.sdc
} else {
  set ::clock_tree_built 1
  read_sdc constraints/brx_func.sdc
}
if {$variant eq "noderate"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}

set groups {
  samples {inputs {rx_i[*] rx_q[*] rx_valid}}
  ahb_inputs {inputs {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}}
  ahb_outputs {outputs {hreadyout hresp hrdata[*]}}
  stream_outputs {outputs {m_axis_tdata[*] m_axis_tvalid m_axis_tlast desc_tdata[*] desc_tvalid desc_tlast}}
  tready {inputs {m_axis_tready desc_tready}}
}

# Model arcs
# The worst setup and hold of each input and the latest clock-to-output of each output
# at a 10 fF load, as the sign-off loads the ports.
set load 0.010
set arcs {}
set table ""
set stream [open $handoff_dir/lib/brx_$corner.lib]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
  } elseif {[regexp {index_1\("([^"]+)"\)} $line -> index]} {
    set index [split [string map {" " ""} $index] ,]
  } elseif {[regexp {values\("([^"]+)"\)} $line -> values] && ![string match *_transition $table]} {
    set values [split [string map {" " ""} $values] ,]
    if {[llength $values] > 1} {
      lassign $index x0 x1
      lassign $values y0 y1
      set values [list [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]]
    }
    dict lappend arcs "$pin $type" [lindex $values 0]
  }
}
close $stream

proc model_worst {ports type} {
  set worst ""
  foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $::arcs "$name $type"]} continue
    foreach value [dict get $::arcs "$name $type"] {
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# Flat paths
# The worst path of each group and check, read from OpenSTA's JSON report, which gives
# one path for each path group (removal checks have a group of their own).
proc worst_path {direction ports side} {
  set file $::handoff_dir/compare/path_${::corner}_$::variant.json
  if {$direction eq "inputs"} {
    report_checks -from $ports -path_delay $side -format json > $file
  } else {
    report_checks -to $ports -path_delay $side -format json > $file
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set worst ""
  foreach path [dict get [json::json2dict [string range $text [string first "\{" $text] end]] checks] {
    if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "compare: no $side path for $ports"
  }
  return $worst
}

proc latency {points} {
  expr {([dict get [lindex $points end] arrival] - [dict get [lindex $points 0] arrival]) * 1e9}
}

proc sram_on {path} {
  foreach key {source_clock_path source_path target_clock_path} {
    if {![dict exists $path $key]} continue
    foreach point [dict get $path $key] {
      if {[string match RM_IHPSG13* [dict get $point cell]]} {
        return yes
      }
    }
  }
  return no
}

# Flat figures are counted as the model counts its arcs, from the clock edge at the port.
# Setup is the data delay from the port less the capturing clock's latency, plus the
# library's setup, less the pessimism removed on the common clock path. Hold is the
# reverse, and an output's delay is its arrival after the launching edge.
file mkdir $handoff_dir/compare
set out [open $handoff_dir/compare/brx_${corner}_$variant.txt w]
puts $out [format "%-15s %-10s %8s %8s %8s %8s  %-5s %s" group check flat model diff slack sram endpoint]
foreach {group spec} $groups {
  lassign $spec direction patterns
  set ports [get_ports $patterns]
  foreach side {max min} {
    set path [worst_path $direction $ports $side]
    set arrival [expr {[dict get $path data_arrival_time] * 1e9}]
    set margin [expr {[dict get $path margin] * 1e9}]
    set crpr [expr {[dict get $path crpr] * 1e9}]
    set slack [expr {[dict get $path slack] * 1e9}]
    if {$direction eq "inputs"} {
      set delay [expr {$arrival - [dict get [lindex [dict get $path source_path] 0] arrival] * 1e9}]
      set clock [latency [dict get $path target_clock_path]]
      if {$side eq "max"} {
        set check setup
        set flat [expr {$delay - $clock + $margin - $crpr}]
        set model [model_worst $ports setup_rising]
      } else {
        set check hold
        set flat [expr {$clock - $delay + $margin - $crpr}]
        set model [model_worst $ports hold_rising]
      }
    } else {
      set check [expr {$side eq "max" ? "output" : "output_min"}]
      set flat [expr {$arrival - [dict get [lindex [dict get $path source_clock_path] 0] arrival] * 1e9}]
      set model [model_worst $ports rising_edge]
    }
    puts $out [format "%-15s %-10s %8.3f %8.3f %+8.3f %8.3f  %-5s %s" $group $check $flat $model \
      [expr {$model - $flat}] $slack [sram_on $path] [dict get $path endpoint]]
  }
}
close $out
file delete {*}[glob -nocomplain $handoff_dir/compare/path_${corner}_$variant.json]
