# Instance boxes of a level for its layout picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_DUMP) w]

# Write the die, then one line per instance: kind, unit, box
set die [$block getDieArea]
puts $out [format "die - %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
  [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set name [$inst getName]
  if {$kind eq "macro"} {
    set group $name
  } else {
    set group [lindex [split $name "."] 0]
    if {![string match "u_*" $group]} {
      set group "other"
    }
  }
  set bbox [$inst getBBox]
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind $group [expr {[$bbox xMin] / $unit}] \
    [expr {[$bbox yMin] / $unit}] [expr {[$bbox xMax] / $unit}] [expr {[$bbox yMax] / $unit}]]
}
close $out
puts "picture_dump: wrote $::env(PICTURE_DUMP)"
