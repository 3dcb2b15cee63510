# Lane ECO on the routed database

# Swap the forwarded-clock output buffers to ECO_BUFFER in place and route
# their nets again, keeping every other wire. Each buffer keeps its west
# edge, so a narrower cell leaves a gap for the fill.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(ECO_BUFFER)]
if {$master eq "NULL"} {
  error "lane eco: no master $::env(ECO_BUFFER)"
}

# Swap each buffer and collect its nets
set nets [list]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^u_forwarded_clock\.u_(code|clock)_buffer} [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch 1
  foreach pin {A Y} {
    lappend nets [[$inst findITerm $pin] getNet]
  }
  incr swapped
}
puts "lane eco: $swapped buffers swapped to $::env(ECO_BUFFER), [llength $nets] nets to route again"

# Route the touched nets again
global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
