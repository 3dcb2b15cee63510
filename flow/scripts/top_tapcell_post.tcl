# Top row completion

# Find the channels between the lanes
# Abutting lanes leave no channel.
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
  set from [lindex $lanes [expr {$index - 1}] 1]
  set to [lindex $lanes $index 0]
  if {$to > $from} {
    lappend channels [list $from $to]
  }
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

# Drop the rows in the channels above the pin rows
# Cells placed there, repair buffers most of all, tied the strip to the
# east column and to each other by nets that crossed the lanes, where no
# horizontal layer is free, and global route overflowed. The bottom rows
# stay for the core_clk pin buffer.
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
puts "Channels: [llength $channels] between the lanes, $rows row segments and $taps tap cells removed"

# Find the trunk channel, the one that holds the core_clk pin
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk {}
foreach channel $channels {
  lassign $channel from to
  if {$pin_x > $from && $pin_x < $to} {
    set trunk $channel
  }
}
if {$trunk eq {}} {
  error "The core_clk pin lies in no channel between the lanes"
}
lassign $trunk trunk_from trunk_to

# Rebuild the trunk channel's rows where they cannot hold the pin buffer
# The macro halo leaves no row, or one too short for the BUFx24 pin buffer
# and its two end caps, in a channel narrower than twice the halo plus
# those cells (3.888 um channels leave 1.728 um). Rows across the whole
# channel, up to the lanes' north edge, then replace them and give the
# tree builder's root and delay buffers a place along the trunk: with pin
# rows alone, legalization moved the register tree's root 186 um into the
# east column (latest leaf 590 ps against 377). A lane has no pins on its
# sides, so these rows may reach its outline. Each copies a row at the
# same height elsewhere and gets an end cap at both ends.
set templates {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $lane_north && ([$box xMax] <= $trunk_from || [$box xMin] >= $trunk_to)} {
    dict set templates [$box yMin] $row
  }
}
set caps {}
foreach inst [$block getInsts] {
  if {[string match PHY_EDGE_ROW_* [$inst getName]]} {
    set side [expr {[string match *_Left_* [$inst getName]] ? "Left" : "Right"}]
    dict set caps [[$inst getBBox] yMin] $side $inst
  }
}
set cap_width [[[lindex [dict values [lindex [dict values $caps] 0]] 0] getMaster] getWidth]
set needed [expr {[[[ord::get_db] findMaster BUFx24_ASAP7_75t_L] getWidth] + 2 * $cap_width}]
set in_trunk 0
set short {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep && [$box xMin] >= $trunk_from && [$box xMax] <= $trunk_to} {
    incr in_trunk
    if {[$box dx] < $needed} {
      lappend short $row
    }
  }
}
if {[llength $short]} {
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$box xMin] >= $trunk_from && [$box xMax] <= $trunk_to && [$box yMax] <= $keep} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row $short {
    odb::dbRow_destroy $row
  }
  set in_trunk 0
}
set added 0
if {$in_trunk == 0} {
  foreach y [lsort -integer [dict keys $templates]] {
    set template [dict get $templates $y]
    set site [$template getSite]
    set width [$site getWidth]
    set left [expr {int(ceil(double($trunk_from) / $width)) * $width}]
    set sites [expr {($trunk_to - $left) / $width}]
    set row [odb::dbRow_create $block ROW_TRUNK_$added $site $left $y [$template getOrient] HORIZONTAL $sites $width]
    foreach side {Left Right} {
      set model [dict get $caps $y $side]
      set master [$model getMaster]
      set cap [odb::dbInst_create $block $master PHY_EDGE_TRUNK_${added}_$side]
      $cap setOrient [$model getOrient]
      set x [expr {$side eq "Left" ? $left : $left + ($sites * $width) - [$master getWidth]}]
      $cap setLocation $x $y
      $cap setPlacementStatus LOCKED
    }
    incr added
  }
}

# Keep the global placer out of the added rows
# The clock tree's buffers are legalized into them, but logic placed there
# would reach the strip or the east column across the lanes, where no
# horizontal layer is free. A soft blockage above the pin rows stops global
# placement only.
if {$added} {
  set blockage [odb::dbBlockage_create $block $trunk_from $keep $trunk_to $lane_north]
  $blockage setSoft
}

puts [format "Trunk channel: %.3f to %.3f um, %d rows of its own, %d rows added" \
  [expr {$trunk_from / 1000.0}] [expr {$trunk_to / 1000.0}] $in_trunk $added]
