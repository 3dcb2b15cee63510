# Final report preparation

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them without one, which stops the drop analysis
# (PSM-0021) now that the grid reaches M9.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source $::env(FLOW_SCRIPTS)/stubs.tcl
::remove_abutting_stubs
