# Top ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_SCRIPTS)/stubs.tcl
set block [ord::get_db_block]

# Read the constraints on the built tree, as global route did
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/derate.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires for both corners
# The stubs come off first, since extraction stops on a wire that lies
# wholly inside a block pin (ODB-0420).
::remove_abutting_stubs
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_route_eco_before.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Report the slack that the ECO starts from
proc ::eco_report {label} {
  puts "ECO $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
::eco_report before

# Note every cell's master and place
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair slew, setup and hold with the routed parasitics
remove_fillers

# Bring each synchronizer's stages together
# Placement pulled some first stages toward their source in the other
# clock domain, up to 50 um from the second stage, and repair buffered two
# of those wires, which takes settling time from the first stage. The
# buffers come out, the first stage and its inverter move onto the second
# stage, and the nets between them are kept as they are.
source $::env(FLOW_SCRIPTS)/synchronizers.tcl
set removed {}
foreach synchronizer [::synchronizer_stages] {
  lassign $synchronizer first inverter second buffers
  foreach buffer $buffers {
    lappend removed [$buffer getName]
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
set moved 0
foreach synchronizer [::synchronizer_stages] {
  lassign $synchronizer first inverter second
  lassign [$second getLocation] x y
  foreach inst [list $first $inverter] {
    lassign [$inst getLocation] from_x from_y
    if {abs($from_x - $x) + abs($from_y - $y) > 5000} {
      $inst setLocation $x $y
      incr moved
    }
  }
  [[::output_of $first] getNet] setDoNotTouch 1
  [[::output_of $inverter] getNet] setDoNotTouch 1
}
puts "ECO: [llength $removed] buffers taken out of synchronizers, $moved stages moved to their partner"
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Legalize the new, resized and moved cells only
# Every other cell is locked in place, so that the placement that the
# repair was judged on stays. A moved synchronizer stage sits on its
# partner until legalized, so it is not locked.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] &&
      [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] &&
      [lindex [dict get $cells $name] 1] eq [$inst getLocation] &&
      [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $cells $name] 2]
  }
}
check_placement -verbose

# Route globally again, for the flow's detailed route
# An incremental detailed route on this routed database left the old
# wires beside the new ones (a million violations, then a crash), so
# every signal wire goes and the flow routes the repaired netlist anew
# on the same placement.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    incr added
  }
}
set wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "ECO: $added cells added, $wires signal wires taken off"
set_global_routing_layer_adjustment M6 $::env(TOP_M6_ADJUSTMENT)
set_routing_layers -clock M4-M7
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
  -congestion_iterations 20 -verbose -resistance_aware
estimate_parasitics -global_routing
::eco_report "after global route"
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
