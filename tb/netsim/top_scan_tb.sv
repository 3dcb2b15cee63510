// Top scan shift testbench

`timescale 1ns/1ps

module top_scan_tb;

  localparam int CHAINS = 46;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] shifted_out;
  int                cycles;
  string             trace_name;
  int                trace;

  jitter_canceller dut (
    .core_clk        (clock),
    .core_rst_n      (1'b1),
    .dsp0_votes     ('0),
    .dsp0_code      ('0),
    .lane_clk0      (clock),
    .lane_rst_n0    (1'b1),
    .fe0_code       (),
    .pi_fclk0       (),
    .dsp1_votes     ('0),
    .dsp1_code      ('0),
    .lane_clk1      (clock),
    .lane_rst_n1    (1'b1),
    .fe1_code       (),
    .pi_fclk1       (),
    .dsp2_votes     ('0),
    .dsp2_code      ('0),
    .lane_clk2      (clock),
    .lane_rst_n2    (1'b1),
    .fe2_code       (),
    .pi_fclk2       (),
    .dsp3_votes     ('0),
    .dsp3_code      ('0),
    .lane_clk3      (clock),
    .lane_rst_n3    (1'b1),
    .fe3_code       (),
    .pi_fclk3       (),
    .dsp4_votes     ('0),
    .dsp4_code      ('0),
    .lane_clk4      (clock),
    .lane_rst_n4    (1'b1),
    .fe4_code       (),
    .pi_fclk4       (),
    .dsp5_votes     ('0),
    .dsp5_code      ('0),
    .lane_clk5      (clock),
    .lane_rst_n5    (1'b1),
    .fe5_code       (),
    .pi_fclk5       (),
    .dsp6_votes     ('0),
    .dsp6_code      ('0),
    .lane_clk6      (clock),
    .lane_rst_n6    (1'b1),
    .fe6_code       (),
    .pi_fclk6       (),
    .dsp7_votes     ('0),
    .dsp7_code      ('0),
    .lane_clk7      (clock),
    .lane_rst_n7    (1'b1),
    .fe7_code       (),
    .pi_fclk7       (),
    .rs_clk          (clock),
    .rs_rst_n        (1'b1),
    .rs_data         ('0),
    .ring_clk        (clock),
    .ring_rst_n      (1'b1),
    .ring_in_data    ('0),
    .ring_in_valid   (1'b0),
    .ring_out_data   (),
    .ring_out_valid  (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run every clock at the shift rate
  always #5 clock = ~clock;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "top_scan_tb: +cycles and +trace are required");
    end
    trace = $fopen(trace_name, "w");

    // Record the bit shifted in and the bit seen at scan_out in every cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      shifted_out = scan_out;
      scan_in = {$urandom, $urandom};
      $fdisplay(trace, "%b %b", scan_in, shifted_out);
    end
    $fclose(trace);
    $finish;
  end

endmodule
