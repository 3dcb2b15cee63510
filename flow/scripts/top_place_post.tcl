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

# Keep repair off the front-end nets
# Each feN_code and pi_fclkN pin abuts its lane's pin, and the lane sets
# the code-to-clock window itself. A buffer that the top's hold repair put
# on a code bit, against the Liberty's uncredited clock path, would move
# that bit against its forwarded clock.
set kept 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(fe[0-7]_code\[[0-7]\]|pi_fclk[0-7])$} [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
    incr kept
  }
}
puts "Front end: $kept nets kept from repair"
