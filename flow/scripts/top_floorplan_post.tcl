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
    if {![[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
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

# Keep the ripple FIFO in the east column below the history SRAM
# The window copies draw the delay line toward the middle of the strip,
# and the FIFO's output register followed it, 130 um from the FIFO's
# storage and read pointer (+3.5 ps at the tree, rtlfix). Held here, the
# long wire falls on the path from the output register into the delay
# line, which has a whole cycle and no logic.
set history_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set history_bottom [[$inst getBBox] yMin]
  }
}
::guide_unit ripple_fifo u_fifo.* [list [expr {$lane_east + $halo}] [$die yMin] [$die xMax] [expr {$history_bottom - $halo}]]

# Keep each tap bank controller over its own lane
# Where the lane's tap SRAM sits in the strip above it, the controller is
# held in an 8 um column beside that SRAM's pins, so that its buses to the
# SRAM and the lane cross no other SRAM. A guide keeps every other cell out
# of its box, so the box stays small. Placed by timing alone, controller 7
# spread 100 um west over the SRAMs of lanes 6 and 7, where the strip
# overflowed (top-outline-1). These guides are taken only with
# TOP_LOCAL_GUIDES set to 1.
set local_guides [expr {[info exists ::env(TOP_LOCAL_GUIDES)] && $::env(TOP_LOCAL_GUIDES)}]
for {set index 0} {$local_guides && $index < 8} {incr index} {
  set lane [$block findInst u_lane$index]
  set sram [$block findInst u_bank$index.u_sram.u_macro]
  if {$lane eq "NULL" || $sram eq "NULL"} continue
  set lane_box [$lane getBBox]
  set sram_box [$sram getBBox]
  if {[$sram_box xMin] >= [$lane_box xMin] && [$sram_box xMax] <= [$lane_box xMax] && [$sram_box yMin] >= [$lane_box yMax]} {
    ::guide_unit bank$index u_bank$index.* \
      [list [expr {[$sram_box xMax] + $halo}] [$lane_box yMax] [expr {[$sram_box xMax] + $halo + 8000}] [$die yMax]]
  }
}
