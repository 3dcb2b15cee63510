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

  logic        is_global;
  logic        is_lane;
  logic        is_hist;
  logic        is_tap;
  logic        tap_unused;
  logic [2:0]  lane;
  logic [3:0]  offset;
  logic [2:0]  bank;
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
  assign is_global = (address[15:2] == 14'd0);
  assign is_lane = (address[15:7] == 9'd2) && (offset <= 4'd5);
  assign is_hist = (address[15:12] == 4'h4);
  assign is_tap = (address[15:13] == 3'b100);
  assign tap_unused = ({1'b0, offset} >= 5'(TAPS));
  assign lane = address[6:4];
  assign offset = address[3:0];
  assign bank = address[12:10];

  // Decode the register writes a cycle ahead
  // The address and write flag hold from the capture in IDLE until the
  // next IDLE, so a strobe decoded in SELECT and registered is high in
  // exactly the DECODE cycle that the old combinational strobe was. The
  // registered strobe spares the ring writes the address decode on their
  // way to the configuration registers beside each lane.
  assign select_write = (state == SELECT) && write;
  assign select_align = select_write && (address == 16'h0001);

  for (genvar index = 0; index < 8; index++) begin : gen_write
    assign select_control[index] = select_write && is_lane && (lane == index[2:0]) && (offset == 4'd0);
    assign select_deadzone[index] = select_write && is_lane && (lane == index[2:0]) && (offset == 4'd1);
    assign select_delay[index] = select_write && is_lane && (lane == index[2:0]) && (offset == 4'd2);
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

  // Select each lane's field a cycle ahead
  // The status buses come from all eight lanes across the die, so the
  // field is picked beside each lane first and the lane in the next cycle.
  always_ff @(posedge core_clk) begin
    for (int index = 0; index < 8; index++) begin
      case (offset)
        4'd0: lane_field[index] <= {10'd0, cfg_hyst[index], cfg_mu[index], cfg_adapt[index]};
        4'd1: lane_field[index] <= {9'd0, cfg_deadzone[index]};
        4'd2: lane_field[index] <= {4'd0, delay[index]};
        4'd3: lane_field[index] <= {10'd0, stat_bin[index]};
        4'd4: lane_field[index] <= stat_swaps[index];
        default: lane_field[index] <= {stat_drops[index], stat_repeats[index]};
      endcase
    end
  end

  // Read multiplexer
  assign lane_value = lane_field[lane];

  always_comb begin
    read_value = 16'd0;
    if (is_global) begin
      case (offset)
        4'd0: read_value = 16'h4A43;
        4'd1: read_value = {10'd0, align};
        4'd2: read_value = {8'd0, bank_ready};
        default: read_value = {ripple_drops, ripple_repeats};
      endcase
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
  assign tap_value = tap_rdata[bank];

  always_ff @(posedge core_clk) begin
    if (!cross_rst_n) begin
      hist_start <= 1'b0;
      tap_start <= 8'd0;
    end else begin
      hist_start <= (state == DECODE) && is_hist && !write;
      tap_start <= ((state == DECODE) && is_tap && !tap_unused) ? (8'd1 << bank) : 8'd0;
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
          state <= DECODE;
        end

        DECODE: begin
          if (is_hist && !write) begin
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
          if (tap_done[bank]) begin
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
      answer_data <= write ? 16'd0 : read_value;
    end else if ((state == WAIT_HIST) && hist_done) begin
      answer_data <= {{8{hist_sample[7]}}, hist_sample};
    end else if ((state == WAIT_TAP) && tap_done[bank]) begin
      answer_data <= write ? 16'd0 : tap_value;
    end
  end

endmodule
