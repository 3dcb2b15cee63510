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
