# ID version 2 as a metal-only change with one spare group, on a copy of the released
# final database
#
# The ID reads 0x4252_5802 in place of 0x4252_5801. The read mux already decodes offset 0
# (decode.py finds the net), so two spare muxes do the change: at offset 0, hrdata[1]
# takes what hrdata[0] would have read, which is read_phase since the old bit 0 was 1,
# and hrdata[0] takes its mux's tie-low input. At every other offset both bits are as
# before. Each mux goes in front of the port's output buffer.

set eco_name eco_version2
source eco/load.tcl
note "ID version 2 on $start"

# Nets of the change
# The decode net is high or low at offset 0, and it must have room for the two mux
# selects under the kit's fanout limit of eight.
lassign $::env(ECO_DECODE) decode_name decode_level
set decode [$block findNet $decode_name]
if {$decode eq "NULL" || $decode_level ni {high low}} {
  error "eco version2: no decode net in '$::env(ECO_DECODE)'"
}
set decode_driver [driver_of $decode]
set decode_loads [expr {[llength [$decode getITerms]] - 1}]
if {$decode_loads + 2 > 8} {
  error "eco version2: [$decode getName] has $decode_loads loads, and two more break the fanout limit"
}
note "offset 0 decode: [$decode getName], $decode_level at offset 0, driven by [[$decode_driver getInst] getName], $decode_loads loads"

foreach bit {0 1} {
  set port [$block findBTerm "hrdata\[$bit\]"]
  set buffer [[driver_of [$port getNet]] getInst]
  set input [$buffer findITerm A]
  if {$input eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "eco version2: hrdata\[$bit\] is not driven by an output buffer"
  }
  dict set buffers $bit $buffer
  dict set old_nets $bit [$input getNet]
  note "hrdata\[$bit\]: output buffer [$buffer getName], read mux net [[$input getNet] getName]"
}

# Group
# The nearest group to the two output buffers and the decode's driver
set best ""
set best_distance 1e18
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c[0-9]+r[0-9]+)_mux2_0$} [$inst getName] -> group]} continue
  set total [expr {[distance $inst [dict get $buffers 0]] + [distance $inst [dict get $buffers 1]]
    + [distance $inst [$decode_driver getInst]]}]
  if {$total < $best_distance} {
    set best_distance $total
    set best $group
  }
}
if {$best eq ""} {
  error "eco version2: no spare group"
}
set mux0 [$block findInst spare_${best}_mux2_0]
set mux1 [$block findInst spare_${best}_mux2_1]
note [format "group %s, %.1f um to the output buffers and the decode's driver in all" $best $best_distance]

# Edit
set before [net_signatures]
global_route -start_incremental

# With a select that is high at offset 0, each mux passes A0 at any other offset. With
# one that is low the inputs swap, and hrdata[0]'s mux keeps its tie on A0.
set old0 [dict get $old_nets 0]
set old1 [dict get $old_nets 1]
if {$decode_level eq "high"} {
  set edits [list $mux0 0 [list A0 $old0 S $decode] $mux1 1 [list A0 $old1 A1 $old0 S $decode]]
} else {
  set edits [list $mux0 0 [list A1 $old0 S $decode] $mux1 1 [list A0 $old0 A1 $old1 S $decode]]
}
set new_nets {}
foreach {mux bit inputs} $edits {
  foreach {pin net} $inputs {
    connect_input $mux $pin $net
  }
  set new_net [odb::dbNet_create $block eco_version2_hrdata_$bit]
  [free_output $mux] connect $new_net
  set buffer_input [[dict get $buffers $bit] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $new_net
  lappend new_nets [$new_net getName]
}

set eco_nets [list [$decode getName] [$old0 getName] [$old1 getName] {*}$new_nets]
foreach mux [list $mux0 $mux1] {
  note "[$mux getName]: [join [lmap iterm [$mux getITerms] {
    expr {[$iterm getNet] eq "NULL" ? [continue] : "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}
  }] { }]"
}

route_and_save $before $eco_nets
