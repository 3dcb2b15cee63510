// Register ring node

module ring_node #(
  parameter int TAPS = 16
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              scan_en,

  input  logic [7:0]        ring_in_data,
  input  logic              ring_in_valid,
  output logic [7:0]        ring_out_data,
  output logic              ring_out_valid,

  output logic [5:0]        align,
  input  logic [7:0]        bank_ready,
  input  logic [7:0]        ripple_repeats,
  input  logic [7:0]        ripple_drops,

  output logic [7:0]        cfg_adapt,
  output logic [7:0][2:0]   cfg_mu,
  output logic [7:0][1:0]   cfg_hyst,
  output logic [7:0][6:0]   cfg_deadzone,
  output logic [7:0][11:0]  delay,
  input  logic [7:0][5:0]   stat_bin,
  input  logic [7:0][15:0]  stat_swaps,
  input  logic [7:0][7:0]   stat_repeats,
  input  logic [7:0][7:0]   stat_drops,

  output logic              hist_start,
  output logic [11:0]       hist_index,
  input  logic              hist_done,
  input  logic [7:0]        hist_sample,

  output logic [7:0]        tap_start,
  output logic              tap_write,
  output logic [5:0]        tap_bin,
  output logic [3:0]        tap_index,
  output logic [15:0]       tap_data,
  input  logic [7:0]        tap_done,
  input  logic [7:0][15:0]  tap_rdata
);

  logic        ring_cross_rst_n;
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [15:0] request_data;
  logic        answer_toggle;
  logic        answer_unmapped;
  logic [15:0] answer_data;

  ring_link u_link (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_rst_n      (core_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .cross_rst_n     (ring_cross_rst_n),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .answer_toggle   (answer_toggle),
    .answer_unmapped (answer_unmapped),
    .answer_data     (answer_data)
  );

  register_file #(
    .TAPS (TAPS)
  ) u_registers (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .ring_cross_rst_n (ring_cross_rst_n),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .answer_toggle    (answer_toggle),
    .answer_unmapped  (answer_unmapped),
    .answer_data      (answer_data),
    .align            (align),
    .bank_ready       (bank_ready),
    .ripple_repeats   (ripple_repeats),
    .ripple_drops     (ripple_drops),
    .cfg_adapt        (cfg_adapt),
    .cfg_mu           (cfg_mu),
    .cfg_hyst         (cfg_hyst),
    .cfg_deadzone     (cfg_deadzone),
    .delay            (delay),
    .stat_bin         (stat_bin),
    .stat_swaps       (stat_swaps),
    .stat_repeats     (stat_repeats),
    .stat_drops       (stat_drops),
    .hist_start       (hist_start),
    .hist_index       (hist_index),
    .hist_done        (hist_done),
    .hist_sample      (hist_sample),
    .tap_start        (tap_start),
    .tap_write        (tap_write),
    .tap_bin          (tap_bin),
    .tap_index        (tap_index),
    .tap_data         (tap_data),
    .tap_done         (tap_done),
    .tap_rdata        (tap_rdata)
  );

endmodule
