// Lane scan shift testbench

`timescale 1ns/1ps

module lane_scan_tb;

  localparam int CHAINS = 5;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] shifted_out;
  int                cycles;
  string             trace_name;
  int                trace;

  canceller_lane dut (
    .dsp_votes     ('0),
    .dsp_code      ('0),
    .lane_clk      (clock),
    .lane_rst_n    (1'b1),
    .fe_code       (),
    .pi_fclk       (),
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .ripple_window ('0),
    .history_word  ('0),
    .history_phase ('0),
    .history_load  (1'b0),
    .bank_ready    (1'b0),
    .bank_swap     (),
    .bank_bin      (),
    .bank_grant    (1'b0),
    .bank_rvalid   (1'b0),
    .bank_rdata    ('0),
    .bank_wdata    (),
    .bank_wnext    (1'b0),
    .bank_flush    (1'b0),
    .bank_lwrite   (1'b0),
    .bank_ltap     ('0),
    .cfg_adapt     (1'b0),
    .cfg_mu        ('0),
    .cfg_deadzone  ('0),
    .cfg_hyst      ('0),
    .stat_bin      (),
    .stat_swaps    (),
    .stat_repeats  (),
    .stat_drops    (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run both clocks at the shift rate
  always #5 clock = ~clock;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "lane_scan_tb: +cycles and +trace are required");
    end
    trace = $fopen(trace_name, "w");

    // Record the bit shifted in and the bit seen at scan_out in every cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      shifted_out = scan_out;
      scan_in = CHAINS'($urandom);
      $fdisplay(trace, "%b %b", scan_in, shifted_out);
    end
    $fclose(trace);
    $finish;
  end

endmodule
