# Stage timing and size report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
source $::env(FLOW_SCRIPTS)/derate.tcl
if {[string match 3_* $stage]} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Slack by clock
report_tns
report_wns
foreach group {core_clk lane_clk pi_fclk rs_clk ring_clk} {
  if {[llength [get_clocks -quiet $group]]} {
    report_checks -path_delay max -path_group $group -group_path_count 5 -format end
  }
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# Cells, area and Vt mix
set block [ord::get_db_block]
set cells 0
set area 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, cell area %.1f um2, SLVT %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area
