read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# INSTANCE BOXES
# One line per instance: unit, x0, y0, x1, y1 in um. The unit is the first level of the hierarchy.
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
  [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } else {
    set name [$inst getName]
    set unit [lindex [split $name "/"] 0]
    if {$unit eq $name} {
      set unit top
    }
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $unit [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out [format "pin %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
      [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
  }
}
close $out
