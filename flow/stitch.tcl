set stage_input $::env(FLOW_BUILD)/global_place.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to through buffers, inverters and clock
# gates. The synchronizers kept their plain flops, so they are on no chain.
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
set domain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  dict set domain [$inst getName] $clock
  if {![string match SDF* $master]} {
    continue
  }
  if {$clock ni {clk pclk}} {
    error "[$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
}

# A scan output must not hang on a flop that takes its data straight from the other clock, such as the
# captured bridge words, so such a flop never ends a chain.
proc crosses {inst domain} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set source [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      set name [$source getName]
      return [expr {[dict exists $domain $name] && [dict get $domain $name] ne [dict get $domain [$inst getName]]}]
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# CHAIN ORDER
# The flops of a domain are split into stripes of equal count from west to east, one a chain. Each chain
# runs south through the west half of its stripe and back north through the east half, in bands of 5 um
# taken in alternate directions, so that both ends lie toward the scan pins on the north edge.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {insts band direction} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$direction eq "south" ? -$row : $row}] [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc split_by_x {insts parts} {
  set keyed [lsort -integer -index 0 [lmap inst $insts {list [lindex [center $inst] 0] $inst}]]
  set groups {}
  set count [llength $keyed]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lmap item [lrange $keyed $first $last] {lindex $item 1}]
  }
  return $groups
}

set band [expr {5 * [$block getDbUnitsPerMicron]}]
set chains {}
foreach {clock first count} {pclk 0 1 clk 1 7} {
  set index $first
  foreach stripe [split_by_x [dict get $flops $clock] $count] {
    lassign [split_by_x $stripe 2] west east
    set order [concat [snake $west $band south] [snake $east $band north]]
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [crosses [lindex $order $last] $domain]} {
      incr last -1
    }
    if {$last < 0} {
      error "chain $index holds only flops that take data from the other clock"
    }
    dict set chains $index [concat [lreplace $order $last $last] [lindex $order $last]]
    incr index
  }
}

# STITCHING
# Each flop's scan input takes the QN of the one before it, so the chain inverts at every stage. The
# scan outputs leave the constant that the RTL ties them to.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

dict for {index order} $chains {
  set previous [port_net $block scan_in\[$index\]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set scan_out [$block findBTerm scan_out\[$index\]]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && ![llength [$tie getBTerms]]} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
  puts [format "chain %d: %d flops" $index [llength $order]]
}

write_db $::env(FLOW_BUILD)/stitch.odb
