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
set decode [$block findNet $::env(ECO_DECODE_NET)]
if {$decode eq "NULL"} {
  error "eco version2: no net $::env(ECO_DECODE_NET)"
}
set decode_driver [driver_of $decode]
note "offset 0 decode: [$decode getName], driven by [[$decode_driver getInst] getName]"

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

set new_nets {}
foreach {mux bit inputs} [list \
  $mux0 0 [list A0 [dict get $old_nets 0] S $decode] \
  $mux1 1 [list A0 [dict get $old_nets 1] A1 [dict get $old_nets 0] S $decode]] {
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

set eco_nets [list [$decode getName] [[dict get $old_nets 0] getName] [[dict get $old_nets 1] getName] {*}$new_nets]
foreach mux [list $mux0 $mux1] {
  note "[$mux getName]: [join [lmap iterm [$mux getITerms] {
    expr {[$iterm getNet] eq "NULL" ? [continue] : "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}
  }] { }]"
}

route_and_save $before $eco_nets
