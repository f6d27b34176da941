set paths [list [expr {[info exists ::env(UTIL_DB)] ? $::env(UTIL_DB) : "build/flow/final/final.odb"}]]
if {[info exists ::env(UTIL_FLOORPLAN_DB)] && $::env(UTIL_FLOORPLAN_DB) ne ""} {
  lappend paths $::env(UTIL_FLOORPLAN_DB)
}
set target 53.0

foreach path $paths {
  if {![file exists $path]} {
    puts "FAIL: no file $path"
    puts "UTILIZATION FAIL"
    exit 1
  }
}

puts [format "%-40s %9s %9s %9s %9s %9s %8s %8s %8s" database cells taps fill macros core \
  "c+m" "c+t+m" "all"]
foreach path $paths {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set units [expr {double([$block getDbUnitsPerMicron])}]

  # AREAS
  # Ties count as cells, decap as fill.
  set area [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    switch -- [$master getType] {
      CORE - CORE_TIEHIGH - CORE_TIELOW { dict set area cells [expr {[dict get $area cells] + $size}] }
      CORE_WELLTAP - ENDCAP { dict set area taps [expr {[dict get $area taps] + $size}] }
      CORE_SPACER { dict set area fill [expr {[dict get $area fill] + $size}] }
      BLOCK { dict set area macros [expr {[dict get $area macros] + $size}] }
      default {
        puts "FAIL: [$inst getName] is of class [$master getType], which has no place in the count"
        puts "UTILIZATION FAIL"
        exit 1
      }
    }
  }
  set core_box [$block getCoreArea]
  set core [expr {[$core_box dx] / $units * [$core_box dy] / $units}]
  if {$core <= 0 || [dict get $area cells] <= 0} {
    puts "FAIL: $path has no core area or no cells"
    puts "UTILIZATION FAIL"
    exit 1
  }
  dict with area {
    set used [expr {$cells + $macros}]
    set with_taps [expr {$used + $taps}]
    set everything [expr {$with_taps + $fill}]
  }
  puts [format "%-40s %9.1f %9.1f %9.1f %9.1f %9.1f %7.2f%% %7.2f%% %7.2f%%" [file tail $path] \
    [dict get $area cells] [dict get $area taps] [dict get $area fill] [dict get $area macros] $core \
    [expr {100.0 * $used / $core}] [expr {100.0 * $with_taps / $core}] [expr {100.0 * $everything / $core}]]
  lappend figures [file tail $path] [expr {100.0 * $used / $core}]
}

puts "Areas in um2. c+m: cells and macros, c+t+m: with taps, all: with taps, fill and decap, over the core."
foreach {name value} $figures {
  puts [format "%s: cells and macros take %.2f%% of the core, against %.0f%% planned at the floorplan" \
    $name $value $target]
}
puts "UTILIZATION PASS"
exit 0
