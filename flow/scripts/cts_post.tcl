# Constraints and repair after the clock tree

set forwarded_flops [get_cells -quiet {u_forwarded_clock.u_code_flop_* u_forwarded_clock.u_rise_toggle u_forwarded_clock.u_fall_toggle}]
if {[llength $forwarded_flops]} {
  set_dont_touch $forwarded_flops
}

# Port budgets count from the registers' mean clock arrival, which exists
# only now: read the SDC again with the tree marked as built. In flow mode
# the SDC sets the false path to fe_code again, so no flow stage times the
# front-end window; sign-off and the fe skew check judge it.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/derate.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns
