# Canceller lane constraints

# The mode file sets period (ps) and scan_mode (func, shift or flow).
# The timing views set views 1: no driving cell, and pi_fclk as data.
if {![info exists views]} {
  set views 0
}

set_units -time ps -capacitance fF

# Clocks
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name lane_clk -period $period [get_ports lane_clk]

# Forwarded clock, rising at the lane_clk falling edge
# The edge shift puts its rising edge on the lane_clk rising edge that
# launches the code, so that code and clock are compared on one edge
# below, half a period ahead of the real sampling edge. The timing views
# leave it out, because write_timing_model turns a clock on an output
# into arcs from that output to itself.
# In shift mode the clock keeps its real edges, since the front end takes
# no code and the output budget only has to hold for half a cycle.
if {!$views && $scan_mode eq "shift"} {
  create_generated_clock -name pi_fclk -source [get_ports lane_clk] \
    -edges {2 3 4} [get_ports pi_fclk]
} elseif {!$views} {
  set half [expr {$period / 2.0}]
  create_generated_clock -name pi_fclk -source [get_ports lane_clk] \
    -edges {2 3 4} -edge_shift [list -$half -$half -$half] [get_ports pi_fclk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Let lane_clk's high time stray from half a period
# pi_fclk rises from the falling edge and the code leaves on the rising
# edge, so a high time off by up to lane_clk_high_tolerance (ps) moves the
# clock against the code in the front-end window. It is added to the
# uncertainty of those paths alone, rather than given as a falling-edge
# source latency range, because path pessimism removal hands back part of
# such a range.
set lane_clk_high_tolerance 2.0
if {$scan_mode eq "func" && !$views} {
  set_clock_uncertainty -setup [expr {30 + $lane_clk_high_tolerance}] -from [get_clocks lane_clk] -to [get_clocks pi_fclk]
  set_clock_uncertainty -hold [expr {8 + $lane_clk_high_tolerance}] -from [get_clocks lane_clk] -to [get_clocks pi_fclk]
}

# Mode
if {$scan_mode eq "func"} {
  # Hold scan shift off in functional mode
  set_case_analysis 0 [get_ports scan_en]
} elseif {$scan_mode eq "shift"} {
  # Hold scan shift on in shift mode
  set_case_analysis 1 [get_ports scan_en]
}

# Port environment
set_load 4 [all_outputs]
if {!$views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source constraints/ocv.tcl

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set lane [at_mean_arrival lane_clk]

# DSP inputs, abutting the top's pins
set dsp [get_ports {dsp_votes[*] dsp_code[*]}]
set_input_delay {*}$core -max 460 $dsp
set_input_delay {*}$core -min 0 $dsp

# Front-end code against its own forwarded clock
# In shift mode the front end takes no code, and a loose bound serves.
if {!$views && $scan_mode eq "shift"} {
  set_output_delay -clock pi_fclk -max 0 [get_ports {fe_code[*]}]
  set_output_delay -clock pi_fclk -min -500 [get_ports {fe_code[*]}]
} elseif {!$views} {
  set_output_delay -clock pi_fclk -max -40 [get_ports {fe_code[*]}]
  set_output_delay -clock pi_fclk -min 40 [get_ports {fe_code[*]}]

  # Check the code on the clock edge that the same lane_clk edge makes
  # Together with the edge shift, the setup and hold checks fall on the
  # launch edge itself, which turns the output delays into a +-40 ps window.
  # The bench's launch and capture edge check shows that every code
  # changes at a lane_clk rising edge and pi_fclk rises at the falling edge.
  set_multicycle_path 0 -setup -to [get_ports {fe_code[*]}]
  set_multicycle_path -1 -hold -to [get_ports {fe_code[*]}]
}

# Keep the forwarded clock within half a lane_clk cycle of its edge
set_output_delay {*}$lane -max 0 [get_ports pi_fclk]
set_output_delay {*}$lane -min 0 [get_ports pi_fclk]

# North inputs from the top's registers
set north_inputs [get_ports {
  core_rst_n ripple_window[*] history_word[*] history_phase[*] history_load
  bank_ready bank_grant bank_rvalid bank_rdata[*] bank_wnext bank_flush bank_lwrite bank_ltap[*]
  cfg_adapt cfg_mu[*] cfg_deadzone[*] cfg_hyst[*]
}]
set_input_delay {*}$core -max 600 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs

# North outputs to the top's registers
set north_outputs [get_ports {
  bank_swap bank_bin[*] bank_wdata[*] stat_bin[*] stat_swaps[*] stat_repeats[*] stat_drops[*]
}]
set_output_delay {*}$core -max 500 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# Scan chains 0 to 3 on core_clk, chain 4 on lane_clk
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$lane -max $scan_budget [get_ports {scan_in[4]}]
set_input_delay {*}$lane -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$lane -max $scan_budget [get_ports {scan_out[4]}]
set_output_delay {*}$lane -min 0 [get_ports {scan_out[4]}]

if {$scan_mode eq "flow"} {
  # Leave fe_code out of the flow's timing
  # The flow loads the slow and fast corners together, which mixes their
  # latencies on the generated pi_fclk (a false 110 ps miss each way), and
  # the code and clock cells are under dont_touch anyway. The window is
  # judged with one corner loaded, by sign-off and the fe skew check.
  set_false_path -to [get_ports {fe_code[*]}]
}

if {$scan_mode eq "flow"} {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]

  # Give scan_en ten cycles, as in shift mode
  # The implementation flow leaves scan_en free so that the shift paths
  # get hold repair. The sign-off modes hold it by case analysis instead.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
}

# Code FIFO, slip counters and reset synchronizers between core_clk and lane_clk
# Gray pointers, Gray counts and held words: bound the skew between bits
# to one cycle and leave the hold check to the synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]

# Asynchronous lane reset into its synchronizer
# The top's 1 ns bound keeps 100 ps for its wire to this pin.
set_input_delay {*}$lane 0 [get_ports lane_rst_n]
set_max_delay 900 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]
