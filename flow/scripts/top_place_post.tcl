# Top global placement completion

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Release the placement guides
# They have drawn their units into place. Legalization treats a guide as
# a fence for every other cell and stops (DPL-0036) on the cells that the
# placer put inside, so no later stage keeps them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Release the registers that top_floorplan_post.tcl set out in the strip
# Legalization places them beside where they were held.
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" &&
      [regexp {^(u_history\.history_|u_delay\.recent)} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released held cells"
