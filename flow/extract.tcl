# The technology LEF gives the cuts no resistance, so OpenRCX takes them from the platform's RC file.
# The one rule file serves both corners.
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
  }
}
close $rc_file
define_process_corner -ext_model_index 0 X

proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
