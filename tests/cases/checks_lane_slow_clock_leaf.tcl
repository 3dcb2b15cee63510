# Bad clock tree: the lane_clk leaf buffer of the forwarded-clock flops is a hold buffer

set leaf [get_nets -of_objects [get_pins u_forwarded_clock.u_fall_toggle/CLK]]
set driver [get_pins -of_objects $leaf -filter "direction == output"]
replace_cell [get_cells -of_objects $driver] HB4xp67_ASAP7_75t_R
