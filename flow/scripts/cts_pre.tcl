# Clock tree preparation

source $::env(FLOW_SCRIPTS)/derate.tcl

# Free the forwarded-clock flops for the tree builder, which must connect
# their clock pins (ODB-0370 on a dont_touch instance); cts_post.tcl keeps
# them again before any repair.
set forwarded_flops [get_cells -quiet {u_forwarded_clock.u_code_flop_* u_forwarded_clock.u_rise_toggle u_forwarded_clock.u_fall_toggle}]
if {[llength $forwarded_flops]} {
  unset_dont_touch $forwarded_flops
}
