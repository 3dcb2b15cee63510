# Detailed placement preparation

source $::env(FLOW_SCRIPTS)/derate.tcl

# Join the supplies of the buffers that repair added
global_connect
