# Jitter canceller constraints

# The mode file sets the periods (ps) core_period, rs_period and
# ring_period, and scan_mode (func, shift or flow).

set_units -time ps -capacitance fF

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rs_clk -period $rs_period [get_ports rs_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name lane_clk$lane -period $core_period [get_ports lane_clk$lane]
}

# Forwarded clocks, rising at their lane_clk falling edge
# The edge shift puts each rising edge on the lane_clk rising edge that
# launches the code, so that code and clock are compared on one edge
# below, half a period ahead of the real sampling edge.
# In shift mode each clock keeps its real edges, since the front ends take
# no code and the output budget only has to hold for half a cycle.
set half [expr {$core_period / 2.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  if {$scan_mode eq "shift"} {
    create_generated_clock -name pi_fclk$lane -source [get_ports lane_clk$lane] \
      -edges {2 3 4} [get_ports pi_fclk$lane]
  } else {
    create_generated_clock -name pi_fclk$lane -source [get_ports lane_clk$lane] \
      -edges {2 3 4} -edge_shift [list -$half -$half -$half] [get_ports pi_fclk$lane]
  }
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Let each lane_clk's high time stray from half a period
# pi_fclkN rises from the falling edge and the code leaves on the rising
# edge, so a high time off by up to lane_clk_high_tolerance (ps) moves the
# clock against the code in the front-end window. It is added to the
# uncertainty of those paths alone, rather than given as a falling-edge
# source latency range, because path pessimism removal hands back part of
# such a range.
set lane_clk_high_tolerance 2.0
if {$scan_mode eq "func"} {
  for {set lane 0} {$lane < 8} {incr lane} {
    set_clock_uncertainty -setup [expr {30 + $lane_clk_high_tolerance}] \
      -from [get_clocks lane_clk$lane] -to [get_clocks pi_fclk$lane]
    set_clock_uncertainty -hold [expr {8 + $lane_clk_high_tolerance}] \
      -from [get_clocks lane_clk$lane] -to [get_clocks pi_fclk$lane]
  }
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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source constraints/ocv.tcl

# SRAMs have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl

# Measure each clock's mean arrival once per read
# Each measurement times every register of the clock, which with the
# lanes read flat takes minutes, and the scan budgets ask for core_clk
# 32 times.
array unset ::mean_arrivals
proc mean_arrival {clock} {
  if {![info exists ::mean_arrivals($clock)]} {
    set ::mean_arrivals($clock) [at_mean_arrival $clock]
  }
  return $::mean_arrivals($clock)
}
set core [mean_arrival core_clk]
set ring [mean_arrival ring_clk]

# DSP inputs from the abutting neighbour
set dsp [get_ports {dsp*_votes[*] dsp*_code[*]}]
set_input_delay {*}$core -max 450 $dsp
set_input_delay {*}$core -min 0 $dsp

# Front-end codes, each against its own forwarded clock
# In shift mode the front ends take no code, and a loose bound serves.
for {set lane 0} {$lane < 8} {incr lane} {
  set code [get_ports "fe${lane}_code\[*\]"]
  if {$scan_mode eq "shift"} {
    set_output_delay -clock pi_fclk$lane -max 0 $code
    set_output_delay -clock pi_fclk$lane -min -500 $code
  } else {
    set_output_delay -clock pi_fclk$lane -max -40 $code
    set_output_delay -clock pi_fclk$lane -min 40 $code
  }

  # Keep each forwarded clock within half a lane_clk cycle of its edge
  set lane_clock [mean_arrival lane_clk$lane]
  set_output_delay {*}$lane_clock -max 0 [get_ports pi_fclk$lane]
  set_output_delay {*}$lane_clock -min 0 [get_ports pi_fclk$lane]
}

if {$scan_mode ne "shift"} {
  # Check each code on the clock edge that the same lane_clk edge makes
  # Together with the edge shift, the setup and hold checks fall on the
  # launch edge itself, which turns the output delays into a +-40 ps window.
  # The bench's launch and capture edge check shows that every code
  # changes at a lane_clk rising edge and pi_fclk rises at the falling edge.
  set_multicycle_path 0 -setup -to [get_ports {fe*_code[*]}]
  set_multicycle_path -1 -hold -to [get_ports {fe*_code[*]}]
}

# Ripple bus, source-synchronous with rs_clk and timed from its pin
# In shift mode the bus reaches no scan path, and it is held like the
# other ports, from the mean clock arrival.
set ripple [expr {$scan_mode eq "shift" ? [mean_arrival rs_clk] : {-clock rs_clk}}]
set_input_delay {*}$ripple -max 1300 [get_ports {rs_data[*]}]
set_input_delay {*}$ripple -min 600 [get_ports {rs_data[*]}]

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan chains: 5N to 5N+3 on core_clk and 5N+4 on lane_clkN, then the top's own
set scan_clocks {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend scan_clocks core_clk core_clk core_clk core_clk lane_clk$lane
}
lappend scan_clocks core_clk core_clk core_clk core_clk rs_clk ring_clk
set chain 0
foreach clock $scan_clocks {
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set reference [mean_arrival $clock]
  set_input_delay {*}$reference -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$reference -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
  incr chain
}

if {$scan_mode eq "flow"} {
  # Leave the fe codes out of the flow's timing
  # The flow loads the slow and fast corners together, which mixes their
  # latencies on each generated pi_fclk (a false miss of about 110 ps each
  # way, as in the lane), and before the tree the forwarded clocks have
  # none of their real latency. Each code runs from its lane pin to its die
  # pin beside pi_fclk, and the window is judged with one corner loaded,
  # by sign-off and the fe skew check.
  set_false_path -to [get_ports {fe*_code[*]}]
}

if {$scan_mode eq "flow"} {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]

  # Give scan_en ten cycles, as in shift mode
  # The implementation flow leaves scan_en free so that the shift paths
  # get hold repair. The sign-off modes hold it by case analysis instead.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]

  # Keep scan_en out of the crossing bounds below
  # scan_en is timed from core_clk, so the one-cycle bounds to rs_clk and
  # ring_clk would override its ten cycles and count the reference
  # register's tree latency against them (a false 135 ps miss at global
  # route). It is static wherever it reaches those registers.
  set_false_path -from [get_ports scan_en] -to [get_clocks {rs_clk ring_clk}]
}

# Ripple FIFO and ring handshake crossings, and their reset synchronizers
foreach other {rs_clk ring_clk} {
  # Gray pointers, toggles and held words: bound the skew between bits
  # to one core cycle and leave the hold check to the synchronizers.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $other]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $other]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $other] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks $other] -to [get_clocks core_clk]
}

# Asynchronous resets
set resets {core_rst_n core_clk rs_rst_n rs_clk ring_rst_n ring_clk}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend resets lane_rst_n$lane lane_clk$lane
}
foreach {port clock} $resets {
  set_input_delay -clock $clock 0 [get_ports $port]

  # Bound the reset's way into its two-flop synchronizer
  set_max_delay 1000 -ignore_clock_latency -from [get_ports $port]
  set_false_path -hold -from [get_ports $port]
}
