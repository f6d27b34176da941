# Shared by scripts/power_windows.tcl and scripts/power_units.tcl. Both define stop, which ends the
# session with their own FAIL line.

# LIBRARIES
# Power is taken at the typical corner (0.7 V, 25 C). The SRAM views are typical only anyway.
proc read_tt_libraries {platform} {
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
}

# NETS
# Simulation names carry no escapes, so both sides are compared without backslashes. Sets
# ::activity_nets (name, pins) and ::activity_known.
proc collect_activity_nets {} {
  set ::activity_nets {}
  set ::activity_known [dict create]
  foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    dict set ::activity_known $name 1
    set pins [sta::net_pins $net]
    if {[llength $pins]} {
      lappend ::activity_nets $name $pins
    }
  }
  # Activity files give toggles per ns. The SDC and set_power_activity work in the library's time unit.
  set ::activity_unit_ns [expr {[sta::time_ui_sta 1.0] * 1e9}]
  set ::activity_clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ::activity_clock_ports [get_full_name $source] [expr {[get_property $clock period] * $::activity_unit_ns}]
    }
  }
}

# WINDOW
# Reads one window's activity file and annotates every net of the database with it. Returns the
# window's bounds and the list of mismatches (nets without activity, simulated nets that the
# database lacks, a clock that does not run at the SDC's period). Each caller decides whether a
# mismatch stops it. The simulated activity stays in ::activity for the caller.
proc annotate_window {activity_dir window} {
  set handle [open $activity_dir/$window.activity]
  set ::activity [dict create]
  set bounds ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^# window (\S+) ([0-9]+) ([0-9]+) ns$} $line -> label start end]} {
      if {$label ne $window} {
        close $handle
        stop "$window.activity holds window $label"
      }
      set bounds "$start to $end ns"
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
      close $handle
      stop "$window.activity: line \"$line\" not understood"
    }
    dict set ::activity [lindex $fields 0] [lrange $fields 1 2]
  }
  close $handle
  if {$bounds eq ""} {
    stop "$window.activity names no window bounds"
  }

  set problems {}
  set missing {}
  foreach {name pins} $::activity_nets {
    if {![dict exists $::activity $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $::activity $name] density duty
    set_power_activity -pins $pins -density [expr {$density * $::activity_unit_ns}] -duty $duty
  }
  if {[llength $missing]} {
    lappend problems "window $window: [llength $missing] nets of the database have no simulated activity, for example [lrange $missing 0 4]"
  }
  # A netlist of another stage shows as nets that the database lacks.
  set extra {}
  foreach name [dict keys $::activity] {
    if {![dict exists $::activity_known $name]} {
      lappend extra $name
    }
  }
  if {[llength $extra]} {
    lappend problems "window $window: [llength $extra] simulated nets are not in the database, for example [lrange $extra 0 4]"
  }
  foreach {port period} $::activity_clock_ports {
    if {![dict exists $::activity $port]} {
      lappend problems "window $window: clock $port has no simulated activity"
      continue
    }
    set density [lindex [dict get $::activity $port] 0]
    if {$density <= 0} {
      lappend problems "window $window: clock $port does not toggle"
      continue
    }
    set simulated [expr {2.0 / $density}]
    if {abs($simulated - $period) > 0.01 * $period} {
      lappend problems [format "window %s: %s runs at %.4f ns, not the SDC's %.4f ns" $window $port $simulated $period]
    }
  }
  list $bounds $problems
}
