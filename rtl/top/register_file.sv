// Register file, core side of the ring node

module register_file #(
  parameter int TAPS = 16
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  input  logic              ring_cross_rst_n,
  input  logic              request_toggle,
  input  logic              request_write,
  input  logic [15:0]       request_address,
  input  logic [15:0]       request_data,
  output logic              answer_toggle,
  output logic              answer_unmapped,
  output logic [15:0]       answer_data,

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

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    FETCH,
    DECODE,
    WAIT_HIST,
    WAIT_TAP
  } state_t;

  logic        ring_seen_n;
  logic        cross_rst_n;
  logic        request_seen;
  logic        request_last;
  logic        request_edge;
  logic        capture_clk;

  state_t      state;
  logic        write;
  logic [15:0] address;
  logic [15:0] data;

  logic [3:0]  offset;
  logic        global_hit;
  logic        lane_hit;
  logic        hist_hit;
  logic        tap_hit;
  logic        tap_beyond;
  logic        is_write;
  logic        is_global;
  logic        is_lane;
  logic        is_hist;
  logic        is_tap;
  logic        tap_unused;
  logic [5:0]  field_select;
  logic [7:0]  lane_select;
  logic [7:0]  bank_select;
  logic [15:0] read_value;
  logic [7:0][15:0] lane_field;
  logic [15:0] lane_value;
  logic        write_align;
  logic [7:0]  write_control;
  logic [7:0]  write_deadzone;
  logic [7:0]  write_delay;
  logic        select_write;
  logic        select_align;
  logic [7:0]  select_control;
  logic [7:0]  select_deadzone;
  logic [7:0]  select_delay;
  logic [15:0] tap_value;
  logic [15:0] bank_value;
  logic        bank_done;
  logic        hist_busy;
  logic [7:0]  tap_busy;
  logic        unit_busy;
  logic        unit_wait;

  // Synchronize the ring side's crossing reset
  sync_2ff u_reset_sync (
    .clk (core_clk),
    .d   (ring_cross_rst_n),
    .q   (ring_seen_n)
  );

  always_ff @(posedge core_clk) begin
    cross_rst_n <= core_rst_n & ring_seen_n;
  end

  // Handshake, core side
  sync_2ff u_request_sync (
    .clk (core_clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!cross_rst_n) begin
      request_last <= 1'b0;
    end else begin
      request_last <= request_seen;
    end
  end

  assign request_edge = (request_seen != request_last) && (state == IDLE);

  // Capture the held request
  clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (request_edge),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write <= request_write;
    address <= request_address;
    data <= request_data;
  end

  // Decode the address
  assign offset = address[3:0];
  assign global_hit = (address[15:2] == 14'd0);
  assign lane_hit = (address[15:7] == 9'd2) && (offset <= 4'd5);
  assign hist_hit = (address[15:12] == 4'h4);
  assign tap_hit = (address[15:13] == 3'b100);
  assign tap_beyond = ({1'b0, offset} >= 5'(TAPS));

  // Register the decode in SELECT
  // The request flops run on the gated capture clock, which arrives late,
  // and the decode steers registers beside every lane. From FETCH on, the
  // sequencer and the lane fields therefore take the request from these
  // flops on the free-running clock, which hold it until the next capture.
  // The address and data buses to the controllers still come from the
  // request flops, which have held them for three edges when the start
  // strobe arrives.
  always_ff @(posedge core_clk) begin
    is_write <= write;
    is_global <= global_hit;
    is_lane <= lane_hit;
    is_hist <= hist_hit;
    is_tap <= tap_hit;
    tap_unused <= tap_beyond;
    field_select <= (offset < 4'd5) ? (6'd1 << offset) : 6'b100000;
    lane_select <= 8'd1 << address[6:4];
    bank_select <= 8'd1 << address[12:10];
  end

  // Decode the register writes in FETCH
  // The registered strobe is high in the DECODE cycle, as the answer is.
  assign select_write = (state == FETCH) && is_write;
  assign select_align = select_write && is_global && field_select[1];

  for (genvar index = 0; index < 8; index++) begin : gen_write
    assign select_control[index] = select_write && is_lane && lane_select[index] && field_select[0];
    assign select_deadzone[index] = select_write && is_lane && lane_select[index] && field_select[1];
    assign select_delay[index] = select_write && is_lane && lane_select[index] && field_select[2];
  end

  always_ff @(posedge core_clk) begin
    if (!cross_rst_n) begin
      write_align <= 1'b0;
      write_control <= 8'd0;
      write_deadzone <= 8'd0;
      write_delay <= 8'd0;
    end else begin
      write_align <= select_align;
      write_control <= select_control;
      write_deadzone <= select_deadzone;
      write_delay <= select_delay;
    end
  end

  // Writable registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      align <= 6'd0;
    end else if (write_align) begin
      align <= data[5:0];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < 8; index++) begin
      if (!core_rst_n) begin
        cfg_adapt[index] <= 1'b1;
        cfg_mu[index] <= 3'd4;
        cfg_hyst[index] <= 2'd1;
        cfg_deadzone[index] <= 7'd2;
        delay[index] <= 12'd64;
      end else begin
        if (write_control[index]) begin
          cfg_adapt[index] <= data[0];
          cfg_mu[index] <= data[3:1];
          cfg_hyst[index] <= data[5:4];
        end
        if (write_deadzone[index]) begin
          cfg_deadzone[index] <= data[6:0];
        end
        if (write_delay[index]) begin
          delay[index] <= data[11:0];
        end
      end
    end
  end

  // Select each lane's field in FETCH
  // The status buses come from all eight lanes across the die, so the
  // field is picked beside each lane first and the lane in DECODE. Each
  // lane decodes its own copy of the field select, which synthesis must
  // not merge: one copy for all eight lanes reached its 128 gates through
  // five buffers and missed setup by 145 ps at SS (top-signoff-4).
  for (genvar index = 0; index < 8; index++) begin : gen_field
    logic [5:0] copy;

    (* keep *)
    always_ff @(posedge core_clk) begin
      copy <= (offset < 4'd5) ? (6'd1 << offset) : 6'b100000;
    end

    always_ff @(posedge core_clk) begin
      lane_field[index] <= ({16{copy[0]}} & {10'd0, cfg_hyst[index], cfg_mu[index], cfg_adapt[index]})
                         | ({16{copy[1]}} & {9'd0, cfg_deadzone[index]})
                         | ({16{copy[2]}} & {4'd0, delay[index]})
                         | ({16{copy[3]}} & {10'd0, stat_bin[index]})
                         | ({16{copy[4]}} & stat_swaps[index])
                         | ({16{copy[5]}} & {stat_drops[index], stat_repeats[index]});
    end
  end

  // Read multiplexer
  always_comb begin
    lane_value = 16'd0;
    tap_value = 16'd0;
    for (int index = 0; index < 8; index++) begin
      lane_value = lane_value | ({16{lane_select[index]}} & lane_field[index]);
      tap_value = tap_value | ({16{bank_select[index]}} & tap_rdata[index]);
    end
  end

  // Register the bank answer
  // The select match and the read multiplexer set the answer's enable
  // and data across the strip in one core cycle, and missed setup by
  // 14.8 ps at SS on the routed base before the ECO (make-signoff-3).
  // WAIT_TAP takes the done pulse and the value one cycle later. A new
  // access to the same bank leaves DECODE no earlier than two cycles
  // after its done pulse, and another bank's pulse is masked by the
  // select that DECODE already holds.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_done <= 1'b0;
    end else begin
      bank_done <= |(tap_done & bank_select);
    end
  end

  always_ff @(posedge core_clk) begin
    bank_value <= tap_value;
  end

  always_comb begin
    read_value = 16'd0;
    if (is_global) begin
      if (field_select[0]) begin
        read_value = 16'h4A43;
      end else if (field_select[1]) begin
        read_value = {10'd0, align};
      end else if (field_select[2]) begin
        read_value = {8'd0, bank_ready};
      end else begin
        read_value = {ripple_drops, ripple_repeats};
      end
    end else if (is_lane) begin
      read_value = lane_value;
    end
  end

  // Start history and tap accesses
  assign hist_index = address[11:0];
  assign tap_write = write;
  assign tap_bin = address[9:4];
  assign tap_index = address[3:0];
  assign tap_data = data;

  always_ff @(posedge core_clk) begin
    if (!cross_rst_n) begin
      hist_start <= 1'b0;
      tap_start <= 8'd0;
    end else begin
      hist_start <= (state == DECODE) && is_hist && !is_write && !unit_wait;
      tap_start <= ((state == DECODE) && is_tap && !tap_unused && !unit_wait) ? bank_select : 8'd0;
    end
  end

  // Track the accesses that the history and the banks are serving
  // A ring reset abandons an access here, but the unit still serves it.
  // A new access to that unit waits in DECODE until its done pulse, so
  // that the unit never takes a start in mid-access and the old done
  // pulse is never taken as the new answer. These flags follow the
  // units, which only a core reset clears.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hist_busy <= 1'b0;
      tap_busy <= 8'd0;
    end else begin
      hist_busy <= hist_start || (hist_busy && !hist_done);
      tap_busy <= tap_start | (tap_busy & ~tap_done);
    end
  end

  assign unit_busy = (is_hist && hist_busy) || (is_tap && |(tap_busy & bank_select));

  // Register the busy match for DECODE
  // The match of the busy flags against the bank select and the start
  // decode behind it missed setup by 35.6 ps at SS in one core cycle on
  // the routed top (top-route-9), with the flags, the match and the eight
  // start flops spread along the strip. DECODE reads the match of the
  // cycle before. FETCH already holds the decoded request, so the first
  // DECODE cycle reads its own request's match. A flag rises the cycle
  // after its start pulse, and a new request reaches DECODE at least
  // three cycles after the previous one left it, so no rising flag is
  // missed; a falling flag holds DECODE one cycle longer. A core reset
  // clears it with the flags.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      unit_wait <= 1'b0;
    end else begin
      unit_wait <= unit_busy;
    end
  end

  // Access sequence
  // A ring reset abandons the access here. A history or tap access that
  // has started still runs to its end, and its done pulse is ignored.
  always_ff @(posedge core_clk) begin
    if (!cross_rst_n) begin
      state <= IDLE;
      answer_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_edge) begin
            state <= SELECT;
          end
        end

        SELECT: begin
          state <= FETCH;
        end

        FETCH: begin
          state <= DECODE;
        end

        DECODE: begin
          if (unit_wait) begin
            state <= DECODE;
          end else if (is_hist && !is_write) begin
            state <= WAIT_HIST;
          end else if (is_tap && !tap_unused) begin
            state <= WAIT_TAP;
          end else begin
            answer_toggle <= !answer_toggle;
            state <= IDLE;
          end
        end

        WAIT_HIST: begin
          if (hist_done) begin
            answer_toggle <= !answer_toggle;
            state <= IDLE;
          end
        end

        default: begin
          if (bank_done) begin
            answer_toggle <= !answer_toggle;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the answer for the ring side
  // Writes to read-only registers are ignored and answered as done.
  always_ff @(posedge core_clk) begin
    if (state == DECODE) begin
      answer_unmapped <= !(is_global || is_lane || is_hist || is_tap);
      answer_data <= is_write ? 16'd0 : read_value;
    end else if ((state == WAIT_HIST) && hist_done) begin
      answer_data <= {{8{hist_sample[7]}}, hist_sample};
    end else if ((state == WAIT_TAP) && bank_done) begin
      answer_data <= is_write ? 16'd0 : bank_value;
    end
  end

endmodule
