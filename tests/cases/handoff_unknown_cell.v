// Top netlist with a cell that no hand-off library holds

module jitter_canceller (core_clk, ring_out_valid);
  input core_clk;
  output ring_out_valid;

  DFFHQNx9_ASAP7_75t_R u_ring_valid (.CLK(core_clk), .D(ring_out_valid), .QN(ring_out_valid));
endmodule
