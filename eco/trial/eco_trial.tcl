# Trial of a metal-only ECO with the spare cells, on a copy of the released final database
#
# Three edits that keep the function, each made with the cells of one spare group and
# nothing else: a buffer, an inverter pair and a delay cell, each put between a register
# of clk_rx_d2 or clk_rx_d4 and the register that its output feeds. The delay cell's
# group is chosen far from its register pair, so that its wires are as long as the
# groups' spacing allows and the antenna rules are tried. The edits change connections alone:
# the changed nets are routed again, and an antenna violation on an ECO net is mended
# with one of the group's unconnected diodes. Whether any cell was added, removed,
# resized or moved is for the sign-off's frozen check, against the released database,
# which this script reads and never writes.

set eco_name eco_trial
source eco/load.tcl
note "ECO trial on $start"

# Candidates
# A register of clk_rx_d2 or clk_rx_d4 whose D input is driven straight by the Q output
# of another register of the same clock, and a spare group of that clock. Synchronisers,
# the clock generator and the spare flip-flops are left out: a cell between a
# synchroniser's two stages would eat its settling time.
proc excluded {name} {
  expr {[string match spare_* $name] || [string match *u_clkgen.* $name] || [string match *u_sync* $name]
    || [string match *stage1* $name]}
}

set pairs {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [excluded [$inst getName]]} continue
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
  set driver [driver_of [$d getNet]]
  if {$driver eq "" || [[$driver getMTerm] getName] ne "Q"} continue
  set source [$driver getInst]
  if {[excluded [$source getName]]} continue
  set clock [register_clock [$inst findITerm CLK]]
  if {$clock ni {clk_rx_d2 clk_rx_d4} || [register_clock [$source findITerm CLK]] ne $clock} continue
  lappend pairs [list [$inst getName] [$source getName] $clock]
}
set pairs [lsort -index 0 $pairs]

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c[0-9]+r[0-9]+)_flop_0$} [$inst getName] -> group]} {
    lappend groups [list $group [register_clock [$inst findITerm CLK]]]
  }
}
set groups [lsort -index 0 $groups]
note "candidate register pairs of clk_rx_d2 and clk_rx_d4: [llength $pairs], spare groups: [llength $groups]"
if {![llength $pairs]} {
  error "eco trial: no register pair of clk_rx_d2 or clk_rx_d4 to edit"
}

# A group and a register pair of its clock for an edit: the nearest, or the pair with
# both registers as far from the group as the groups' reach allows (they stand about
# 250 um apart, so that an ECO wire within a region is at most about that long). Each
# group and each register serves one edit.
set taken {}
proc pick {how} {
  set best ""
  set best_score 1e18
  foreach group $::groups {
    lassign $group name clock
    if {$name in $::taken} continue
    set anchor [$::block findInst spare_${name}_buf_0]
    foreach pair $::pairs {
      lassign $pair load source pair_clock
      if {$pair_clock ne $clock || $load in $::taken || $source in $::taken} continue
      set to_load [distance $anchor [$::block findInst $load]]
      set to_source [distance $anchor [$::block findInst $source]]
      if {$how eq "near"} {
        set score [expr {$to_load + $to_source}]
      } else {
        if {$to_load > 260.0 || $to_source > 260.0} continue
        set score [expr {-min($to_load, $to_source)}]
      }
      if {$score < $best_score} {
        set best_score $score
        set best [list $name $load $source $clock]
      }
    }
  }
  if {$best eq ""} {
    error "eco trial: no group and register pair for a $how edit"
  }
  lappend ::taken {*}[lrange $best 0 2]
  return $best
}

# Edit
# The chain of spare cells goes between the source's Q net and the load's D pin. Each
# spare input leaves its tie net; each output drives a new net.
set eco_nets {}
proc edit {name how cells} {
  lassign [pick $how] group load source clock
  set load_inst [$::block findInst $load]
  set d [$load_inst findITerm D]
  set net [$d getNet]
  note [format "edit %s: group %s of %s, %s -> %s, %s" $name $group $clock $source $load [join $cells " "]]
  note [format "  distances from the group: source %.1f um, load %.1f um" \
    [distance [$::block findInst spare_${group}_buf_0] [$::block findInst $source]] \
    [distance [$::block findInst spare_${group}_buf_0] $load_inst]]
  lappend ::eco_nets [$net getName]
  set index 0
  foreach cell $cells {
    set inst [$::block findInst spare_${group}_$cell]
    if {$inst eq "NULL"} {
      error "eco trial: no spare cell spare_${group}_$cell"
    }
    connect_input $inst A $net
    set output [free_output $inst]
    set net [odb::dbNet_create $::block eco_trial_${name}_$index]
    $output connect $net
    lappend ::eco_nets [$net getName]
    incr index
  }
  $d disconnect
  $d connect $net
}

set before [net_signatures]
global_route -start_incremental

edit buffer near {buf_0}
edit inverters near {inv_0 inv_1}
edit delay far {delay_0}

route_and_save $before $eco_nets
