# Bad netlist: fe_code[3] leaves through a hold buffer in place of its output buffer

replace_cell [get_cells u_forwarded_clock.u_code_buffer_3] HB4xp67_ASAP7_75t_R
