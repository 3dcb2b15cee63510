// Lane four-state reset testbench

`timescale 1ns/1ps

module lane_reset_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real CORE_PHASE = 0.5;
  localparam real LANE_PERIOD = 1.0;
  localparam real LANE_PHASE = 0.13;
  localparam int  CORE_RESET_CYCLES = 40;
  localparam int  CORE_UNKNOWN_CYCLES = 3;
  localparam real LANE_RESET_NS = 3.0;
  localparam int  READY_CYCLES = 260;
  localparam int  RUN_CYCLES = 400;
  localparam int  OUTPUTS = 8;

  logic         core_clk = 1'b0;
  logic         lane_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         lane_rst_n = 1'b0;
  logic [111:0] dsp_votes = '0;
  logic [7:0]   dsp_code = '0;
  logic [127:0] ripple_window = '0;
  logic [127:0] history_word = '0;
  logic [3:0]   history_phase = '0;
  logic         history_load = 1'b0;
  logic         bank_ready = 1'b0;

  wire  [7:0]   fe_code;
  wire          pi_fclk;
  wire          bank_swap;
  wire  [5:0]   bank_bin;
  wire  [5:0]   stat_bin;
  wire  [15:0]  stat_swaps;
  wire  [7:0]   stat_repeats;
  wire  [7:0]   stat_drops;

  real          core_release;
  logic         unknown_now [OUTPUTS];
  real          known_at [OUTPUTS];

  canceller_lane dut (
    .dsp_votes     (dsp_votes),
    .dsp_code      (dsp_code),
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .fe_code       (fe_code),
    .pi_fclk       (pi_fclk),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ripple_window (ripple_window),
    .history_word  (history_word),
    .history_phase (history_phase),
    .history_load  (history_load),
    .bank_ready    (bank_ready),
    .bank_swap     (bank_swap),
    .bank_bin      (bank_bin),
    .bank_grant    (1'b0),
    .bank_rvalid   (1'b0),
    .bank_rdata    ('0),
    .bank_wdata    (),
    .bank_wnext    (1'b0),
    .bank_flush    (1'b0),
    .bank_lwrite   (1'b0),
    .bank_ltap     ('0),
    .cfg_adapt     (1'b1),
    .cfg_mu        (3'd4),
    .cfg_deadzone  (7'd2),
    .cfg_hyst      (2'd1),
    .stat_bin      (stat_bin),
    .stat_swaps    (stat_swaps),
    .stat_repeats  (stat_repeats),
    .stat_drops    (stat_drops),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Run the two clocks, each rising first at its phase
  initial begin
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(LANE_PHASE);
    forever begin
      lane_clk = 1'b1;
      #(LANE_PERIOD / 2);
      lane_clk = 1'b0;
      #(LANE_PERIOD / 2);
    end
  end

  // Release the front-end reset after its minimum low time
  initial begin
    #(LANE_RESET_NS);
    lane_rst_n = 1'b1;
  end

  // Drive core_rst_n as the top's register does from power-up
  // The register is unknown until the top's synchronizer has filled, and
  // the lane's lane_clk side must not leave reset on that unknown.
  initial begin
    repeat (CORE_UNKNOWN_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_release = $realtime;
    repeat (READY_CYCLES) @(posedge core_clk);
    bank_ready <= 1'b1;
  end

  always @(posedge core_clk) begin
    dsp_votes <= {$urandom, $urandom, $urandom, $urandom};
    ripple_window <= {$urandom, $urandom, $urandom, $urandom};
    history_word <= {$urandom, $urandom, $urandom, $urandom};
    history_load <= core_rst_n && $urandom_range(15) == 0;
    if ($urandom_range(3) == 0) begin
      dsp_code <= dsp_code + 8'd1;
    end
  end

  // Follow each control output between unknown and known
  function automatic logic unknown(int index);
    case (index)
      0: return ^bank_swap === 1'bx;
      1: return ^bank_bin === 1'bx;
      2: return ^stat_bin === 1'bx;
      3: return ^stat_swaps === 1'bx;
      4: return ^stat_repeats === 1'bx;
      5: return ^stat_drops === 1'bx;
      6: return ^fe_code === 1'bx;
      default: return ^pi_fclk === 1'bx;
    endcase
  endfunction

  function automatic string describe(int index);
    case (index)
      0: return "bank_swap core_clk core_rst_n";
      1: return "bank_bin core_clk core_rst_n";
      2: return "stat_bin core_clk core_rst_n";
      3: return "stat_swaps core_clk core_rst_n";
      4: return "stat_repeats core_clk core_rst_n";
      5: return "stat_drops core_clk core_rst_n";
      6: return "fe_code lane_clk lane_rst_n";
      default: return "pi_fclk lane_clk lane_rst_n";
    endcase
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

  always @(bank_swap) follow(0);
  always @(bank_bin) follow(1);
  always @(stat_bin) follow(2);
  always @(stat_swaps) follow(3);
  always @(stat_repeats) follow(4);
  always @(stat_drops) follow(5);
  always @(fe_code) follow(6);
  always @(pi_fclk) follow(7);

  // Report the reset, the clocks and each output
  initial begin
    wait (core_rst_n === 1'b1);
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("end %0.3f", $realtime);
    $display("clock core_clk %0.3f %0.3f", CORE_PERIOD, CORE_PHASE);
    $display("clock lane_clk %0.3f %0.3f", LANE_PERIOD, LANE_PHASE);
    $display("reset core_rst_n 0.000 %0.3f", core_release);
    $display("reset lane_rst_n 0.000 %0.3f", LANE_RESET_NS);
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
