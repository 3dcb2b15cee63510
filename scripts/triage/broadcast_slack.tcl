# Setup slack of the top's broadcasts on one stage's database
#
# Run through ORFS's run target (make top-broadcast-slack TRIAGE_STAGE=4_cts),
# which loads the stage with both corners. Prints the worst setup slack at
# SS on the flow's constraints, on placement-estimated wires, into the
# history and window pins of the lanes at both ends and in the middle, and
# into the register file's read fields and answer. A set that finds no
# path stops the script, since an empty report would read as a pass.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TRIAGE_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/derate.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ::worst {label pins} {
  if {[llength $pins] == 0} {
    error "broadcast_slack: no pins for $label"
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins -corner slow] 0]
  if {$path eq ""} {
    error "broadcast_slack: no path to $label"
  }
  puts [format "broadcast_slack: %-24s %8.1f ps from %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}

puts "broadcast_slack: $stage"
report_worst_slack -max -digits 1
foreach lane {0 3 7} {
  ::worst "lane $lane history_word" [get_pins u_lane$lane/history_word*]
  ::worst "lane $lane ripple_window" [get_pins u_lane$lane/ripple_window*]
}
foreach {label pattern} {
  "read fields" u_ring.u_registers.lane_field*
  "answer data" u_ring.u_registers.answer_data*
} {
  ::worst $label [get_pins -of_objects [get_cells $pattern] -filter "direction==input"]
}
