// Jitter canceller lane

module canceller_lane #(
  parameter int TAPS = 16
) (
  input  logic [111:0]       dsp_votes,
  input  logic [7:0]         dsp_code,
  input  logic               lane_clk,
  input  logic               lane_rst_n,
  output logic [7:0]         fe_code,
  output logic               pi_fclk,
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic [8*TAPS-1:0]  ripple_window,
  input  logic [127:0]       history_word,
  input  logic [3:0]         history_phase,
  input  logic               history_load,
  input  logic               bank_ready,
  output logic               bank_swap,
  output logic [5:0]         bank_bin,
  input  logic               bank_grant,
  input  logic               bank_rvalid,
  input  logic [63:0]        bank_rdata,
  output logic [63:0]        bank_wdata,
  input  logic               bank_wnext,
  input  logic               bank_flush,
  input  logic               bank_lwrite,
  input  logic [3:0]         bank_ltap,
  input  logic               cfg_adapt,
  input  logic [2:0]         cfg_mu,
  input  logic [6:0]         cfg_deadzone,
  input  logic [1:0]         cfg_hyst,
  output logic [5:0]         stat_bin,
  output logic [15:0]        stat_swaps,
  output logic [7:0]         stat_repeats,
  output logic [7:0]         stat_drops,
  input  logic               scan_en,
  input  logic [4:0]         scan_in,
  output logic [4:0]         scan_out
);

  logic                core_reset_n_q;
  logic [111:0]        votes_q;
  logic [7:0]          base_code_q;
  logic [8*TAPS-1:0]   window_q;
  logic [127:0]        history_word_q;
  logic [3:0]          history_phase_q;
  logic                history_load_q;
  logic                ready_q;
  logic                grant_q;
  logic                rvalid_q;
  logic [63:0]         rdata_q;
  logic                wnext_q;
  logic                flush_q;
  logic                lwrite_q;
  logic [3:0]          ltap_q;
  logic                adapt_q;
  logic [2:0]          mu_q;
  logic [6:0]          deadzone_q;
  logic [1:0]          hyst_q;
  logic                core_reset;
  logic                lane_reset_n;
  logic                lane_reset;
  logic [6:0]          error;
  logic [TAPS-1:0]     slice_plus;
  logic [TAPS-1:0]     slice_minus;
  logic                history_valid;
  logic [16*TAPS-1:0]  taps;
  logic [7:0]          prediction;
  logic [7:0]          code;
  logic [7:0]          read_code;
  logic                copy;
  logic                load;
  logic [1:0]          load_word;
  logic                loading_next;

  // Capture every input at the lane edge
  always_ff @(posedge core_clk) begin
    core_reset_n_q <= core_rst_n;
    votes_q <= dsp_votes;
    base_code_q <= dsp_code;
    window_q <= ripple_window;
    history_word_q <= history_word;
    history_phase_q <= history_phase;
    history_load_q <= history_load;
    ready_q <= bank_ready;
    grant_q <= bank_grant;
    rvalid_q <= bank_rvalid;
    rdata_q <= bank_rdata;
    wnext_q <= bank_wnext;
    flush_q <= bank_flush;
    lwrite_q <= bank_lwrite;
    ltap_q <= bank_ltap;
    adapt_q <= cfg_adapt;
    mu_q <= cfg_mu;
    deadzone_q <= cfg_deadzone;
    hyst_q <= cfg_hyst;
  end

  assign core_reset = ~core_reset_n_q;

  // Synchronize the lane reset
  sync_2ff u_lane_reset_sync (
    .clk (lane_clk),
    .d   (lane_rst_n),
    .q   (lane_reset_n)
  );

  assign lane_reset = ~lane_reset_n;

  // Phase error and history signs
  vote_sum u_vote_sum (
    .clk   (core_clk),
    .votes (votes_q),
    .error (error)
  );

  history_window #(
    .TAPS (TAPS)
  ) u_history_window (
    .clk         (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .word        (history_word_q),
    .phase       (history_phase_q),
    .load        (history_load_q),
    .deadzone    (deadzone_q),
    .slice_plus  (slice_plus),
    .slice_minus (slice_minus),
    .valid       (history_valid)
  );

  // Bin tracking and swap sequence
  bin_tracker u_bin_tracker (
    .clk          (core_clk),
    .reset        (core_reset),
    .code         (base_code_q),
    .hysteresis   (hyst_q),
    .grant        (grant_q),
    .rvalid       (rvalid_q),
    .wnext        (wnext_q),
    .flush        (flush_q),
    .swap         (bank_swap),
    .bin          (bank_bin),
    .held_bin     (stat_bin),
    .swaps        (stat_swaps),
    .copy         (copy),
    .load         (load),
    .load_word    (load_word),
    .loading_next (loading_next)
  );

  // Taps and their update
  tap_adapt #(
    .TAPS (TAPS)
  ) u_tap_adapt (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .error         (error),
    .mu            (mu_q),
    .adapt         (adapt_q),
    .history_valid (history_valid),
    .ready         (ready_q),
    .grant         (grant_q),
    .loading_next  (loading_next),
    .slice_plus    (slice_plus),
    .slice_minus   (slice_minus),
    .load          (load),
    .load_word     (load_word),
    .load_data     (rdata_q),
    .live_write    (lwrite_q),
    .live_tap      (ltap_q),
    .copy          (copy),
    .advance       (wnext_q),
    .taps          (taps),
    .write_back    (bank_wdata)
  );

  // Prediction and corrected code
  ripple_fir #(
    .TAPS (TAPS)
  ) u_ripple_fir (
    .clk        (core_clk),
    .window     (window_q),
    .taps       (taps),
    .prediction (prediction)
  );

  code_path u_code_path (
    .clk        (core_clk),
    .base_code  (base_code_q),
    .prediction (prediction),
    .code       (code)
  );

  // Code crossing and front-end outputs
  code_fifo u_code_fifo (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n_q),
    .write_code   (code),
    .lane_clk     (lane_clk),
    .lane_reset   (lane_reset),
    .read_code    (read_code),
    .repeats      (stat_repeats),
    .drops        (stat_drops)
  );

  forwarded_clock u_forwarded_clock (
    .lane_clk   (lane_clk),
    .lane_reset (lane_reset),
    .code       (read_code),
    .fe_code    (fe_code),
    .pi_fclk    (pi_fclk)
  );

  // Leave the scan outputs to chain stitching
  assign scan_out = 5'd0;

endmodule
