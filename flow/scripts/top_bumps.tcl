# Bump feed points for the drop analysis

# The bumps sit in an array over the die on a 40 um pitch, VDD and VSS
# alternating in both directions, each with a 20 um square pad. A bump
# feeds its rail through every M9 strap of its net under the pad, so it
# is given as points every 2 um along each such strap, not as one point.
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set pitch 40.0
set pad 20.0
set spacing 2.0

# Centre the array on the die
set die [$block getDieArea]
set width [expr {[$die dx] / $unit}]
set height [expr {[$die dy] / $unit}]
set columns [expr {int(($width - $pad) / $pitch) + 1}]
set rows [expr {int(($height - $pad) / $pitch) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]

# Collect the M9 straps of each supply net
set straps {}
foreach name {VDD VSS} {
  dict set straps $name {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $name [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
        [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
    }
  }
}

# Place feed points along each strap under each pad
set points {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set left [expr {$x0 + $column * $pitch - $pad / 2}]
    set bottom [expr {$y0 + $row * $pitch - $pad / 2}]
    set right [expr {$left + $pad}]
    set top [expr {$bottom + $pad}]
    set count 0
    foreach strap [dict get $straps $name] {
      lassign $strap xmin ymin xmax ymax
      if {$xmax <= $left || $xmin >= $right || $ymax <= $bottom || $ymin >= $top} {
        continue
      }
      set x [expr {($xmin + $xmax) / 2}]
      set from [expr {max($ymin, $bottom)}]
      set to [expr {min($ymax, $top)}]
      for {set y [expr {$from + $spacing / 2}]} {$y < $to} {set y [expr {$y + $spacing}]} {
        dict lappend points $name [format {["M9", %.3f, %.3f]} $x $y]
        incr count
      }
    }
    if {!$count} {
      error "Bump at column $column, row $row has no $name strap under its pad"
    }
  }
}

# Write the sources for the sign-off configuration
set out [open $::env(BUMP_TOML) w]
foreach name {VDD VSS} {
  puts $out "sources.$name = \[\n  [join [dict get $points $name] ",\n  "],\n\]"
}
close $out
puts "Bumps: $columns x $rows, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points in $::env(BUMP_TOML)"
