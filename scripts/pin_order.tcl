# Pin order table

read_db $::env(PIN_ORDER_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

# Find the die edge that a pin shape touches
proc edge_of {box} {
  global die
  set edges {}
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[llength $edges] == 1} { return [lindex $edges 0] }
  if {[llength $edges] == 0} { return inside }
  return corner
}

# Collect one row per signal port
# A port without a shape is written on edge none, so that the check sees it.
# The supply ports are left out: their shapes are the grid's, not pins.
set rows {}
set supplies 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supplies
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  set name [$bterm getName]
  if {[llength $boxes] == 0} {
    lappend rows [list $name none - 0 0]
    continue
  }
  if {[llength $boxes] > 1} {
    puts "pin_order: ERROR  $name has [llength $boxes] shapes, the table takes one a port"
    exit 1
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lappend rows [list $name [edge_of $box] [[$box getTechLayer] getName] $x $y]
}

# Number the pins of each edge from the west or from the south
set ordered {}
foreach edge {south north west east inside corner none} {
  set along [expr {$edge in {west east} ? 4 : 3}]
  set group [lsearch -all -inline -index 1 -exact $rows $edge]
  set group [lsort -real -index $along [lsort -dictionary -index 0 $group]]
  set index 0
  foreach row $group {
    lappend ordered [concat $row $index]
    incr index
  }
  if {[llength $group]} {
    puts "pin_order: $edge [llength $group] pins"
  }
}

# Write the table
set out [open $::env(PIN_ORDER_TABLE) w]
puts $out "# Pin table of $::env(PIN_ORDER_ODB), written by scripts/pin_order.tcl"
puts $out "pin,edge,layer,x,y,index"
foreach row $ordered {
  lassign $row name edge layer x y index
  puts $out "$name,$edge,$layer,[um $x],[um $y],$index"
}
close $out
puts "pin_order: [llength $ordered] ports written, $supplies supply ports left out, to $::env(PIN_ORDER_TABLE)"

# Write the block pins that reach the south edge, with the port on their net
if {[info exists ::env(PIN_ORDER_BLOCK_PINS)] && $::env(PIN_ORDER_BLOCK_PINS) ne ""} {
  set out [open $::env(PIN_ORDER_BLOCK_PINS) w]
  puts $out "# Block pins on the south edge of $::env(PIN_ORDER_ODB), written by scripts/pin_order.tcl"
  puts $out "pin,block_pin,layer,x,y"
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
      set box [$iterm getBBox]
      if {[$box yMin] > [$die yMin]} continue
      set layer [[[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] getTechLayer]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      puts $out "[[lindex [$net getBTerms] 0] getName],[$inst getName]/[[$iterm getMTerm] getName],[$layer getName],[um $x],[um $y]"
      incr count
    }
  }
  close $out
  puts "pin_order: $count block pins on the south edge written to $::env(PIN_ORDER_BLOCK_PINS)"
}
