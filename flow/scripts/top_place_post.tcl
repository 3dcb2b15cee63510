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
