proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc stop {text} {
  puts "FAIL: $text"
  puts "POWER UNITS FAIL"
  exit 1
}

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set db_path [setting POWER_DB build/flow/final/final.odb]
set spef_path [setting POWER_SPEF build/flow/views/pucch_det.spef]
set sdc_path [setting POWER_SDC constraints/func.sdc]
set activity_dir [setting POWER_ACTIVITY_DIR build/power/saif]
set windows [setting POWER_WINDOWS {full partial idle}]
set table_path [setting POWER_TABLE build/power_units/units.tsv]
set sram_mw [setting POWER_SRAM_MW 1.5]

foreach path [list $db_path $spef_path $sdc_path] {
  if {![file isfile $path]} {
    stop "no file $path"
  }
}
foreach window $windows {
  if {![file isfile $activity_dir/$window.activity]} {
    stop "no activity for window $window in $activity_dir"
  }
}
if {[lindex $windows 0] ne "full"} {
  stop "the first window must be full, the reference of the shares"
}
set_thread_count [setting POWER_THREADS 2]

# The same TT views and annotation as the own check power-windows, so that the totals can be compared
# with its report.
source [file dirname [info script]]/power_activity.tcl
read_tt_libraries $platform

# DESIGN
read_db $db_path
utl::teeStringBegin
read_sdc $sdc_path
if {[regexp {(WARNING|ERROR) STA-} [utl::teeStringEnd]]} {
  stop "$sdc_path does not read clean"
}
utl::teeStringBegin
read_spef $spef_path
if {[regexp {(WARNING|ERROR) } [utl::teeStringEnd]]} {
  stop "$spef_path does not read clean"
}
puts "database $db_path"
puts "parasitics $spef_path"

# UNITS
# The first pattern that matches an instance name assigns it. Clock-tree cells carry the name of the
# net they drive, which can hold a unit's name, so they are matched before the units. The tree's delay
# buffers take the hierarchy of the sinks that they drive. Hold and repair buffers inside a unit
# count with that unit.
set units {
  "clock tree"          {^(clkbuf|clksplit|clkload)|(^|/)delaybuf_[0-9]+_[a-z]+$}
  "port buffers"        {^(input|output)[0-9]+$}
  lanes[0]              {^lanes\[0\]\.}
  lanes[1]              {^lanes\[1\]\.}
  u_detect              {^u_detect/}
  u_regs                {^u_regs/}
  u_profile             {^u_profile/}
  u_ingress             {^u_ingress/}
  u_sched               {^u_sched/}
  u_bridge              {^u_bridge/}
  "bank wrappers"       {^u_bank_[ab][0-9]/}
  "reset synchronizers" {^u_rst_sync_}
  "top-level buffers"   {^[^/]+$}
}
set unit_names [dict keys $units]

# Cells without a signal pin (fill, taps) draw no power and are left out. Block masters are the SRAMs.
set physical_only {}
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical_only [$master getName]
    }
  }
}

set cells {}
set macros {}
set unassigned {}
set skipped 0
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  if {$master in $physical_only} {
    incr skipped
    continue
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  if {$master in $macro_masters} {
    lappend macros $inst $name
    continue
  }
  if {[$inst liberty_cell] eq "NULL"} {
    stop "$name ($master) has no Liberty cell"
  }
  set unit ""
  foreach {candidate pattern} $units {
    if {[regexp $pattern $name]} {
      set unit $candidate
      break
    }
  }
  if {$unit eq ""} {
    lappend unassigned $name
    continue
  }
  # OpenSTA puts a cell whose every output is a clock into the clock group (tree buffers, clock
  # gates), and other cells with state into the register group.
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set clock [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clock 0
      break
    }
  }
  if {$clock} {
    set kind clock
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} $master]} {
    set kind register
  } else {
    set kind combinational
  }
  lappend cells $inst $unit $kind
}
if {[llength $unassigned]} {
  stop "[llength $unassigned] instances match no unit, for example [lrange $unassigned 0 4]"
}
if {[llength $macros] != 18} {
  stop "found [expr {[llength $macros] / 2}] SRAM macros, expected 9"
}
puts "[expr {[llength $cells] / 3}] standard cells in [llength $unit_names] units, $skipped physical-only cells left out, [expr {[llength $macros] / 2}] SRAM macros"

# SRAM ENABLES
# The specification takes each SRAM at a flat figure while its chip enable is high, so the share of
# each window follows the enable's duty.
set block [ord::get_db_block]
set enable_nets {}
foreach {inst name} $macros {
  set iterm [[$block findInst $name] findITerm ce_in]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "$name has no connected ce_in pin"
  }
  lappend enable_nets $name [string map {\\ {}} [[$iterm getNet] getName]]
}

collect_activity_nets

# WINDOWS
set results [dict create]
foreach window $windows {
  lassign [annotate_window $activity_dir $window] bounds problems
  if {[llength $problems]} {
    stop [lindex $problems 0]
  }

  # Design groups as the own check power-windows splits them. Every group includes its own leakage.
  set values [sta::design_power [sta::cmd_scene]]
  if {[llength $values] != 24} {
    stop "design_power returned [llength $values] values, not 24"
  }
  set design [dict create \
    total [expr {[lindex $values 3] - [lindex $values 19] - [lindex $values 23]}] \
    leakage [expr {[lindex $values 2] - [lindex $values 18] - [lindex $values 22]}] \
    register [lindex $values 7] \
    combinational [lindex $values 11] \
    clock [lindex $values 15] \
    macros [lindex $values 19]]

  set sums [dict create]
  foreach unit $unit_names {
    foreach key {total clock register combinational leakage} {
      dict set sums $unit $key 0.0
    }
  }
  set cell_total 0.0
  foreach {inst unit kind} $cells {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    dict set sums $unit total [expr {[dict get $sums $unit total] + $total}]
    dict set sums $unit $kind [expr {[dict get $sums $unit $kind] + $total}]
    dict set sums $unit leakage [expr {[dict get $sums $unit leakage] + $leakage}]
    set cell_total [expr {$cell_total + $total}]
  }
  # The units must add up to the standard-cell total of the design, or an instance was lost or counted
  # twice. The design total is summed in single precision and drifts by up to about 0.03% from the
  # instances' sum, so the bound is 0.1%.
  set design_total [dict get $design total]
  if {$design_total <= 0 || abs($cell_total - $design_total) > 1e-3 * $design_total} {
    stop [format "window %s: units add up to %.4f mW, the design's standard cells to %.4f mW" \
      $window [expr {$cell_total * 1e3}] [expr {$design_total * 1e3}]]
  }
  foreach group {clock register combinational} {
    set group_total 0.0
    foreach unit $unit_names {
      set group_total [expr {$group_total + [dict get $sums $unit $group]}]
    }
    if {abs($group_total - [dict get $design $group]) > 1e-3 * $design_total} {
      stop [format "window %s: the units' %s cells add up to %.4f mW, the design's group to %.4f mW" \
        $window $group [expr {$group_total * 1e3}] [expr {[dict get $design $group] * 1e3}]]
    }
  }

  set sram 0.0
  foreach {name net} $enable_nets {
    if {![dict exists $::activity $net]} {
      stop "window $window: enable net $net of $name has no activity"
    }
    set sram [expr {$sram + $sram_mw * 1e-3 * [lindex [dict get $::activity $net] 1]}]
  }
  dict set results $window [dict create bounds $bounds design $design units $sums sram $sram]
}

# REPORT
proc mw {value} {
  format %.3f [expr {$value * 1e3}]
}

set full_total [dict get $results full design total]
puts "\nStandard-cell power at TT (mW), design groups; clock, register and combinational add up to the total, and leakage is part of them"
puts [format "%-8s %-22s %9s %9s %9s %9s %9s %7s" window bounds total clock register combin. leakage share]
foreach window $windows {
  set design [dict get $results $window design]
  puts [format "%-8s %-22s %9s %9s %9s %9s %9s %6.1f%%" $window [dict get $results $window bounds] \
    [mw [dict get $design total]] [mw [dict get $design clock]] [mw [dict get $design register]] \
    [mw [dict get $design combinational]] [mw [dict get $design leakage]] \
    [expr {100.0 * [dict get $design total] / $full_total}]]
}

foreach window $windows {
  set sums [dict get $results $window units]
  set window_total [dict get $results $window design total]
  puts "\nPOWER UNITS $window (mW), split into the design's groups"
  puts [format "%-20s %9s %9s %9s %9s %9s %7s" unit total clock register combin. leakage share]
  foreach unit [lsort -command [list apply {{sums a b} {
      expr {[dict get $sums $b total] < [dict get $sums $a total] ? -1 : 1}}} $sums] $unit_names] {
    puts [format "%-20s %9s %9s %9s %9s %9s %6.1f%%" $unit [mw [dict get $sums $unit total]] \
      [mw [dict get $sums $unit clock]] [mw [dict get $sums $unit register]] [mw [dict get $sums $unit combinational]] \
      [mw [dict get $sums $unit leakage]] [expr {100.0 * [dict get $sums $unit total] / $window_total}]]
  }
}

puts "\nSRAMs at $sram_mw mW each while enabled (mW), apart from the standard cells"
puts [format "%-8s %9s %9s" window sram views]
foreach window $windows {
  puts [format "%-8s %9s %9s" $window [mw [dict get $results $window sram]] [mw [dict get $results $window design macros]]]
}

file mkdir [file dirname $table_path]
set table [open $table_path w]
puts $table "# Generated by scripts/power_units.tcl from [file tail $db_path], [file tail $spef_path] and $activity_dir, TT, mW"
set columns {total clock register combinational leakage}
puts $table [join [list window unit {*}$columns] \t]
foreach window $windows {
  dict for {unit sums} [dict get $results $window units] {
    puts $table [join [list $window $unit {*}[lmap key $columns {mw [dict get $sums $key]}]] \t]
  }
  set design [dict get $results $window design]
  puts $table [join [list $window design {*}[lmap key $columns {mw [dict get $design $key]}]] \t]
  puts $table [join [list $window sram [mw [dict get $results $window sram]] "" "" "" ""] \t]
}
close $table
puts "\ntable $table_path"
puts "POWER UNITS PASS"
exit 0
