set platform $::env(FLOW_HOME)/platforms/asap7
set db_path $::env(POWER_DB)
set spef_path $::env(POWER_SPEF)
set activity_dir $::env(POWER_ACTIVITY_DIR)
set windows $::env(POWER_WINDOWS)
set idle_limit $::env(POWER_IDLE_LIMIT)
set partial_limit $::env(POWER_PARTIAL_LIMIT)
set failures 0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

proc stop {text} {
  puts "FAIL: $text"
  puts "POWER WINDOWS FAIL"
  exit 1
}

foreach path [list $db_path $::env(POWER_SDC)] {
  if {![file exists $path]} {
    stop "no file $path"
  }
}
foreach window $windows {
  if {![file exists $activity_dir/$window.activity]} {
    stop "no activity for window $window in $activity_dir"
  }
}
set_thread_count $::env(POWER_THREADS)

source [file dirname [info script]]/power_activity.tcl
read_tt_libraries $platform

# DESIGN
read_db $db_path
utl::teeStringBegin
read_sdc $::env(POWER_SDC)
if {[regexp {(WARNING|ERROR) STA-} [utl::teeStringEnd]]} {
  stop "$::env(POWER_SDC) does not read clean"
}

# PARASITICS
if {$spef_path ne "" && [file exists $spef_path]} {
  read_spef $spef_path
  puts "parasitics: extracted, from $spef_path"
} elseif {$::env(POWER_SPEF_REQUIRED)} {
  stop "no parasitics: $spef_path is missing and the final layout needs them"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "NOTE: no SPEF given, so wire loads are estimated from the placement (estimate_parasitics -placement)"
}

collect_activity_nets
puts "[expr {[llength $::activity_nets] / 2}] nets with pins"

# WINDOWS
set results {}
foreach window $windows {
  lassign [annotate_window $activity_dir $window] bounds problems
  foreach problem $problems {
    fail $problem
  }

  puts "\nPOWER WINDOW $window"
  report_activity_annotation
  report_power
  set values [sta::design_power [sta::cmd_scene]]
  if {[llength $values] != 24} {
    stop "design_power returned [llength $values] values, not 24"
  }
  lassign [lrange $values 0 3] internal switching leakage total
  lassign [lrange $values 12 15] clock_internal clock_switching clock_leakage clock_total
  lassign [lrange $values 16 19] macro_internal macro_switching macro_leakage macro_total
  lassign [lrange $values 20 23] pad_internal pad_switching pad_leakage pad_total
  # Standard cells are the design less its macros and pads.
  dict set results $window [list \
    [expr {$total - $macro_total - $pad_total}] \
    [expr {$internal - $macro_internal - $pad_internal}] \
    [expr {$switching - $macro_switching - $pad_switching}] \
    [expr {$leakage - $macro_leakage - $pad_leakage}] \
    $clock_total $macro_total]
}

# SUMMARY
puts "\nStandard-cell power at TT (mW), macros apart"
puts [format "%-8s %10s %10s %10s %10s %10s %10s %8s" window total internal switching leakage clock macros ratio]
set full [lindex [dict get $results full] 0]
if {$full <= 0} {
  stop "full-load power is not positive"
}
foreach window $windows {
  lassign [dict get $results $window] total internal switching leakage clock macros
  puts [format "%-8s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %7.1f%%" $window [expr {$total * 1e3}] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$clock * 1e3}] \
    [expr {$macros * 1e3}] [expr {100.0 * $total / $full}]]
}
foreach {window limit} [list idle $idle_limit partial $partial_limit] {
  set ratio [expr {100.0 * [lindex [dict get $results $window] 0] / $full}]
  if {$ratio > $limit} {
    fail [format "%s power is %.1f%% of full load, above %s%%" $window $ratio $limit]
  } else {
    puts [format "%s power is %.1f%% of full load, within %s%%" $window $ratio $limit]
  }
}

if {$failures} {
  puts "POWER WINDOWS FAIL ($failures)"
  exit 1
}
puts "POWER WINDOWS PASS"
exit 0
