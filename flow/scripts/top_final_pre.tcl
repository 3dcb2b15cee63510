# Final report preparation

source $::env(FLOW_SCRIPTS)/stubs.tcl
::remove_abutting_stubs
