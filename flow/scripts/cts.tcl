# Clock trees from the root gates in u_clkgen through the unit gates

source flow/scripts/load.tcl
load_stage repair_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Divided clocks
# The stages after this one read the SDC again and get them back.
delete_generated_clock [get_clocks {clk_rx_d2 clk_rx_d4}]

# hclk
# hclk has no insertion target, and the tree builder serves it well: the hclk net and
# the nets behind its two unit gates get its trees. The SRAMs are all on the rx family.
set hclk_nets [list hclk]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set input [[$inst findITerm CLK] getNet]
  if {$input ne "NULL" && [$input getName] eq "hclk"} {
    lappend hclk_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# Its own repair of long clock wires would also cut into the rx family's nets, which
# have no trees yet, so long wires are repaired once every tree stands.
clock_tree_synthesis -clk_nets $hclk_nets -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -distance_between_buffers 200 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16

# rx family
# The tree builder's H-tree branches in two at every level. The detect unit's 1,755
# registers span the die's width and took eight levels below its gate, and the builder
# then padded every other branch to match, which gave 3.4 ns of insertion delay. Our
# own trees branch up to eight ways at every level (the kit's fanout limit), so no
# unit is more than four levels below its gate, and the next stage balances the
# trees by their mean arrival.
set buffer_16 [[ord::get_db] findMaster sg13g2_buf_16]
set buffer_count 0

proc location {object} {
  if {[string match *dbITerm* $object]} {
    lassign [$object getAvgXY] found x y
    return [list $x $y]
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the nodes along the longer side of their box, in halves that are whole groups
# of eight, until each part holds eight nodes at most. With a span limit, a part whose
# box is wider and taller than that in sum is halved again: groups of eight cut by
# count alone reached 1,150 um at the leaves, and their long wires broke the clock
# slew limit at typical (runs/route-second-signoff).
proc span {nodes} {
  set xs {}
  set ys {}
  foreach node $nodes {
    lappend xs [lindex $node 1]
    lappend ys [lindex $node 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $width $height]
}

proc partition {nodes {max_span 0}} {
  lassign [span $nodes] width height
  set count [llength $nodes]
  if {$count <= 8} {
    if {$max_span <= 0 || $count < 2 || $width + $height <= $max_span} {
      return [list $nodes]
    }
    set split [expr {$count / 2}]
  } else {
    set groups [expr {($count + 7) / 8}]
    set split [expr {8 * ($groups / 2)}]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $nodes]
  return [concat [partition [lrange $sorted 0 [expr {$split - 1}]] $max_span] \
    [partition [lrange $sorted $split end] $max_span]]
}

# A buffer for a group, at the group's centroid, driving a net of its own. The net
# takes the clknet_ prefix, since Verilog and SPEF readers refuse a net and a cell of
# one name.
proc group_buffer {name members} {
  set x 0
  set y 0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  set buffer [odb::dbInst_create $::block $::buffer_16 $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block [regsub {^clkbuf_} $name clknet_]]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  return [list [$buffer findITerm A] [expr {int($x)}] [expr {int($y)}]]
}

# Builds a tree under a net for the given sink pins and returns its head buffer's input.
proc build_tree {tree iterms} {
  set nodes {}
  foreach iterm $iterms {
    lassign [location $iterm] x y
    lappend nodes [list $iterm $x $y]
  }
  set level 0
  while {1} {
    # Leaves span 150 um at most, in database units
    set max_span [expr {$level == 0 ? 150 * $::dbu : 0}]
    set groups [partition $nodes $max_span]
    puts "tree $tree level $level: [llength $nodes] nodes in [llength $groups] groups"
    set next {}
    set index 0
    foreach group $groups {
      set prefix [expr {$level == 0 ? "clkbuf_leaf" : "clkbuf_$level"}]
      lappend next [group_buffer "${prefix}_${index}_$tree" $group]
      incr index
      incr ::buffer_count
    }
    set nodes $next
    incr level
    if {[llength $nodes] == 1} {
      return [lindex $nodes 0 0]
    }
  }
}

# Clock sinks of a net: register and SRAM clock pins
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
    lappend sinks $iterm
  }
  return $sinks
}

proc gate_inputs {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates $iterm
    }
  }
  return $gates
}

# A buffer right after a gate, which takes the gate's load off the weak cell
proc gate_buffer {gate name} {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set buffer [odb::dbInst_create $::block $::buffer_16 $name]
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $output disconnect
  set gate_net [odb::dbNet_create $::block ${name}_in]
  $gate_net setSigType CLOCK
  $output connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $net
  return $net
}

# Unit gates
# Each unit gate gets a buffer at its output and a tree below it.
set root_gates {u_clkgen.u_gate_root.u_icg u_clkgen.u_gate_d2.u_icg u_clkgen.u_gate_d4.u_icg}
foreach gate_name $root_gates {
  set root_net [[[$block findInst $gate_name] findITerm GCLK] getNet]
  foreach input [gate_inputs $root_net] {
    set gate [$input getInst]
    set unit [lindex [split [$gate getName] .] 0]
    set net [gate_buffer $gate clkbuf_gate_$unit]
    set head [build_tree $unit [clock_sinks $net]]
    $head connect $net
  }
}

# Root gates
# The ungated registers of each root gate get a tree of their own beside the unit
# gates, so that the balancing stage can delay them apart from the gated trees.
foreach gate_name $root_gates {
  set gate [$block findInst $gate_name]
  set name [lindex [split $gate_name .] 1]
  set net [gate_buffer $gate clkbuf_$name]
  set sinks [clock_sinks $net]
  if {[llength $sinks]} {
    set head [build_tree ${name}_registers $sinks]
    $head connect $net
  }
}

# Clock port
# A buffer beside the pin drives the wire to the root gates, where a second one feeds
# the three gates and the phase counter.
set port_net [$block findNet clk_rx]
set pin_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [location $iterm] x y
    lappend loads [list $iterm $x $y]
  }
}
lassign [group_buffer clkbuf_trunk_clk_rx $loads] trunk_input
set port_buffer [odb::dbInst_create $block $buffer_16 clkbuf_port_clk_rx]
$port_buffer setLocation [expr {[$pin_box xMax] + 2 * $dbu}] [$pin_box yMin]
$port_buffer setPlacementStatus PLACED
set port_wire [odb::dbNet_create $block clknet_port_clk_rx]
$port_wire setSigType CLOCK
[$port_buffer findITerm X] connect $port_wire
$trunk_input connect $port_wire
[$port_buffer findITerm A] connect $port_net
incr buffer_count 3

# Phase counter
# Its two flip-flops get a buffer of their own on the trunk, so that the balancing
# stage can delay them to the other registers' arrival.
set trunk_net [[[$block findInst clkbuf_trunk_clk_rx] findITerm X] getNet]
set phase {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
    lassign [location $iterm] x y
    lappend phase [list $iterm $x $y]
  }
}
lassign [group_buffer clkbuf_phase_clk_rx $phase] phase_input
$phase_input connect $trunk_net
incr buffer_count
puts "rx family: $buffer_count clock buffers of our own"

global_connect
detailed_placement
check_placement -verbose

# Long wires
# Trunks from a gate's buffer to the first level of a wide unit run up to a millimetre.
repair_clock_nets

global_connect
detailed_placement
check_placement -verbose

save_stage cts
