// Register file busy hold against unit stand-ins

(* blackbox *)
module clock_source (
  output logic clk
);
endmodule

// Behavioural stand-in for the ICG cell
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  logic enable_latch;

  always_latch begin
    if (!clk) enable_latch = enable | test_enable;
  end

  assign gated_clk = clk & enable_latch;
endmodule

module register_busy #(
  parameter int DECODE_IDLE_LIMIT = 2
) (
  input  logic        free_core_rst_n,
  input  logic        free_ring_cross_rst_n,
  input  logic        free_request_toggle,
  input  logic        free_request_write,
  input  logic [15:0] free_request_address,
  input  logic [15:0] free_request_data,
  input  logic        free_hist_fire,
  input  logic [7:0]  free_tap_fire,
  input  logic [7:0][15:0] free_tap_rdata
);

  localparam logic [2:0] DECODE = 3'd3;
  localparam logic [2:0] WAIT_HIST = 3'd4;
  localparam logic [2:0] WAIT_TAP = 3'd5;

  logic        core_clk;
  logic [6:0]  cycle = 7'd0;
  logic        checking;

  logic        core_rst_q;
  logic        core_rst_n;
  logic        ring_cross_rst_n;
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [15:0] request_data;
  logic        hist_fire;
  logic [7:0]  tap_fire;

  logic        answer_toggle;
  logic        answer_unmapped;
  logic [15:0] answer_data;
  logic        hist_start;
  logic [11:0] hist_index;
  logic        hist_done;
  logic [7:0]  tap_start;
  logic        tap_write;
  logic [5:0]  tap_bin;
  logic [3:0]  tap_index;
  logic [15:0] tap_data;
  logic [7:0]  tap_done;

  logic [5:0]        align;
  logic [7:0]        cfg_adapt;
  logic [7:0][2:0]   cfg_mu;
  logic [7:0][1:0]   cfg_hyst;
  logic [7:0][6:0]   cfg_deadzone;
  logic [7:0][11:0]  delay;

  clock_source u_clock (.clk (core_clk));

  // Power-on reset, then free resets
  // Every free input changes only at a core edge; the ring-side
  // inputs still take any value in any cycle.
  always_ff @(posedge core_clk) begin
    if (cycle != 7'h7F) cycle <= cycle + 7'd1;
    core_rst_q <= free_core_rst_n;
    ring_cross_rst_n <= free_ring_cross_rst_n;
    request_toggle <= free_request_toggle;
    request_write <= free_request_write;
    request_address <= free_request_address;
    request_data <= free_request_data;
    hist_fire <= free_hist_fire;
    tap_fire <= free_tap_fire;
  end

  assign core_rst_n = core_rst_q && (cycle >= 7'd3);
  assign checking = (cycle >= 7'd3);

  register_file #(
    .TAPS (16)
  ) dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .ring_cross_rst_n (ring_cross_rst_n),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .answer_toggle    (answer_toggle),
    .answer_unmapped  (answer_unmapped),
    .answer_data      (answer_data),
    .align            (align),
    .bank_ready       (8'hFF),
    .ripple_repeats   (8'd0),
    .ripple_drops     (8'd0),
    .cfg_adapt        (cfg_adapt),
    .cfg_mu           (cfg_mu),
    .cfg_hyst         (cfg_hyst),
    .cfg_deadzone     (cfg_deadzone),
    .delay            (delay),
    .stat_bin         ('0),
    .stat_swaps       ('0),
    .stat_repeats     ('0),
    .stat_drops       ('0),
    .hist_start       (hist_start),
    .hist_index       (hist_index),
    .hist_done        (hist_done),
    .hist_sample      (8'd0),
    .tap_start        (tap_start),
    .tap_write        (tap_write),
    .tap_bin          (tap_bin),
    .tap_index        (tap_index),
    .tap_data         (tap_data),
    .tap_done         (tap_done),
    .tap_rdata        (free_tap_rdata)
  );

  // Request tag and the address as captured
  logic [7:0]  request_id;
  logic [15:0] taken_address;
  logic        taken_write;
  logic [15:0] taken_data;
  logic        started;

  always_ff @(posedge core_clk) begin
    if (dut.request_edge) begin
      request_id <= request_id + 8'd1;
      taken_address <= request_address;
      taken_write <= request_write;
      taken_data <= request_data;
      started <= 1'b0;
    end else if (hist_start || (tap_start != 8'd0)) begin
      started <= 1'b1;
    end
  end

  // Unit stand-ins
  // A unit takes a start only when idle, answers it with one done pulse
  // any number of cycles later (at least one), and is cleared by the core
  // reset. It is counted busy up to and including its done cycle.
  logic       hist_busy_m;
  logic [7:0] hist_owner;
  logic [7:0] tap_busy_m;
  logic [7:0][7:0] tap_owner;

  assign hist_done = hist_busy_m && hist_fire;
  assign tap_done = tap_busy_m & tap_fire;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hist_busy_m <= 1'b0;
    end else if (hist_start && !hist_busy_m) begin
      hist_busy_m <= 1'b1;
      hist_owner <= request_id;
    end else if (hist_done) begin
      hist_busy_m <= 1'b0;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        tap_busy_m[bank] <= 1'b0;
      end else if (tap_start[bank] && !tap_busy_m[bank]) begin
        tap_busy_m[bank] <= 1'b1;
        tap_owner[bank] <= request_id;
      end else if (tap_done[bank]) begin
        tap_busy_m[bank] <= 1'b0;
      end
    end
  end

  // Selected unit of the request in hand
  logic [2:0] bank;
  logic       taken_hist;
  logic       taken_tap;
  logic       selected_busy;
  logic [3:0] decode_idle;

  assign bank = taken_address[12:10];
  assign taken_hist = (taken_address[15:12] == 4'h4);
  assign taken_tap = (taken_address[15:13] == 3'b100);
  assign selected_busy = (taken_hist && hist_busy_m) || (taken_tap && tap_busy_m[bank]);

  // Done pulse of the request in hand, one cycle late as the register file takes it
  logic        tap_answered;
  logic [15:0] tap_expected;
  logic        tap_loaded;
  logic [15:0] tap_loaded_value;

  always_ff @(posedge core_clk) begin
    tap_answered <= taken_tap && tap_done[bank] && (tap_owner[bank] == request_id);
  end

  // Track the owner bank's read value into the answer
  always_ff @(posedge core_clk) begin
    if (taken_tap && tap_done[bank] && (tap_owner[bank] == request_id)) begin
      tap_expected <= taken_write ? 16'd0 : free_tap_rdata[bank];
    end
    tap_loaded <= (dut.state == WAIT_TAP) && dut.cross_rst_n && dut.bank_done;
    tap_loaded_value <= tap_expected;
  end

  always_ff @(posedge core_clk) begin
    if ((dut.state == DECODE) && dut.cross_rst_n && !selected_busy) begin
      if (decode_idle != 4'hF) decode_idle <= decode_idle + 4'd1;
    end else begin
      decode_idle <= 4'd0;
    end
  end

  always_comb begin
    if (checking) begin
      // no start to a unit that serves an access
      a_hist_idle: assert (!(hist_start && hist_busy_m));
      a_tap_idle: assert ((tap_start & tap_busy_m) == 8'd0);

      // starts go where the captured request says, once
      a_one_start: assert (({hist_start, tap_start} & ({hist_start, tap_start} - 9'd1)) == 9'd0);
      a_no_repeat: assert (!((hist_start || (tap_start != 8'd0)) && started));
      a_tap_bank: assert ((tap_start == 8'd0) || (taken_tap && (tap_start == (8'd1 << bank))));
      a_tap_fields: assert ((tap_start == 8'd0) || ((tap_bin == taken_address[9:4]) && (tap_index == taken_address[3:0])
                                                  && (tap_write == taken_write) && (tap_data == taken_data)));
      a_hist_request: assert (!hist_start || (taken_hist && !taken_write && (hist_index == taken_address[11:0])));

      // no start dropped, no stale done taken
      a_hist_owned: assert (!((dut.state == WAIT_HIST) && dut.cross_rst_n)
                            || hist_start || (hist_busy_m && (hist_owner == request_id)));
      a_tap_owned: assert (!((dut.state == WAIT_TAP) && dut.cross_rst_n)
                           || tap_start[bank] || (tap_busy_m[bank] && (tap_owner[bank] == request_id))
                           || tap_answered);
      a_tap_answer: assert (!((dut.state == WAIT_TAP) && dut.cross_rst_n && dut.bank_done) || tap_answered);
      a_tap_data: assert (!tap_loaded || (answer_data == tap_loaded_value));

      // DECODE holds only on a busy unit, and briefly after it
      a_decode_free: assert (!((dut.state == DECODE) && dut.cross_rst_n && !selected_busy)
                             || (decode_idle < DECODE_IDLE_LIMIT));

      // the busy flags follow the units
      a_flags: assert ((dut.hist_busy == hist_busy_m) && (dut.tap_busy == tap_busy_m));
    end
  end

`ifdef COVER
  // Reach the cases of the review
  logic held_tap;
  logic held_hist;
  logic done_in_fetch;
  logic done_in_decode;
  logic reset_in_hold;
  logic done_after_decode;
  logic [2:0] prev_state;

  always_ff @(posedge core_clk) begin
    if (dut.request_edge) begin
      held_tap <= 1'b0;
      held_hist <= 1'b0;
      done_in_fetch <= 1'b0;
      done_in_decode <= 1'b0;
      done_after_decode <= 1'b0;
    end else begin
      if ((dut.state == DECODE) && dut.unit_wait && taken_tap) held_tap <= 1'b1;
      if ((dut.state == DECODE) && dut.unit_wait && taken_hist) held_hist <= 1'b1;
      if ((dut.state == 3'd2) && taken_tap && tap_done[bank]) done_in_fetch <= 1'b1;
      if ((dut.state == DECODE) && (prev_state == 3'd2) && taken_tap && tap_done[bank]) done_in_decode <= 1'b1;
      if ((dut.state == DECODE) && (prev_state == DECODE) && taken_tap && tap_done[bank]) done_after_decode <= 1'b1;
    end
    prev_state <= dut.state;
    reset_in_hold <= (dut.state == DECODE) && dut.unit_wait && !core_rst_n;
  end

  always_comb begin
    if (checking) begin
      c_tap_after_hold: cover (held_tap && (tap_start != 8'd0));
      c_hist_after_hold: cover (held_hist && hist_start);
      c_done_in_fetch: cover (done_in_fetch && (tap_start != 8'd0));
      c_done_in_decode: cover (done_in_decode && (tap_start != 8'd0));
      c_extra_hold: cover ((dut.state == DECODE) && (decode_idle == 4'd1));
      c_answer_after_hold: cover (held_tap && (dut.state == WAIT_TAP) && dut.bank_done);
      c_reset_in_hold: cover (reset_in_hold);
      c_done_after_decode: cover (done_after_decode && (tap_start != 8'd0));
      c_other_bank_busy: cover (((tap_start & ~(tap_start - 8'd1)) != 8'd0) && ((tap_busy_m & ~tap_start) != 8'd0));
      c_hist_beside_tap: cover (hist_start && (tap_busy_m != 8'd0));
      c_write_after_hold: cover (held_tap && taken_write && (tap_start != 8'd0));
    end
  end
`endif

endmodule
