set stage_input $::env(FLOW_BUILD)/detail_place.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, which clocks them well ahead of the
# registers. Their clock pins leave the net here and join the register tree after it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pin [$inst findITerm clk]
  lappend sram_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}

# TREE
repair_clock_inverters
# The clock nets get their spacing rule at global routing (see flow/grt.tcl), not from the builder.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# FAR CLOCK PINS
# Leaf nets are routed on the signal layers (the M4 to M7 range binds only nets that drive no
# register), and the builder drives the registers of a small gated net straight from a branch
# buffer. In clean-2 such nets reached registers 40 to 65 um away, and after detours on M2 and M3
# 19 clock pins had more than 60 ps of transition at TT (109 ps at worst, on 4.9 kohm of wire).
# The registers of a buffer that lie more than 20 um from it move, for each side of it, to a copy
# of that buffer placed at their centre and fed from the same net. A buffer added in series
# instead put one port register 35 ps later, which the port skew limit has no room for. Clock
# gates stay where the builder put them, since a copy in front of the ingress gates made their
# port registers 50 ps early.
set split_reach [expr {20 * [$block getDbUnitsPerMicron]}]
set split_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver $term }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set feed [[[$driver getInst] findITerm A] getNet]
  lassign [$driver getAvgXY] found driver_x driver_y
  set sides [dict create]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || [[$term getMTerm] getSigType] ne "CLOCK" ||
        ![string match *DF* [[$inst getMaster] getName]]} continue
    lassign [$term getAvgXY] found x y
    set dx [expr {$x - $driver_x}]
    set dy [expr {$y - $driver_y}]
    if {abs($dx) + abs($dy) <= $split_reach} continue
    set side [expr {abs($dx) > abs($dy) ? ($dx > 0 ? "east" : "west") : ($dy > 0 ? "north" : "south")}]
    dict lappend sides $side $term
  }
  dict for {side terms} $sides {
    set sum_x 0
    set sum_y 0
    foreach term $terms {
      lassign [$term getAvgXY] found x y
      incr sum_x [expr {int($x)}]
      incr sum_y [expr {int($y)}]
    }
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] clksplit_$split_index]
    $buffer setLocation [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
    $buffer setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block clknet_split_$split_index]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $split_net
    foreach term $terms {
      $term disconnect
      $term connect $split_net
    }
    incr split_index
  }
}
puts "far clock pins: $split_index buffer copies"

# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from the net one level above
# the nearest ungated register leaf, so that it sees the registers' latency and not that of the
# clock gates. Hanging it on the leaf net itself loaded one leaf with four SRAMs and 150 um of wire.
# Fed from the leaf's own input, the buffer and the macro's pin put the SRAMs 475 to 510 ps behind
# the root at SS, against 314 ps at the flop of the worst hold pair, and repair inserted 5,805
# hold buffers (run route-2). A level higher it inserted 4,672, with setup 2 ps better (run cts-3).
proc ungated_leaf {buffer root} {
  while {1} {
    set net [[$buffer findITerm A] getNet]
    if {[$net getName] eq $root} { return 1 }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set buffer $driver
  }
}

# The buffer that drives a tree net, if it is a buffer.
proc tree_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      return [$term getInst]
    }
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set flops 0
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match *DF* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getSigType] eq "CLOCK"} {
      incr flops
    }
  }
  if {$flops} { lappend leaves $inst }
}

set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach entry $sram_pins {
  lassign $entry pin root
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance && [ungated_leaf $leaf $root]} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no register leaf found for [$sram getName]" }
  set feed [[$best findITerm A] getNet]
  set feed_driver [tree_driver $feed]
  if {$feed_driver ne ""} {
    set feed [[$feed_driver findITerm A] getNet]
  }

  # The buffer goes 2 um outside the macro edge that holds the pin.
  set box [$sram getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  $buffer setLocation [expr {$edge + $side * 2000 - ($side < 0 ? [$buffer_master getWidth] : 0)}] $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "SRAM [$sram getName] clocked by clkbuf_sram_$index from [$feed getName], beside the leaf [$best getName]"
  incr index
}
global_connect
detailed_placement

# CHAIN ORDER BY CLOCK LEAF
# Chains stitched by location alone hop between leaves of different gated trees, whose skew broke
# hold on about 9,000 scan inputs. Each chain keeps its flops and its last flop, but is re-ordered
# so that the flops of one leaf net follow each other.
# The walk passes the buffers that repair put on scan nets, and those that drove only scan inputs
# are removed once the chain is stitched again.
proc next_scan_input {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SI"} { return [list $inst $net] }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# Within a chain the leaves follow each other by clock arrival, latest first, so that no hop
# between two leaves captures later than it launches. In route-1, with the leaves in the order
# of the first stitching, 797 scan inputs needed hold buffers. A hop may now launch up to the
# tree's skew later than it captures, which the short scan paths have room for.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {[llength $pin] != 1} { error "no clock pin found for [$inst getName]" }
  return [get_property $pin arrival_max_rise]
}

# The first flop of a chain is timed from the scan input port, so it is one of the registers
# that the port budgets count from. Latest first put the latest leaf of the chain at its head, and
# in clean-2 that register (lanes[0].u_lane/coef_digit[70]) was 55 ps behind the mean clock
# arrival of the port registers at SS, against signoff's 5% of the period. Each chain now starts
# with the flop nearest that mean; the rest follow latest first, so only the hop after the head
# may capture later than it launches.
proc is_register {inst} {
  return [expr {[string match *DF* [[$inst getMaster] getName]] && [$inst findITerm CLK] ne "NULL"}]
}
set port_flops [dict create]
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -trace_arcs enabled] \
               [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled]] {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || $term eq ""} continue
  set inst [$term getInst]
  if {[is_register $inst]} { dict set port_flops [$inst getName] $inst }
}
set arrival_sums [dict create]
dict for {name inst} $port_flops {
  set pin [get_pins -quiet "$name/CLK"]
  if {[llength $pin] != 1} continue
  foreach clock [get_property $pin clocks] {
    dict lappend arrival_sums [get_name $clock] [clock_arrival $inst]
  }
}
set port_means [dict create]
foreach clock {clk pclk} {
  if {![dict exists $arrival_sums $clock]} { error "no port register found on $clock" }
  set arrivals [dict get $arrival_sums $clock]
  dict set port_means $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "port registers on %s %d, mean clock arrival %.1f ps" $clock [llength $arrivals] [dict get $port_means $clock]]
}

for {set index 0} {$index < 8} {incr index} {
  set order {}
  set found [next_scan_input [[$block findBTerm scan_in\[$index\]] getNet]]
  set head [lindex $found 1]
  while {$found ne ""} {
    set inst [lindex $found 0]
    lappend order $inst
    set found [next_scan_input [[$inst findITerm QN] getNet]]
  }
  if {[llength $order] < 2} { error "chain $index could not be traced" }
  set last [lindex $order end]
  set first_seen {}
  set members {}
  set position 0
  foreach inst [lrange $order 0 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $first_seen $leaf]} { dict set first_seen $leaf $position }
    dict lappend members $leaf $inst
    incr position
  }
  set chain_clock [get_name [lindex [get_property [get_pins "[$last getName]/CLK"] clocks] 0]]
  set port_mean [dict get $port_means $chain_clock]
  set head_flop ""
  set head_distance 1e12
  foreach inst [lrange $order 0 end-1] {
    set distance [expr {abs([clock_arrival $inst] - $port_mean)}]
    if {$distance < $head_distance} {
      set head_flop $inst
      set head_distance $distance
    }
  }
  set reordered [list $head_flop]
  set leaf_order {}
  foreach leaf [dict keys $first_seen] {
    lappend leaf_order [list $leaf [clock_arrival [lindex [dict get $members $leaf] 0]]]
  }
  foreach pair [lsort -real -decreasing -index 1 $leaf_order] {
    foreach inst [dict get $members [lindex $pair 0]] {
      if {$inst ne $head_flop} { lappend reordered $inst }
    }
  }
  lappend reordered $last
  if {[llength $reordered] != [llength $order]} { error "chain $index lost flops in re-ordering" }

  # The last flop keeps its place, so the scan output stays as it was.
  foreach inst $reordered { [$inst findITerm SI] disconnect }
  set previous $head
  foreach inst $reordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  puts [format "chain %d: %d flops on %d leaf nets, head %s %.1f ps from the port mean" $index \
    [llength $reordered] [dict size $members] [$head_flop getName] $head_distance]
}

set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr found
    incr removed
  }
}

puts "removed $removed buffers that drove only scan inputs"

# A fresh session times the rewired netlist, since the timer keeps pins of the removed buffers.
write_db $::env(FLOW_BUILD)/tree.odb
