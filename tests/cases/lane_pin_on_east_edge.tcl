# Bad floorplan: one DSP pin moved to the east edge on M4

set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {dsp_votes[0]} -layer M4 -pin_size {0.240 0.024} -force_to_die_boundary \
  -location [list [expr {[$die xMax] / 1000.0}] 40.008]
