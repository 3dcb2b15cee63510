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
set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

# Limit the slew at every data input to the range the model holds
# The model has no slew limit of its own, so the top left the history
# broadcast at up to 551 ps of slew on the lane pins, where flat timing
# read 164 ps more delay than the model did (top-signoff-2, flat-2).
set limit_ps 120
set file [open $view]
set text [read $file]
close $file
if {![regexp {time_unit\s*:\s*"1([pn])s"} $text -> unit]} {
  error "views: no time unit in $view"
}
set limit [expr {$unit eq "n" ? $limit_ps / 1000.0 : $limit_ps}]
set lines {}
set group ""
set limited 0
foreach line [split $text "\n"] {
  lappend lines $line
  if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
    set group $name
  }
  if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && ![regexp {^(core_clk|lane_clk)} $group]} {
    lappend lines "${indent}max_transition : $limit;"
    incr limited
  }
}
if {$limited == 0} {
  error "views: no input pin found in $view"
}
set file [open $view w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "Slew limit of $limit_ps ps on $limited input pins or buses of $view"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
puts "Views of $stage written for the $corner corner"
