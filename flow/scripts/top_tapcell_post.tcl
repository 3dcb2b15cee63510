# Top row completion

# Drop the rows in the channels between lanes above the pin rows
# Cells placed there, repair buffers most of all, tied the strip to the
# east column and to each other by nets that crossed the lanes, where no
# horizontal layer is free, and global route overflowed. The bottom rows
# stay for the core_clk pin buffer.
set block [ord::get_db_block]
set keep [expr {round(3.0 * 1000)}]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "canceller_lane"} {
    set box [$inst getBBox]
    lappend lanes [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set lane_north [lindex $lanes 0 2]
set channels {}
for {set index 1} {$index < [llength $lanes]} {incr index} {
  lappend channels [list [lindex $lanes [expr {$index - 1}] 1] [lindex $lanes $index 0]]
}

proc ::in_channel {box channels keep top} {
  foreach channel $channels {
    lassign $channel from to
    if {[$box xMin] >= $from && [$box xMax] <= $to && [$box yMin] >= $keep && [$box yMax] <= $top} {
      return 1
    }
  }
  return 0
}

set rows 0
foreach row [$block getRows] {
  if {[::in_channel [$row getBBox] $channels $keep $lane_north]} {
    odb::dbRow_destroy $row
    incr rows
  }
}
set taps 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [::in_channel [$inst getBBox] $channels $keep $lane_north]} {
    odb::dbInst_destroy $inst
    incr taps
  }
}
puts "Channels: $rows row segments and $taps tap cells removed"

# Drive the broadcasts to the lanes from the middle of the strip
# Left to the placer, the history bus register and the window register sat
# beside the history SRAM in the east column: a net from one driver to
# eight lanes in a row has the same length wherever the driver lies within
# the row, so the driver followed its own input. Lane 0's pins were then
# 400 um away, and the routed base missed setup by 60 ps on history_word
# and 53 ps on ripple_window into lane 0 (top-route-6). From the gap
# between the SRAMs of banks 3 and 4, above the channel between lanes 3
# and 4, no lane pin is more than about 230 um away.
# The registers are set out evenly in the gap and held there (FIRM) through
# global placement; top_place_post.tcl releases them for legalization.
# They are set out after the tap cells, since macro placement refuses a
# fixed cell (MPL-0050), and legalization moves them off any tap cell.
proc ::sram_gap {west east} {
  set block [ord::get_db_block]
  set halo [expr {round($::env(MACRO_ROWS_HALO_X) * 1000)}]
  set west_inst [$block findInst "u_bank${west}.u_sram.u_macro"]
  set east_inst [$block findInst "u_bank${east}.u_sram.u_macro"]
  set low [expr {[[$west_inst getBBox] yMin] - 2 * $halo}]
  return [list [expr {[[$west_inst getBBox] xMax] + 2 * $halo}] $low \
    [expr {[[$east_inst getBBox] xMin] - 2 * $halo}] [expr {[[$block getDieArea] yMax] - 2 * $halo}]]
}

proc ::hold_unit {name patterns box} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
  set rows {}
  foreach row [$block getRows] {
    set box_row [$row getBBox]
    if {[$box_row yMin] >= $y0 && [$box_row yMax] <= $y1 &&
        [$box_row xMin] <= $x0 && [$box_row xMax] >= $x1} {
      lappend rows $row
    }
  }
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
  if {[llength $members] == 0 || [llength $rows] == 0} {
    error "hold_unit $name: [llength $members] cells, [llength $rows] rows in ($box)"
  }
  # Every third row, the same number of cells on each
  set used [lmap row $rows {expr {[lsearch -exact $rows $row] % 3 == 0 ? $row : [continue]}}]
  set per_row [expr {int(ceil(double([llength $members]) / [llength $used]))}]
  set pitch [expr {($x1 - $x0) / $per_row}]
  set index 0
  foreach inst $members {
    set row [lindex $used [expr {$index / $per_row}]]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$x0 + ($index % $per_row) * $pitch}]
    set x [expr {$origin + (($x - $origin) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "Hold $name: [llength $members] cells in ($box), $per_row a row on [llength $used] rows"
  return $members
}

set middle [::sram_gap 3 4]
set ::held_units [::hold_unit broadcasts {u_history.history_* u_delay.recent*} $middle]

# The register file stays free. Held between the SRAMs of banks 4 and 5,
# it took its read multiplexers and configuration registers into the gap
# with it, and global route had 22,461 overflows left after two rounds,
# against 4,720 without it (top-place-7); the routed ECO repairs its
# decode instead.
