# Forwarded-clock cells beside the front-end pins

# Give each output one row of its own in the south-east corner, its cells
# abutting from west to east in signal order (tie or rising toggle, flop,
# XOR, buffer) and east-aligned, and fix them there. Every code bit and
# pi_fclk then see the same flop-to-XOR and XOR-to-buffer wires; only the
# buffer-to-pin wire differs, and the bottom row takes the westmost pin so
# that those wires come out within a micron of each other.
set block [ord::get_db_block]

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

# Drive the clock XOR from the falling toggle on input A
# pi_fclk rises through whichever XOR arc the toggle state selects, and the
# two arcs from A lie closer together than those from B, as the code bits'
# own arcs from A do.
set clock_xor [$block findInst u_forwarded_clock.u_clock_xor]
set pin_a [$clock_xor findITerm A]
set pin_b [$clock_xor findITerm B]
set fall_net [[[$block findInst u_forwarded_clock.u_fall_toggle] findITerm QN] getNet]
if {[$pin_b getNet] eq $fall_net} {
  set rise_net [$pin_a getNet]
  set objects [list $clock_xor $rise_net $fall_net]
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  $pin_a disconnect
  $pin_b disconnect
  $pin_a connect $fall_net
  $pin_b connect $rise_net
  foreach object $objects flag $kept {
    $object setDoNotTouch $flag
  }
  puts "forwarded clock: [$fall_net getName] moved to [$clock_xor getName]/A"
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

# List each output's cells from west to east
set placement [list]
foreach output $outputs {
  set bit [lindex $output 1]
  if {$bit eq "clock"} {
    lappend placement [list u_forwarded_clock.u_rise_toggle u_forwarded_clock.u_fall_toggle \
      u_forwarded_clock.u_clock_xor u_forwarded_clock.u_clock_buffer]
  } else {
    lappend placement [list u_forwarded_clock.u_code_tie_$bit u_forwarded_clock.u_code_flop_$bit \
      u_forwarded_clock.u_code_xor_$bit u_forwarded_clock.u_code_buffer_$bit]
  }
}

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
  puts "forwarded clock: row $row_index holds [join [lmap name $names {regsub {^u_forwarded_clock\.u_} $name ""}] {, }] from [expr {($east_end - $width) / 1000.0}] um"
  incr row_index
}
