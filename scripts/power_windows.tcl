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

# LIBRARIES
# Power is taken at the typical corner (0.7 V, 25 C). The SRAM views are typical only anyway.
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*]
    if {[llength $found] != 1} {
      stop "no single TT library for $group $vt"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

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

# NETS
# Simulation names carry no escapes, so both sides are compared without backslashes.
set nets {}
set known [dict create]
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  dict set known $name 1
  set pins [sta::net_pins $net]
  if {[llength $pins]} {
    lappend nets $name $pins
  }
}
puts "[expr {[llength $nets] / 2}] nets with pins"

# CLOCK PORTS
# Activity files give toggles per ns. The SDC and set_power_activity work in the library's time unit.
set unit_ns [expr {[sta::time_ui_sta 1.0] * 1e9}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source] [expr {[get_property $clock period] * $unit_ns}]
  }
}

# WINDOWS
set results {}
foreach window $windows {
  set handle [open $activity_dir/$window.activity]
  set activity [dict create]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 3} {
      close $handle
      stop "$window.activity: line \"$line\" not understood"
    }
    dict set activity [lindex $fields 0] [lrange $fields 1 2]
  }
  close $handle

  set missing {}
  foreach {name pins} $nets {
    if {![dict exists $activity $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pins -density [expr {$density * $unit_ns}] -duty $duty
  }
  if {[llength $missing]} {
    fail "window $window: [llength $missing] nets of the database have no simulated activity, for example [lrange $missing 0 4]"
  }
  # A netlist of another stage shows as nets that the database lacks.
  set extra {}
  foreach name [dict keys $activity] {
    if {![dict exists $known $name]} {
      lappend extra $name
    }
  }
  if {[llength $extra]} {
    fail "window $window: [llength $extra] simulated nets are not in the database, for example [lrange $extra 0 4]"
  }
  foreach {port period} $clock_ports {
    set density [lindex [dict get $activity $port] 0]
    if {$density <= 0} {
      fail "window $window: clock $port does not toggle"
      continue
    }
    set simulated [expr {2.0 / $density}]
    if {abs($simulated - $period) > 0.01 * $period} {
      fail [format "window %s: %s runs at %.4f ns, not the SDC's %.4f ns" $window $port $simulated $period]
    }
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
