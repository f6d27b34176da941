set placed_path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/stitch.odb"}]
set start_path [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "build/flow/scan.odb"}]
set netlist_path [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "build/flow/synth/1_synth.v"}]
set misses 0

proc miss {text} {
  global misses
  puts "MISS: $text"
  incr misses
}

proc um {value} {
  return [expr {double($value) / 1000.0}]
}

foreach path [list $placed_path $start_path $netlist_path] {
  if {![file exists $path]} {
    puts "MISS: no file $path"
    puts "FLOORPLAN CHECK FAIL"
    exit 1
  }
}
read_db $placed_path
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != 1000} {
  miss "database units are not 1000 per um"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height 270
set site_width 54

# OUTLINE
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.3f x %.3f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
if {abs($ratio - 2.0) > 0.002} {
  miss "die is not 2:1 with the long side south"
}

# UTILIZATION
# The target holds at the floorplan with scan flops in, before any repair buffer. Only the synchronizers,
# found by the RTL paths in their module names, keep plain flops.
set netlist [open $netlist_path]
set paths {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^module \\?pucch_(rst_)?sync\$pucch_det\.(\S+) } $line -> - path]} {
    lappend paths [string map {. {[./]} [ {\[} ] {\]}} $path]
  }
}
close $netlist
set synchronizer "^([join $paths |])/"
set start [odb::dbDatabase_create]
odb::read_db $start $start_path
set start_block [[$start getChip] getBlock]
set used 0.0
set flops_plain 0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  if {[regexp {^DFF[HL]Q} [$master getName]] && ![regexp $synchronizer [$inst getName]]} {
    incr flops_plain
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set utilization [expr {100.0 * $used / ([$start_core dx] * double([$start_core dy]))}]
puts [format "utilization %.2f%% of the core after the scan swap" $utilization]
if {abs($utilization - 53.0) > 0.5} {
  miss [format "utilization %.2f%% is not 53%%" $utilization]
}
if {$flops_plain} {
  miss "$flops_plain plain flops outside the synchronizers are left after the scan swap"
}

# MACROS
set expected {
  {fakeram_256x64 {u_bank_a0\W+u_macro$} MY}
  {fakeram_256x64 {u_bank_b0\W+u_macro$} R0}
  {fakeram_256x64 {u_bank_a1\W+u_macro$} MY}
  {fakeram_256x64 {u_bank_b1\W+u_macro$} R0}
  {fakeram_256x64 {u_bank_a2\W+u_macro$} MY}
  {fakeram_256x64 {u_bank_b2\W+u_macro$} R0}
  {fakeram7_64x256 {u_profile\W+u_mem0\W+u_macro$} MY}
  {fakeram7_64x256 {u_profile\W+u_mem1\W+u_macro$} R0}
  {fakeram7_64x256 {u_detect\W+u_window\W+u_macro$} R0}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [llength $expected]} {
  miss "[llength $macros] macros where [llength $expected] are planned"
}
set found {}
foreach entry $expected {
  lassign $entry master pattern orient
  set match {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend match $inst
    }
  }
  if {[llength $match] != 1} {
    miss "no single $master matches $pattern"
    continue
  }
  set inst [lindex $match 0]
  lappend found $inst
  if {[$inst getOrient] ne $orient} {
    miss "[$inst getName] is [$inst getOrient], not $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "[$inst getName] leaves the core"
  }
}
if {[llength $found] == [llength $expected]} {
  lassign $found a0 b0 a1 b1 a2 b2 profile0 profile1 window
  set bank_y [[$a0 getBBox] yMin]
  set previous ""
  foreach inst [list $a0 $b0 $a1 $b1 $a2 $b2] {
    if {[[$inst getBBox] yMin] != $bank_y} {
      miss "[$inst getName] is out of the bank row"
    }
    if {$previous ne "" && [[$inst getBBox] xMin] <= [[$previous getBBox] xMin]} {
      miss "[$inst getName] is not east of [$previous getName]"
    }
    set previous $inst
  }
  foreach {a b} [list $a0 $b0 $a1 $b1 $a2 $b2] {
    if {[[$b getBBox] xMin] - [[$a getBBox] xMax] < 15000} {
      miss "channel between [$a getName] and [$b getName] is under 15 um"
    }
  }
  if {[[$profile0 getBBox] xMin] != [$core xMin] || [[$profile1 getBBox] xMax] != [$core xMax]} {
    miss "profile macros are not at the west and east ends"
  }
  foreach inst [list $profile0 $profile1] {
    if {[$core yMax] - [[$inst getBBox] yMax] >= $row_height} {
      miss "[$inst getName] is not against the north edge"
    }
  }
  if {[[$window getBBox] xMax] != [$core xMax] || [[$window getBBox] yMax] > [[$profile1 getBBox] yMin]} {
    miss "window macro is not on the east edge under profile 1"
  }
}

# GAPS
# A gap that holds a row is at least 15 um. Gaps under one site (across) or one row (up) hold none.
proc gap_ok {gap closed} {
  return [expr {$gap < $closed || $gap >= 15000}]
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach {gap closed side} [list \
      [expr {[$box xMin] - [$core xMin]}] $site_width west \
      [expr {[$core xMax] - [$box xMax]}] $site_width east \
      [expr {[$box yMin] - [$core yMin]}] $row_height south \
      [expr {[$core yMax] - [$box yMax]}] $row_height north] {
    if {![gap_ok $gap $closed]} {
      miss [format "%s is %.3f um from the %s core edge" [$inst getName] [um $gap] $side]
    }
  }
  foreach other [lrange $macros [lsearch $macros $inst]+1 end] {
    set near [$other getBBox]
    set across [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
    set up [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if {$across < 0 && $up < 0} {
      miss "[$inst getName] overlaps [$other getName]"
    } elseif {$up < 0 && ![gap_ok $across $site_width]} {
      miss [format "%s and %s are %.3f um apart" [$inst getName] [$other getName] [um $across]]
    } elseif {$across < 0 && ![gap_ok $up $row_height]} {
      miss [format "%s and %s are %.3f um apart" [$inst getName] [$other getName] [um $up]]
    }
  }
}

# KEEP-OUTS
# No row comes within 2 um of a macro.
set halo 2000
foreach inst $macros {
  set box [$inst getBBox]
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
        [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      incr rows
    }
  }
  if {$rows} {
    miss "$rows rows enter the keep-out of [$inst getName]"
  }
}

# Global placement held each bank channel at half density, so that hold buffers fit there later.
if {[llength $found] == [llength $expected]} {
  foreach {a b} [list $a0 $b0 $a1 $b1 $a2 $b2] {
    set left [expr {[[$a getBBox] xMax] + $halo}]
    set right [expr {[[$b getBBox] xMin] - $halo}]
    set bottom [[$a getBBox] yMin]
    set top [[$a getBBox] yMax]
    set area 0.0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > $left && $x < $right && $y > $bottom && $y < $top && ![[$inst getMaster] isBlock]} {
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
      }
    }
    set density [expr {100.0 * $area / (double($right - $left) * ($top - $bottom))}]
    puts [format "channel of %s: %.1f%% of its rows" [$a getName] $density]
    if {$density > 50.0} {
      miss [format "channel of %s is %.1f%% full" [$a getName] $density]
    }
  }
}

# PINS
proc bits {name width} {
  set names {}
  for {set index 0} {$index < $width} {incr index} {
    lappend names "$name\[$index\]"
  }
  return $names
}
set south_order [concat [bits ing_data 192] ing_valid ing_ready [bits desc_data 64] desc_valid desc_ready \
  [bits eg_data 288] eg_valid eg_ready]
set north_order [concat [bits scan_in 8] scan_en scan_mode presetn pclk apb_psel apb_penable apb_pwrite \
  [bits apb_paddr 12] [bits apb_pwdata 32] clk rst_n [bits apb_prdata 32] apb_pready apb_pslverr [bits scan_out 8]]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set south {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          miss "supply pin $name is on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    miss "port $name has no single pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $signal_layers} {
    miss "port $name is on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    lappend south [list $x $name]
  } elseif {[$box yMax] == [$die yMax]} {
    lappend north [list $x $name]
  } else {
    miss "port $name is on neither the south nor the north edge"
  }
}
foreach {edge order} [list south $south_order north $north_order] {
  set placed [lmap item [lsort -integer -index 0 [set $edge]] {lindex $item 1}]
  if {$placed ne $order} {
    set index 0
    while {[lindex $placed $index] eq [lindex $order $index]} {
      incr index
    }
    miss "$edge pins leave the planned order at position $index: [lindex $placed $index] where [lindex $order $index] belongs"
  }
}
foreach item $north {
  lassign $item x name
  if {$name eq "clk" && abs($x - [$die dx] / 2) > [$die dx] / 20} {
    miss [format "clk is %.1f um from the middle of the north edge" [um [expr {abs($x - [$die dx] / 2)}]]]
  }
}

# ROUTING LAYERS
# Signals stay on M1 to M7. M8 and M9 carry only the grid, whose M9 straps of each net are at most 50 um apart.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer {M8 M9} {
      if {[$wire getLength] > 0 && [llength [lsearch -all [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}] $layer]]} {
        miss "net [$net getName] is routed on $layer"
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    miss "no supply net $name"
    continue
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  if {[llength $straps] < 2} {
    miss "$name has [llength $straps] M9 straps"
    continue
  }
  set widest [expr {max([lindex $straps 0] - [$core xMin], [$core xMax] - [lindex $straps end])}]
  foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
    set widest [expr {max($widest, $right - $left)}]
  }
  puts [format "%s: %d M9 straps, widest spacing %.1f um" $name [llength $straps] [um $widest]]
  if {$widest > 50000} {
    miss [format "%s straps on M9 are %.1f um apart" $name [um $widest]]
  }
}

# SCAN CHAINS
# Eight chains from scan_in[i] to scan_out[i], chain 0 on pclk and the rest on clk, hold every scan flop
# once, and none ends on a synchronizer stage or any other flop whose data comes from the other clock.
proc through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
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
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set chains 0
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set domain [expr {$index == 0 ? "pclk" : "clk"}]
  set length 0
  set last ""
  while {[llength [set next [scan_loads $net]]] == 1} {
    set flop [lindex $next 0]
    if {[dict get $scan_flops [$flop getName]]} {
      miss "[$flop getName] is on two chains"
      break
    }
    dict set scan_flops [$flop getName] 1
    if {[clock_of $flop] ne $domain} {
      miss "chain $index holds [$flop getName] of [clock_of $flop]"
    }
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $next] > 1} {
    miss "chain $index forks after $length flops"
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$last eq "" || [through_buffers [$out getNet]] ne [through_buffers [[$last findITerm QN] getNet]]} {
    miss "chain $index does not reach scan_out\[$index\]"
    continue
  }
  set source [[through_buffers [[$last findITerm D] getNet]] getFirstOutput]
  if {$source ne "NULL" && [regexp {^(SDF|DFF)} [[[$source getInst] getMaster] getName]] &&
      [clock_of [$source getInst]] ne $domain} {
    miss "chain $index ends on [$last getName], which takes its data from the other clock"
  }
  puts "chain $index: $domain, $length flops"
  incr chains
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
if {$loose} {
  miss "$loose scan flops are on no chain"
}
puts "$chains of 8 chains stitched"

if {$misses} {
  puts "FLOORPLAN CHECK FAIL ($misses misses)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
