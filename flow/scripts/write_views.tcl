# Lane timing and physical views

# One corner a session: with several loaded, every view would carry the
# slow corner's clock-to-output and hide hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEW_STAGE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints without a driving cell, which the top counts itself
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_SCRIPTS)/derate.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {![string match 3_* $stage]} {
  set_propagated_clock [all_clocks]
}

# Write the model and the abstract
file mkdir $::env(VIEW_DIR)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
puts "Views of $stage written for the $corner corner"
