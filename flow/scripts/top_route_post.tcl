# Top detailed route completion

source $::env(FLOW_SCRIPTS)/stubs.tcl
::add_abutting_stubs
