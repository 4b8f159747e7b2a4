# Stronger drivers on nets near their slew or capacitance limit, as the last ECO

# The eco stage's last round routes nets again after its own extraction, and the
# hold stages add cells after that, so a net can still come out over its limit. The
# sixth full run found u_replay.capture_word[116] at 301.7 fF against 300
# (runs/route-fourth-signoff). This stage extracts the database again and gives each
# net within 3% of a slew or capacitance limit at either corner a stronger driver,
# until our extraction shows none or after two passes.

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage hold_shift
source flow/scripts/eco_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports

# Our extraction reads within a few femtofarads of the sign-off's, so the limits in
# this session stand 3% below the kit's 300 fF and 2.507 ns.
proc extract_and_tighten {stage} {
  exec env FLOW_EXTRACT_STAGE=$stage openroad -no_init -no_splash -threads [ord::thread_count] -exit \
    -log $::flow_dir/logs/extract_$stage.log flow/scripts/extract.tcl >@ stdout 2>@ stderr
  estimate_parasitics -placement
  read_spef -corner slow $::flow_dir/$stage.slow.spef
  read_spef -corner fast $::flow_dir/$stage.fast.spef
  set_max_capacitance 0.291 [current_design]
  set_max_transition 2.43 [current_design]
}

# Nets with a slew or capacitance miss against the tightened limits
proc nets_over_limit {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $line 0]]]]
    # Clock nets belong to the balanced trees and stay as they are.
    if {[$net getSigType] eq "CLOCK" || [regexp {^(clkbuf|clock_balance)_} [lindex $line 0]]} continue
    dict set nets [$net getName] $net
  }
  return $nets
}

# A small buffer driving such a net becomes an sg13g2_buf_4, and any other driver
# gets an sg13g2_buf_4 beside it for all its loads.
proc drive {nets} {
  set resized 0
  set buffered 0
  dict for {name net} $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      replace_cell [$inst getName] sg13g2_buf_4
      incr resized
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [$iterm getName]]
      }
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name -load_pins $loads \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
      -buffer_name drive_final_$::drive_count
    incr ::drive_count
    incr buffered
  }
  puts "$resized buffers resized, $buffered buffers added"
}

set drive_count 0
set stage hold_shift
for {set pass 1} {$pass <= 2} {incr pass} {
  extract_and_tighten $stage
  set nets [nets_over_limit]
  puts "eco_drive pass $pass: [dict size $nets] nets within 3% of a limit: [dict keys $nets]"
  if {![dict size $nets]} break

  set before [net_signatures]
  set placed_before [placement_snapshot]
  global_route -start_incremental
  drive $nets
  legalise_changed $placed_before
  puts "eco_drive pass $pass: [clear_changed_nets $before] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_drive_$pass.rpt
  route_changed eco_drive

  set stage eco_drive_$pass
  save_stage $stage
}

if {[dict size $nets]} {
  extract_and_tighten $stage
  set nets [nets_over_limit]
  puts "eco_drive: [dict size $nets] nets still within 3% of a limit after two passes: [dict keys $nets]"
}

save_stage eco_drive
