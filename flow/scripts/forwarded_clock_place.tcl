# Forwarded-clock cells beside the front-end pins

# Place the code and clock output cells in the bottom rows of the south-east
# corner, each group in the order of its pins, and fix them there. Code and
# clock then see the same short wires, which the +-40 ps front-end window
# needs.
set block [ord::get_db_block]
set site_width 54
set row_height 270

# Find the rows and the east end of the free sites
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set bottom [[lindex $rows 0] getBBox]
set east_end [$bottom xMax]
set edge_x 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_ENDCAP" || [string match TAPCELL* [$master getName]]} {
    lassign [$inst getLocation] x y
    if {$y == [$bottom yMin] && $x > $edge_x} {
      set edge_x $x
    }
  }
}
if {$edge_x > 0} {
  set east_end $edge_x
}

# Order the outputs by their pins from west to east
set outputs [list]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^fe_code\[(\d)\]$} $name -> bit]} {
    lappend outputs [list [[[lindex [$bterm getBPins] 0] getBBox] xMin] $bit]
  } elseif {$name eq "pi_fclk"} {
    lappend outputs [list [[[lindex [$bterm getBPins] 0] getBBox] xMin] clock]
  }
}
set outputs [lsort -real -index 0 $outputs]

# Group the cells of each output by row
set buffer_row [list]
set xor_row [list]
set flop_rows [list [list] [list]]
set index 0
foreach output $outputs {
  set bit [lindex $output 1]
  if {$bit eq "clock"} {
    lappend buffer_row u_forwarded_clock.u_clock_buffer
    lappend xor_row u_forwarded_clock.u_clock_xor
    lset flop_rows 0 [linsert [lindex $flop_rows 0] end u_forwarded_clock.u_fall_toggle]
    lset flop_rows 1 [linsert [lindex $flop_rows 1] end u_forwarded_clock.u_rise_toggle]
  } else {
    lappend buffer_row u_forwarded_clock.u_code_buffer_$bit
    lappend xor_row u_forwarded_clock.u_code_xor_$bit
    set half [expr {$index < 4 ? 0 : 1}]
    lset flop_rows $half [linsert [lindex $flop_rows $half] end u_forwarded_clock.u_code_flop_$bit]
    incr index
  }
}
set tie_row [list]
foreach inst [$block getInsts] {
  if {[string match u_forwarded_clock.u_code_tie_* [$inst getName]]} {
    lappend tie_row [$inst getName]
  }
}
set placement [list $buffer_row $xor_row [lindex $flop_rows 0] [lindex $flop_rows 1] [lsort $tie_row]]

# Place each row east-aligned, abutting, and fix it
set row_index 0
foreach names $placement {
  set row [lindex $rows $row_index]
  set y [[$row getBBox] yMin]
  set width 0
  foreach name $names {
    set width [expr {$width + [[[$block findInst $name] getMaster] getWidth]}]
  }
  set x [expr {$east_end - $width}]
  foreach name $names {
    set inst [$block findInst $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  puts "forwarded clock: row $row_index holds [llength $names] cells from [expr {($east_end - $width) / 1000.0}] um"
  incr row_index
}
