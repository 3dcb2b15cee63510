# Derates for a flow stage

# write_sdc leaves set_timing_derate out of the stage's SDC, so each
# stage sets the derates again.
source constraints/ocv.tcl
foreach name {fakeram_256x64 fakeram_256x128} {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}
