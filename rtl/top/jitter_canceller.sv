// Jitter canceller top level

module jitter_canceller (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [111:0] dsp0_votes,
  input  logic [7:0]   dsp0_code,
  input  logic         lane_clk0,
  input  logic         lane_rst_n0,
  output logic [7:0]   fe0_code,
  output logic         pi_fclk0,

  input  logic [111:0] dsp1_votes,
  input  logic [7:0]   dsp1_code,
  input  logic         lane_clk1,
  input  logic         lane_rst_n1,
  output logic [7:0]   fe1_code,
  output logic         pi_fclk1,

  input  logic [111:0] dsp2_votes,
  input  logic [7:0]   dsp2_code,
  input  logic         lane_clk2,
  input  logic         lane_rst_n2,
  output logic [7:0]   fe2_code,
  output logic         pi_fclk2,

  input  logic [111:0] dsp3_votes,
  input  logic [7:0]   dsp3_code,
  input  logic         lane_clk3,
  input  logic         lane_rst_n3,
  output logic [7:0]   fe3_code,
  output logic         pi_fclk3,

  input  logic [111:0] dsp4_votes,
  input  logic [7:0]   dsp4_code,
  input  logic         lane_clk4,
  input  logic         lane_rst_n4,
  output logic [7:0]   fe4_code,
  output logic         pi_fclk4,

  input  logic [111:0] dsp5_votes,
  input  logic [7:0]   dsp5_code,
  input  logic         lane_clk5,
  input  logic         lane_rst_n5,
  output logic [7:0]   fe5_code,
  output logic         pi_fclk5,

  input  logic [111:0] dsp6_votes,
  input  logic [7:0]   dsp6_code,
  input  logic         lane_clk6,
  input  logic         lane_rst_n6,
  output logic [7:0]   fe6_code,
  output logic         pi_fclk6,

  input  logic [111:0] dsp7_votes,
  input  logic [7:0]   dsp7_code,
  input  logic         lane_clk7,
  input  logic         lane_rst_n7,
  output logic [7:0]   fe7_code,
  output logic         pi_fclk7,

  input  logic         rs_clk,
  input  logic         rs_rst_n,
  input  logic [15:0]  rs_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [45:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [45:0]  scan_out
);

  // Must equal the default TAPS of canceller_lane
  localparam int TAPS = 16;

  logic               lane_core_rst_n;
  logic               unit_rst_n;

  logic [127:0]       fifo_samples;
  logic [3:0]         write_gray;
  logic               rs_cross_rst_n;
  logic [7:0]         ripple_sample;
  logic [7:0]         ripple_repeats;
  logic [7:0]         ripple_drops;
  logic [5:0]         align;
  logic [127:0]       recent_west;
  logic [127:0]       recent_east;
  logic [8*TAPS-1:0]  window_west;
  logic [8*TAPS-1:0]  window_east;

  logic [127:0]       history_word_west;
  logic [3:0]         history_phase_west;
  logic [127:0]       history_word_east;
  logic [3:0]         history_phase_east;
  logic [7:0]         history_load;
  logic               hist_start;
  logic [11:0]        hist_index;
  logic               hist_done;
  logic [7:0]         hist_sample;

  logic [7:0]         bank_ready;
  logic [7:0]         bank_swap;
  logic [7:0][5:0]    bank_bin;
  logic [7:0]         bank_grant;
  logic [7:0]         bank_rvalid;
  logic [7:0][63:0]   bank_rdata;
  logic [7:0][63:0]   bank_wdata;
  logic [7:0]         bank_wnext;
  logic [7:0]         bank_flush;
  logic [7:0]         bank_lwrite;
  logic [7:0][3:0]    bank_ltap;

  logic [7:0]         cfg_adapt;
  logic [7:0][2:0]    cfg_mu;
  logic [7:0][1:0]    cfg_hyst;
  logic [7:0][6:0]    cfg_deadzone;
  logic [7:0][11:0]   delay;
  logic [7:0][5:0]    stat_bin;
  logic [7:0][15:0]   stat_swaps;
  logic [7:0][7:0]    stat_repeats;
  logic [7:0][7:0]    stat_drops;

  logic [7:0]         tap_start;
  logic               tap_write;
  logic [5:0]         tap_bin;
  logic [3:0]         tap_index;
  logic [15:0]        tap_data;
  logic [7:0]         tap_done;
  logic [7:0][15:0]   tap_rdata;

  // Core reset
  core_reset u_reset (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lane_rst_n (lane_core_rst_n),
    .unit_rst_n (unit_rst_n)
  );

  // Ripple path
  ripple_receiver u_receiver (
    .rs_clk      (rs_clk),
    .rs_rst_n    (rs_rst_n),
    .core_rst_n  (unit_rst_n),
    .scan_en     (scan_en),
    .rs_data     (rs_data),
    .samples     (fifo_samples),
    .write_gray  (write_gray),
    .cross_rst_n (rs_cross_rst_n)
  );

  ripple_fifo u_fifo (
    .core_clk       (core_clk),
    .core_rst_n     (unit_rst_n),
    .rs_cross_rst_n (rs_cross_rst_n),
    .samples        (fifo_samples),
    .write_gray     (write_gray),
    .sample_out     (ripple_sample),
    .repeats        (ripple_repeats),
    .drops          (ripple_drops)
  );

  delay_line u_delay (
    .core_clk    (core_clk),
    .core_rst_n  (unit_rst_n),
    .align       (align),
    .sample_in   (ripple_sample),
    .recent_west (recent_west),
    .recent_east (recent_east)
  );

  assign window_west = recent_west[8*TAPS-1:0];
  assign window_east = recent_east[8*TAPS-1:0];

  ripple_history u_history (
    .core_clk           (core_clk),
    .core_rst_n         (unit_rst_n),
    .scan_en            (scan_en),
    .recent             (recent_east),
    .delay              (delay),
    .hist_start         (hist_start),
    .hist_index         (hist_index),
    .hist_done          (hist_done),
    .hist_sample        (hist_sample),
    .history_word_west  (history_word_west),
    .history_phase_west (history_phase_west),
    .history_word_east  (history_word_east),
    .history_phase_east (history_phase_east),
    .history_load       (history_load)
  );

  // Register ring
  ring_node #(
    .TAPS (TAPS)
  ) u_ring (
    .core_clk       (core_clk),
    .core_rst_n     (unit_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .align          (align),
    .bank_ready     (bank_ready),
    .ripple_repeats (ripple_repeats),
    .ripple_drops   (ripple_drops),
    .cfg_adapt      (cfg_adapt),
    .cfg_mu         (cfg_mu),
    .cfg_hyst       (cfg_hyst),
    .cfg_deadzone   (cfg_deadzone),
    .delay          (delay),
    .stat_bin       (stat_bin),
    .stat_swaps     (stat_swaps),
    .stat_repeats   (stat_repeats),
    .stat_drops     (stat_drops),
    .hist_start     (hist_start),
    .hist_index     (hist_index),
    .hist_done      (hist_done),
    .hist_sample    (hist_sample),
    .tap_start      (tap_start),
    .tap_write      (tap_write),
    .tap_bin        (tap_bin),
    .tap_index      (tap_index),
    .tap_data       (tap_data),
    .tap_done       (tap_done),
    .tap_rdata      (tap_rdata)
  );

  // Tap banks
  tap_bank u_bank0 (
    .core_clk    (core_clk),
    .core_rst_n  (unit_rst_n),
    .scan_en     (scan_en),
    .bank_ready  (bank_ready[0]),
    .bank_swap   (bank_swap[0]),
    .bank_bin    (bank_bin[0]),
    .bank_grant  (bank_grant[0]),
    .bank_rvalid (bank_rvalid[0]),
    .bank_rdata  (bank_rdata[0]),
    .bank_wdata  (bank_wdata[0]),
    .bank_wnext  (bank_wnext[0]),
    .bank_flush  (bank_flush[0]),
    .bank_lwrite (bank_lwrite[0]),
    .bank_ltap   (bank_ltap[0]),
    .ring_start  (tap_start[0]),
    .ring_write  (tap_write),
    .ring_bin    (tap_bin),
    .ring_tap    (tap_index),
    .ring_wdata  (tap_data),
    .ring_done   (tap_done[0]),
    .ring_rdata  (tap_rdata[0])
  );

  tap_bank u_bank1 (
    .core_clk    (core_clk),
    .core_rst_n  (unit_rst_n),
    .scan_en     (scan_en),
    .bank_ready  (bank_ready[1]),
    .bank_swap   (bank_swap[1]),
    .bank_bin    (bank_bin[1]),
    .bank_grant  (bank_grant[1]),
    .bank_rvalid (bank_rvalid[1]),
    .bank_rdata  (bank_rdata[1]),
    .bank_wdata  (bank_wdata[1]),
    .bank_wnext  (bank_wnext[1]),
    .bank_flush  (bank_flush[1]),
    .bank_lwrite (bank_lwrite[1]),
    .bank_ltap   (bank_ltap[1]),
    .ring_start  (tap_start[1]),
    .ring_write  (tap_write),
    .ring_bin    (tap_bin),
    .ring_tap    (tap_index),
    .ring_wdata  (tap_data),
    .ring_done   (tap_done[1]),
    .ring_rdata  (tap_rdata[1])
  );

  tap_bank u_bank2 (
    .core_clk    (core_clk),
    .core_rst_n  (unit_rst_n),
    .scan_en     (scan_en),
    .bank_ready  (bank_ready[2]),
    .bank_swap   (bank_swap[2]),
    .bank_bin    (bank_bin[2]),
    .bank_grant  (bank_grant[2]),
    .bank_rvalid (bank_rvalid[2]),
    .bank_rdata  (bank_rdata[2]),
    .bank_wdata  (bank_wdata[2]),
    .bank_wnext  (bank_wnext[2]),
    .bank_flush  (bank_flush[2]),
    .bank_lwrite (bank_lwrite[2]),
    .bank_ltap   (bank_ltap[2]),
    .ring_start  (tap_start[2]),
    .ring_write  (tap_write),
    .ring_bin    (tap_bin),
    .ring_tap    (tap_index),
    .ring_wdata  (tap_data),
    .ring_done   (tap_done[2]),
    .ring_rdata  (tap_rdata[2])
  );

  tap_bank u_bank3 (
    .core_clk    (core_clk),
    .core_rst_n  (unit_rst_n),
    .scan_en     (scan_en),
    .bank_ready  (bank_ready[3]),
    .bank_swap   (bank_swap[3]),
    .bank_bin    (bank_bin[3]),
    .bank_grant  (bank_grant[3]),
    .bank_rvalid (bank_rvalid[3]),
    .bank_rdata  (bank_rdata[3]),
    .bank_wdata  (bank_wdata[3]),
    .bank_wnext  (bank_wnext[3]),
    .bank_flush  (bank_flush[3]),
    .bank_lwrite (bank_lwrite[3]),
    .bank_ltap   (bank_ltap[3]),
    .ring_start  (tap_start[3]),
    .ring_write  (tap_write),
    .ring_bin    (tap_bin),
    .ring_tap    (tap_index),
    .ring_wdata  (tap_data),
    .ring_done   (tap_done[3]),
    .ring_rdata  (tap_rdata[3])
  );

  tap_bank u_bank4 (
    .core_clk    (core_clk),
    .core_rst_n  (unit_rst_n),
    .scan_en     (scan_en),
    .bank_ready  (bank_ready[4]),
    .bank_swap   (bank_swap[4]),
    .bank_bin    (bank_bin[4]),
    .bank_grant  (bank_grant[4]),
    .bank_rvalid (bank_rvalid[4]),
    .bank_rdata  (bank_rdata[4]),
    .bank_wdata  (bank_wdata[4]),
    .bank_wnext  (bank_wnext[4]),
    .bank_flush  (bank_flush[4]),
    .bank_lwrite (bank_lwrite[4]),
    .bank_ltap   (bank_ltap[4]),
    .ring_start  (tap_start[4]),
    .ring_write  (tap_write),
    .ring_bin    (tap_bin),
    .ring_tap    (tap_index),
    .ring_wdata  (tap_data),
    .ring_done   (tap_done[4]),
    .ring_rdata  (tap_rdata[4])
  );

  tap_bank u_bank5 (
    .core_clk    (core_clk),
    .core_rst_n  (unit_rst_n),
    .scan_en     (scan_en),
    .bank_ready  (bank_ready[5]),
    .bank_swap   (bank_swap[5]),
    .bank_bin    (bank_bin[5]),
    .bank_grant  (bank_grant[5]),
    .bank_rvalid (bank_rvalid[5]),
    .bank_rdata  (bank_rdata[5]),
    .bank_wdata  (bank_wdata[5]),
    .bank_wnext  (bank_wnext[5]),
    .bank_flush  (bank_flush[5]),
    .bank_lwrite (bank_lwrite[5]),
    .bank_ltap   (bank_ltap[5]),
    .ring_start  (tap_start[5]),
    .ring_write  (tap_write),
    .ring_bin    (tap_bin),
    .ring_tap    (tap_index),
    .ring_wdata  (tap_data),
    .ring_done   (tap_done[5]),
    .ring_rdata  (tap_rdata[5])
  );

  tap_bank u_bank6 (
    .core_clk    (core_clk),
    .core_rst_n  (unit_rst_n),
    .scan_en     (scan_en),
    .bank_ready  (bank_ready[6]),
    .bank_swap   (bank_swap[6]),
    .bank_bin    (bank_bin[6]),
    .bank_grant  (bank_grant[6]),
    .bank_rvalid (bank_rvalid[6]),
    .bank_rdata  (bank_rdata[6]),
    .bank_wdata  (bank_wdata[6]),
    .bank_wnext  (bank_wnext[6]),
    .bank_flush  (bank_flush[6]),
    .bank_lwrite (bank_lwrite[6]),
    .bank_ltap   (bank_ltap[6]),
    .ring_start  (tap_start[6]),
    .ring_write  (tap_write),
    .ring_bin    (tap_bin),
    .ring_tap    (tap_index),
    .ring_wdata  (tap_data),
    .ring_done   (tap_done[6]),
    .ring_rdata  (tap_rdata[6])
  );

  tap_bank u_bank7 (
    .core_clk    (core_clk),
    .core_rst_n  (unit_rst_n),
    .scan_en     (scan_en),
    .bank_ready  (bank_ready[7]),
    .bank_swap   (bank_swap[7]),
    .bank_bin    (bank_bin[7]),
    .bank_grant  (bank_grant[7]),
    .bank_rvalid (bank_rvalid[7]),
    .bank_rdata  (bank_rdata[7]),
    .bank_wdata  (bank_wdata[7]),
    .bank_wnext  (bank_wnext[7]),
    .bank_flush  (bank_flush[7]),
    .bank_lwrite (bank_lwrite[7]),
    .bank_ltap   (bank_ltap[7]),
    .ring_start  (tap_start[7]),
    .ring_write  (tap_write),
    .ring_bin    (tap_bin),
    .ring_tap    (tap_index),
    .ring_wdata  (tap_data),
    .ring_done   (tap_done[7]),
    .ring_rdata  (tap_rdata[7])
  );

  // Lanes
  canceller_lane u_lane0 (
    .dsp_votes     (dsp0_votes),
    .dsp_code      (dsp0_code),
    .lane_clk      (lane_clk0),
    .lane_rst_n    (lane_rst_n0),
    .fe_code       (fe0_code),
    .pi_fclk       (pi_fclk0),
    .core_clk      (core_clk),
    .core_rst_n    (lane_core_rst_n),
    .ripple_window (window_west),
    .history_word  (history_word_west),
    .history_phase (history_phase_west),
    .history_load  (history_load[0]),
    .bank_ready    (bank_ready[0]),
    .bank_swap     (bank_swap[0]),
    .bank_bin      (bank_bin[0]),
    .bank_grant    (bank_grant[0]),
    .bank_rvalid   (bank_rvalid[0]),
    .bank_rdata    (bank_rdata[0]),
    .bank_wdata    (bank_wdata[0]),
    .bank_wnext    (bank_wnext[0]),
    .bank_flush    (bank_flush[0]),
    .bank_lwrite   (bank_lwrite[0]),
    .bank_ltap     (bank_ltap[0]),
    .cfg_adapt     (cfg_adapt[0]),
    .cfg_mu        (cfg_mu[0]),
    .cfg_deadzone  (cfg_deadzone[0]),
    .cfg_hyst      (cfg_hyst[0]),
    .stat_bin      (stat_bin[0]),
    .stat_swaps    (stat_swaps[0]),
    .stat_repeats  (stat_repeats[0]),
    .stat_drops    (stat_drops[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4:0]),
    .scan_out      (scan_out[4:0])
  );

  canceller_lane u_lane1 (
    .dsp_votes     (dsp1_votes),
    .dsp_code      (dsp1_code),
    .lane_clk      (lane_clk1),
    .lane_rst_n    (lane_rst_n1),
    .fe_code       (fe1_code),
    .pi_fclk       (pi_fclk1),
    .core_clk      (core_clk),
    .core_rst_n    (lane_core_rst_n),
    .ripple_window (window_west),
    .history_word  (history_word_west),
    .history_phase (history_phase_west),
    .history_load  (history_load[1]),
    .bank_ready    (bank_ready[1]),
    .bank_swap     (bank_swap[1]),
    .bank_bin      (bank_bin[1]),
    .bank_grant    (bank_grant[1]),
    .bank_rvalid   (bank_rvalid[1]),
    .bank_rdata    (bank_rdata[1]),
    .bank_wdata    (bank_wdata[1]),
    .bank_wnext    (bank_wnext[1]),
    .bank_flush    (bank_flush[1]),
    .bank_lwrite   (bank_lwrite[1]),
    .bank_ltap     (bank_ltap[1]),
    .cfg_adapt     (cfg_adapt[1]),
    .cfg_mu        (cfg_mu[1]),
    .cfg_deadzone  (cfg_deadzone[1]),
    .cfg_hyst      (cfg_hyst[1]),
    .stat_bin      (stat_bin[1]),
    .stat_swaps    (stat_swaps[1]),
    .stat_repeats  (stat_repeats[1]),
    .stat_drops    (stat_drops[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:5]),
    .scan_out      (scan_out[9:5])
  );

  canceller_lane u_lane2 (
    .dsp_votes     (dsp2_votes),
    .dsp_code      (dsp2_code),
    .lane_clk      (lane_clk2),
    .lane_rst_n    (lane_rst_n2),
    .fe_code       (fe2_code),
    .pi_fclk       (pi_fclk2),
    .core_clk      (core_clk),
    .core_rst_n    (lane_core_rst_n),
    .ripple_window (window_west),
    .history_word  (history_word_west),
    .history_phase (history_phase_west),
    .history_load  (history_load[2]),
    .bank_ready    (bank_ready[2]),
    .bank_swap     (bank_swap[2]),
    .bank_bin      (bank_bin[2]),
    .bank_grant    (bank_grant[2]),
    .bank_rvalid   (bank_rvalid[2]),
    .bank_rdata    (bank_rdata[2]),
    .bank_wdata    (bank_wdata[2]),
    .bank_wnext    (bank_wnext[2]),
    .bank_flush    (bank_flush[2]),
    .bank_lwrite   (bank_lwrite[2]),
    .bank_ltap     (bank_ltap[2]),
    .cfg_adapt     (cfg_adapt[2]),
    .cfg_mu        (cfg_mu[2]),
    .cfg_deadzone  (cfg_deadzone[2]),
    .cfg_hyst      (cfg_hyst[2]),
    .stat_bin      (stat_bin[2]),
    .stat_swaps    (stat_swaps[2]),
    .stat_repeats  (stat_repeats[2]),
    .stat_drops    (stat_drops[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[14:10]),
    .scan_out      (scan_out[14:10])
  );

  canceller_lane u_lane3 (
    .dsp_votes     (dsp3_votes),
    .dsp_code      (dsp3_code),
    .lane_clk      (lane_clk3),
    .lane_rst_n    (lane_rst_n3),
    .fe_code       (fe3_code),
    .pi_fclk       (pi_fclk3),
    .core_clk      (core_clk),
    .core_rst_n    (lane_core_rst_n),
    .ripple_window (window_west),
    .history_word  (history_word_west),
    .history_phase (history_phase_west),
    .history_load  (history_load[3]),
    .bank_ready    (bank_ready[3]),
    .bank_swap     (bank_swap[3]),
    .bank_bin      (bank_bin[3]),
    .bank_grant    (bank_grant[3]),
    .bank_rvalid   (bank_rvalid[3]),
    .bank_rdata    (bank_rdata[3]),
    .bank_wdata    (bank_wdata[3]),
    .bank_wnext    (bank_wnext[3]),
    .bank_flush    (bank_flush[3]),
    .bank_lwrite   (bank_lwrite[3]),
    .bank_ltap     (bank_ltap[3]),
    .cfg_adapt     (cfg_adapt[3]),
    .cfg_mu        (cfg_mu[3]),
    .cfg_deadzone  (cfg_deadzone[3]),
    .cfg_hyst      (cfg_hyst[3]),
    .stat_bin      (stat_bin[3]),
    .stat_swaps    (stat_swaps[3]),
    .stat_repeats  (stat_repeats[3]),
    .stat_drops    (stat_drops[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:15]),
    .scan_out      (scan_out[19:15])
  );

  canceller_lane u_lane4 (
    .dsp_votes     (dsp4_votes),
    .dsp_code      (dsp4_code),
    .lane_clk      (lane_clk4),
    .lane_rst_n    (lane_rst_n4),
    .fe_code       (fe4_code),
    .pi_fclk       (pi_fclk4),
    .core_clk      (core_clk),
    .core_rst_n    (lane_core_rst_n),
    .ripple_window (window_east),
    .history_word  (history_word_east),
    .history_phase (history_phase_east),
    .history_load  (history_load[4]),
    .bank_ready    (bank_ready[4]),
    .bank_swap     (bank_swap[4]),
    .bank_bin      (bank_bin[4]),
    .bank_grant    (bank_grant[4]),
    .bank_rvalid   (bank_rvalid[4]),
    .bank_rdata    (bank_rdata[4]),
    .bank_wdata    (bank_wdata[4]),
    .bank_wnext    (bank_wnext[4]),
    .bank_flush    (bank_flush[4]),
    .bank_lwrite   (bank_lwrite[4]),
    .bank_ltap     (bank_ltap[4]),
    .cfg_adapt     (cfg_adapt[4]),
    .cfg_mu        (cfg_mu[4]),
    .cfg_deadzone  (cfg_deadzone[4]),
    .cfg_hyst      (cfg_hyst[4]),
    .stat_bin      (stat_bin[4]),
    .stat_swaps    (stat_swaps[4]),
    .stat_repeats  (stat_repeats[4]),
    .stat_drops    (stat_drops[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[24:20]),
    .scan_out      (scan_out[24:20])
  );

  canceller_lane u_lane5 (
    .dsp_votes     (dsp5_votes),
    .dsp_code      (dsp5_code),
    .lane_clk      (lane_clk5),
    .lane_rst_n    (lane_rst_n5),
    .fe_code       (fe5_code),
    .pi_fclk       (pi_fclk5),
    .core_clk      (core_clk),
    .core_rst_n    (lane_core_rst_n),
    .ripple_window (window_east),
    .history_word  (history_word_east),
    .history_phase (history_phase_east),
    .history_load  (history_load[5]),
    .bank_ready    (bank_ready[5]),
    .bank_swap     (bank_swap[5]),
    .bank_bin      (bank_bin[5]),
    .bank_grant    (bank_grant[5]),
    .bank_rvalid   (bank_rvalid[5]),
    .bank_rdata    (bank_rdata[5]),
    .bank_wdata    (bank_wdata[5]),
    .bank_wnext    (bank_wnext[5]),
    .bank_flush    (bank_flush[5]),
    .bank_lwrite   (bank_lwrite[5]),
    .bank_ltap     (bank_ltap[5]),
    .cfg_adapt     (cfg_adapt[5]),
    .cfg_mu        (cfg_mu[5]),
    .cfg_deadzone  (cfg_deadzone[5]),
    .cfg_hyst      (cfg_hyst[5]),
    .stat_bin      (stat_bin[5]),
    .stat_swaps    (stat_swaps[5]),
    .stat_repeats  (stat_repeats[5]),
    .stat_drops    (stat_drops[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[29:25]),
    .scan_out      (scan_out[29:25])
  );

  canceller_lane u_lane6 (
    .dsp_votes     (dsp6_votes),
    .dsp_code      (dsp6_code),
    .lane_clk      (lane_clk6),
    .lane_rst_n    (lane_rst_n6),
    .fe_code       (fe6_code),
    .pi_fclk       (pi_fclk6),
    .core_clk      (core_clk),
    .core_rst_n    (lane_core_rst_n),
    .ripple_window (window_east),
    .history_word  (history_word_east),
    .history_phase (history_phase_east),
    .history_load  (history_load[6]),
    .bank_ready    (bank_ready[6]),
    .bank_swap     (bank_swap[6]),
    .bank_bin      (bank_bin[6]),
    .bank_grant    (bank_grant[6]),
    .bank_rvalid   (bank_rvalid[6]),
    .bank_rdata    (bank_rdata[6]),
    .bank_wdata    (bank_wdata[6]),
    .bank_wnext    (bank_wnext[6]),
    .bank_flush    (bank_flush[6]),
    .bank_lwrite   (bank_lwrite[6]),
    .bank_ltap     (bank_ltap[6]),
    .cfg_adapt     (cfg_adapt[6]),
    .cfg_mu        (cfg_mu[6]),
    .cfg_deadzone  (cfg_deadzone[6]),
    .cfg_hyst      (cfg_hyst[6]),
    .stat_bin      (stat_bin[6]),
    .stat_swaps    (stat_swaps[6]),
    .stat_repeats  (stat_repeats[6]),
    .stat_drops    (stat_drops[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[34:30]),
    .scan_out      (scan_out[34:30])
  );

  canceller_lane u_lane7 (
    .dsp_votes     (dsp7_votes),
    .dsp_code      (dsp7_code),
    .lane_clk      (lane_clk7),
    .lane_rst_n    (lane_rst_n7),
    .fe_code       (fe7_code),
    .pi_fclk       (pi_fclk7),
    .core_clk      (core_clk),
    .core_rst_n    (lane_core_rst_n),
    .ripple_window (window_east),
    .history_word  (history_word_east),
    .history_phase (history_phase_east),
    .history_load  (history_load[7]),
    .bank_ready    (bank_ready[7]),
    .bank_swap     (bank_swap[7]),
    .bank_bin      (bank_bin[7]),
    .bank_grant    (bank_grant[7]),
    .bank_rvalid   (bank_rvalid[7]),
    .bank_rdata    (bank_rdata[7]),
    .bank_wdata    (bank_wdata[7]),
    .bank_wnext    (bank_wnext[7]),
    .bank_flush    (bank_flush[7]),
    .bank_lwrite   (bank_lwrite[7]),
    .bank_ltap     (bank_ltap[7]),
    .cfg_adapt     (cfg_adapt[7]),
    .cfg_mu        (cfg_mu[7]),
    .cfg_deadzone  (cfg_deadzone[7]),
    .cfg_hyst      (cfg_hyst[7]),
    .stat_bin      (stat_bin[7]),
    .stat_swaps    (stat_swaps[7]),
    .stat_repeats  (stat_repeats[7]),
    .stat_drops    (stat_drops[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:35]),
    .scan_out      (scan_out[39:35])
  );

  // Top chains are stitched by the flow
  assign scan_out[45:40] = 6'd0;

endmodule
