# Top detailed placement preparation

source $::env(FLOW_SCRIPTS)/detail_place_pre.tcl

# Put each synchronizer's first stage beside its second stage
# Global placement pulled some first stages toward their source in the
# other clock domain, up to 50 um from the second stage, and repair then
# buffered the wire between the stages, which takes settling time from
# the first stage. The buffers come out, and the first stage and its
# inverter move onto the second stage; legalization places them beside it.
source $::env(FLOW_SCRIPTS)/synchronizers.tcl
::gather_synchronizers 5000
