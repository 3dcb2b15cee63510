# Top floorplan completion

source $::env(FLOW_SCRIPTS)/scan_swap.tcl

set block [ord::get_db_block]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * 1000)}]

# Guide a unit's cells into a box (DBU)
proc ::guide_unit {name pattern box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "Guide $name: $members cells in ($box)"
}

# Find the lanes' east edge
set lane_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "canceller_lane"} {
    set lane_east [expr {max($lane_east, [[$inst getBBox] xMax])}]
  }
}
set die [$block getDieArea]

# Keep the ring link in the east column beside the ring pins
# Drawn west toward the register file, its cells and port buffers sat in
# the channels, and the ring port nets crossed the lanes horizontally.
set ring_low [$die yMax]
set ring_high 0
foreach bterm [$block getBTerms] {
  if {[string match ring_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set ring_low [expr {min($ring_low, [$box yMin])}]
    set ring_high [expr {max($ring_high, [$box yMax])}]
  }
}
::guide_unit ring_link u_ring.u_link.* [list [expr {$lane_east + $halo}] $ring_low [$die xMax] $ring_high]
