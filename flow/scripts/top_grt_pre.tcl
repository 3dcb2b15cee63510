# Top global route preparation

# Read the constraints again on the built tree
# The stage SDC fixes each port budget's reference register as the tree
# step chose it, and it lacks constraints written since.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/derate.tcl

# Keep 10% of M6 in reserve, not the platform's 25%
# (TOP_M6_ADJUSTMENT, config.mk). Over the SRAMs, which block M1 to M4,
# M6 alone carries the east-west buses of the strip, without pin access or
# vias from below, and the wider reserve left it one track short over the
# SRAMs. At 12% a GCell with nine M6 tracks kept seven, and the band
# below tap SRAM 5, where an M5 pair's via stacks take M2 and M4, was one
# short in three GCells (top-route-8).
set_global_routing_layer_adjustment M6 $::env(TOP_M6_ADJUSTMENT)

# Route the clock nets on M4 to M7
# The tree was balanced with clock wires estimated on M5. Left on M2 and
# M3, the long spine and trunk nets ran slower, and global route read
# hold misses of up to 116 ps at the lane pins.
set_routing_layers -clock M4-M7

# Repair slew on the placement estimate before global route
# The lane pins carry a slew limit from the lane's views. Without this
# step, global route's own repair found several hundred broadcast nets over
# it, and FastRoute stopped while rerouting them (GRT-0183, heap underflow
# in its 3D maze routing). A wider margin here leaves that repair little to
# reroute, and it sits above that repair's own margin.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 50 -cap_margin $::env(CAP_MARGIN)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Set the margins of the repair after global route
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
