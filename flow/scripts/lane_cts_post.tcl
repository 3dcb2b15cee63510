# Lane steps after the clock tree

source $::env(FLOW_SCRIPTS)/forwarded_clock_leaf.tcl
detailed_placement
source $::env(FLOW_SCRIPTS)/cts_post.tcl
