set db_path [expr {[info exists ::env(SLVT_DB)] ? $::env(SLVT_DB) : "build/flow/final/final.odb"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 28.0}]

if {![file exists $db_path]} {
  puts "FAIL: no file $db_path"
  puts "SLVT SHARE FAIL"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]

# CELL CLASSES
# Functional cells are those of LEF class CORE, ties included. Taps, fill and decap (WELLTAP and
# SPACER) and the macros are counted apart and stay out of the share.
set counts [dict create R 0 L 0 SL 0]
set apart [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    dict incr apart $type
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $vt
}

set functional [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts "database $db_path"
foreach vt {SL L R} {
  set count [dict get $counts $vt]
  puts [format "%-3s %7d cells %6.2f%%" $vt $count [expr {$functional ? 100.0 * $count / $functional : 0.0}]]
}
puts "$functional functional cells"
dict for {type count} $apart {
  puts "$count $type instances not counted"
}

if {[llength $unknown]} {
  puts "FAIL: [llength $unknown] functional cells have no threshold voltage in their name, for example [lindex $unknown 0]"
  puts "SLVT SHARE FAIL"
  exit 1
}
if {$functional == 0} {
  puts "FAIL: no functional cells in $db_path"
  puts "SLVT SHARE FAIL"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $functional}]
if {$share > $limit} {
  puts [format "FAIL: SLVT cells are %.2f%% of functional cells, above %s%%" $share $limit]
  puts "SLVT SHARE FAIL"
  exit 1
}
puts [format "SLVT cells are %.2f%% of functional cells, within %s%%" $share $limit]
puts "SLVT SHARE PASS"
exit 0
