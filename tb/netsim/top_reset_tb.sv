// Top four-state reset testbench

`timescale 1ns/1ps

module top_reset_tb;

  localparam int  LANES = 8;
  localparam real CORE_PERIOD = 1.0;
  localparam real CORE_PHASE = 0.5;
  localparam real LANE_PERIOD = 1.0;
  localparam real RS_PERIOD = 2.0;
  localparam real RS_PHASE = 0.65;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.3;
  localparam real CORE_RESET_NS = 40.0;
  localparam real RING_RESET_NS = 30.0;
  localparam real RS_RESET_NS = 6.0;
  localparam real LANE_RESET_NS = 3.0;
  localparam int  RUN_CYCLES = 560;
  localparam int  OUTPUTS = 2 * LANES + 2;

  logic                   core_clk = 1'b0;
  logic [LANES-1:0]       lane_clk = '0;
  logic                   rs_clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic [LANES-1:0]       lane_rst_n = '0;
  logic                   rs_rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic [112*LANES-1:0]   dsp_votes = '0;
  logic [8*LANES-1:0]     dsp_code = '0;
  logic [15:0]            rs_data = '0;
  logic [7:0]             ring_in_data = '0;
  logic                   ring_in_valid = 1'b0;

  wire  [8*LANES-1:0]     fe_code;
  wire  [LANES-1:0]       pi_fclk;
  wire  [7:0]             ring_out_data;
  wire                    ring_out_valid;

  logic                   unknown_now [OUTPUTS];
  real                    known_at [OUTPUTS];

  jitter_canceller dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .dsp0_votes     (dsp_votes[0*112 +: 112]),
    .dsp0_code      (dsp_code[0*8 +: 8]),
    .lane_clk0      (lane_clk[0]),
    .lane_rst_n0    (lane_rst_n[0]),
    .fe0_code       (fe_code[0*8 +: 8]),
    .pi_fclk0       (pi_fclk[0]),
    .dsp1_votes     (dsp_votes[1*112 +: 112]),
    .dsp1_code      (dsp_code[1*8 +: 8]),
    .lane_clk1      (lane_clk[1]),
    .lane_rst_n1    (lane_rst_n[1]),
    .fe1_code       (fe_code[1*8 +: 8]),
    .pi_fclk1       (pi_fclk[1]),
    .dsp2_votes     (dsp_votes[2*112 +: 112]),
    .dsp2_code      (dsp_code[2*8 +: 8]),
    .lane_clk2      (lane_clk[2]),
    .lane_rst_n2    (lane_rst_n[2]),
    .fe2_code       (fe_code[2*8 +: 8]),
    .pi_fclk2       (pi_fclk[2]),
    .dsp3_votes     (dsp_votes[3*112 +: 112]),
    .dsp3_code      (dsp_code[3*8 +: 8]),
    .lane_clk3      (lane_clk[3]),
    .lane_rst_n3    (lane_rst_n[3]),
    .fe3_code       (fe_code[3*8 +: 8]),
    .pi_fclk3       (pi_fclk[3]),
    .dsp4_votes     (dsp_votes[4*112 +: 112]),
    .dsp4_code      (dsp_code[4*8 +: 8]),
    .lane_clk4      (lane_clk[4]),
    .lane_rst_n4    (lane_rst_n[4]),
    .fe4_code       (fe_code[4*8 +: 8]),
    .pi_fclk4       (pi_fclk[4]),
    .dsp5_votes     (dsp_votes[5*112 +: 112]),
    .dsp5_code      (dsp_code[5*8 +: 8]),
    .lane_clk5      (lane_clk[5]),
    .lane_rst_n5    (lane_rst_n[5]),
    .fe5_code       (fe_code[5*8 +: 8]),
    .pi_fclk5       (pi_fclk[5]),
    .dsp6_votes     (dsp_votes[6*112 +: 112]),
    .dsp6_code      (dsp_code[6*8 +: 8]),
    .lane_clk6      (lane_clk[6]),
    .lane_rst_n6    (lane_rst_n[6]),
    .fe6_code       (fe_code[6*8 +: 8]),
    .pi_fclk6       (pi_fclk[6]),
    .dsp7_votes     (dsp_votes[7*112 +: 112]),
    .dsp7_code      (dsp_code[7*8 +: 8]),
    .lane_clk7      (lane_clk[7]),
    .lane_rst_n7    (lane_rst_n[7]),
    .fe7_code       (fe_code[7*8 +: 8]),
    .pi_fclk7       (pi_fclk[7]),
    .rs_clk         (rs_clk),
    .rs_rst_n       (rs_rst_n),
    .rs_data        (rs_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // Run every clock, each rising first at its phase
  function automatic real lane_phase(int lane);
    return 0.13 + 0.11 * lane;
  endfunction

  initial begin
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_clock
    initial begin
      #(lane_phase(lane));
      forever begin
        lane_clk[lane] = 1'b1;
        #(LANE_PERIOD / 2);
        lane_clk[lane] = 1'b0;
        #(LANE_PERIOD / 2);
      end
    end
  end

  initial begin
    #(RS_PHASE);
    forever begin
      rs_clk = 1'b1;
      #(RS_PERIOD / 2);
      rs_clk = 1'b0;
      #(RS_PERIOD / 2);
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // Release each reset after its minimum low time
  initial begin
    #(LANE_RESET_NS);
    lane_rst_n = '1;
    #(RS_RESET_NS - LANE_RESET_NS);
    rs_rst_n = 1'b1;
    #(RING_RESET_NS - RS_RESET_NS);
    ring_rst_n = 1'b1;
    #(CORE_RESET_NS - RING_RESET_NS);
    core_rst_n = 1'b1;
  end

  // Drive votes, codes that cross bins and ripple samples
  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      dsp_votes[lane*112 +: 112] <= {$urandom, $urandom, $urandom, $urandom};
      if ($urandom_range(3) == 0) begin
        dsp_code[lane*8 +: 8] <= dsp_code[lane*8 +: 8] + 8'd1;
      end
    end
  end

  always @(posedge rs_clk) begin
    rs_data <= 16'($urandom);
  end

  // Read a register through the ring
  task automatic ring_read(input logic [15:0] address);
    for (int index = 0; index < 5; index++) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= index == 1 ? address[15:8] : index == 2 ? address[7:0] : 8'h00;
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'h00;
    repeat (20) @(posedge ring_clk);
  endtask

  initial begin
    #(CORE_RESET_NS);
    ring_read(16'h0000);
    ring_read(16'h0002);
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      $display("ring byte %h at %0.3f", ring_out_data, $realtime);
    end
  end

  // Follow each control output between unknown and known
  function automatic logic unknown(int index);
    if (index < LANES) begin
      return ^fe_code[index*8 +: 8] === 1'bx;
    end else if (index < 2 * LANES) begin
      return ^pi_fclk[index - LANES] === 1'bx;
    end else if (index == 2 * LANES) begin
      return ^ring_out_valid === 1'bx;
    end
    return ^ring_out_data === 1'bx;
  endfunction

  function automatic string describe(int index);
    if (index < LANES) begin
      return $sformatf("fe%0d_code lane_clk%0d lane_rst_n%0d", index, index, index);
    end else if (index < 2 * LANES) begin
      return $sformatf("pi_fclk%0d lane_clk%0d lane_rst_n%0d", index - LANES, index - LANES, index - LANES);
    end else if (index == 2 * LANES) begin
      return "ring_out_valid ring_clk ring_rst_n";
    end
    return "ring_out_data ring_clk ring_rst_n";
  endfunction

  function automatic void follow(int index);
    if (unknown(index)) begin
      unknown_now[index] = 1'b1;
    end else if (unknown_now[index]) begin
      unknown_now[index] = 1'b0;
      known_at[index] = $realtime;
    end
  endfunction

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_now[index] = 1'b1;
      known_at[index] = 0.0;
    end
  end

  always @(fe_code) begin
    for (int lane = 0; lane < LANES; lane++) begin
      follow(lane);
    end
  end

  always @(pi_fclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      follow(LANES + lane);
    end
  end

  always @(ring_out_valid) follow(2 * LANES);
  always @(ring_out_data) follow(2 * LANES + 1);

  // Report the resets, the clocks and each output
  initial begin
    #(CORE_RESET_NS);
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("end %0.3f", $realtime);
    $display("clock core_clk %0.3f %0.3f", CORE_PERIOD, CORE_PHASE);
    $display("clock rs_clk %0.3f %0.3f", RS_PERIOD, RS_PHASE);
    $display("clock ring_clk %0.3f %0.3f", RING_PERIOD, RING_PHASE);
    $display("reset core_rst_n 0.000 %0.3f", CORE_RESET_NS);
    $display("reset rs_rst_n 0.000 %0.3f", RS_RESET_NS);
    $display("reset ring_rst_n 0.000 %0.3f", RING_RESET_NS);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("clock lane_clk%0d %0.3f %0.3f", lane, LANE_PERIOD, lane_phase(lane));
      $display("reset lane_rst_n%0d 0.000 %0.3f", lane, LANE_RESET_NS);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown(index)) begin
        $display("output %s unknown", describe(index));
      end else if (unknown_now[index]) begin
        $display("output %s 0.000", describe(index));
      end else begin
        $display("output %s %0.3f", describe(index), known_at[index]);
      end
    end
    $finish;
  end

endmodule
