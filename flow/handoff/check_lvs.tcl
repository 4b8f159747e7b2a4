# The netlist with supplies against the final database: every instance, every signal
# pin and every supply pin on the net that the database gives it

set flow_dir $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set netlist $handoff_dir/verilog/brx_lvs.v
if {[info exists ::env(HANDOFF_LVS)]} {
  set netlist $::env(HANDOFF_LVS)
}
read_db $flow_dir/final.odb
set block [ord::get_db_block]

set faults {}
proc fault {text} {
  if {[llength $::faults] < 20} {
    puts "  $text"
  }
  lappend ::faults $text
}

# The database escapes brackets in names that are not buses, and the netlist writes
# such names as escaped identifiers, so both are compared without escapes.
proc plain {name} {
  string map {"\\" ""} [string trim $name]
}

# Netlist
set stream [open $netlist]
set text [read $stream]
close $stream
set aliases {}
set open_bits {}
set instances {}
set connections 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> port net]} {
    dict set aliases [plain $net] [plain $port]
    continue
  }
  if {[regexp {^(module|input|output|inout|wire|endmodule)\M} $statement] || $statement eq ""} continue
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
    error "check_lvs: cannot read the statement '[string range $statement 0 80]' of $netlist"
  }
  set pins {}
  foreach {match pin net} [regexp -all -inline {\.(\\\S+|\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
    # A bus pin takes a concatenation, most significant bit first.
    if {[regexp {^\{(.*)\}$} $net -> bits]} {
      set bits [split $bits ,]
      set index [llength $bits]
      foreach bit $bits {
        set bit [plain $bit]
        # write_verilog names each open bit of a bus _NC<n>, a net of that pin alone.
        if {[regexp {^_NC\d+$} $bit]} {
          dict incr open_bits $bit
          set bit ""
        }
        dict set pins "[plain $pin]\[[incr index -1]\]" $bit
        incr connections
      }
      continue
    }
    dict set pins [plain $pin] [plain $net]
    incr connections
  }
  dict set instances [plain $name] [list $master $pins]
}
if {![dict size $instances]} {
  error "check_lvs: no instance in $netlist"
}
dict for {bit count} $open_bits {
  if {$count > 1} {
    fault "netlist joins $count open bus bits on $bit"
  }
}

# Database
# The netlist leaves out the fill cells, which hold no device.
set checked 0
set supplies 0
set seen {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  if {[string match sg13g2_fill_* $master]} continue
  dict set seen $name 1
  if {![dict exists $instances $name]} {
    fault "netlist lacks $name ($master)"
    continue
  }
  lassign [dict get $instances $name] netlist_master pins
  if {$netlist_master ne $master} {
    fault "netlist has $name as $netlist_master, the database as $master"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {$supply} {
        fault "database leaves supply pin $name/$pin unconnected"
      }
      if {[dict exists $pins $pin] && [dict get $pins $pin] ne ""} {
        fault "netlist connects $name/$pin to [dict get $pins $pin], the database leaves it open"
      }
      continue
    }
    set net_name [plain [$net getName]]
    if {![dict exists $pins $pin]} {
      fault "netlist leaves $name/$pin open, the database puts it on $net_name"
      continue
    }
    set netlist_net [dict get $pins $pin]
    if {$netlist_net ne $net_name
        && !([dict exists $aliases $netlist_net] && [dict get $aliases $netlist_net] eq $net_name)} {
      fault "netlist puts $name/$pin on $netlist_net, the database on $net_name"
    }
    incr checked
    if {$supply} {
      incr supplies
    }
  }
  foreach pin [dict keys $pins] {
    if {[$inst findITerm $pin] eq "NULL"} {
      fault "netlist connects $name/$pin, which $master lacks"
    }
  }
}
foreach name [dict keys $instances] {
  if {![dict exists $seen $name]} {
    fault "netlist has $name, which the database lacks"
  }
}

puts "$netlist: [dict size $instances] instances, $connections connections;\
  $checked pins checked against the database, $supplies of them supply pins"
if {[llength $faults]} {
  puts "netlist and database disagree in [llength $faults] places"
  exit 1
}
puts "netlist and database agree"
