// Tap bank controller and SRAM of one lane

module tap_bank (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  output logic        bank_ready,
  input  logic        bank_swap,
  input  logic [5:0]  bank_bin,
  output logic        bank_grant,
  output logic        bank_rvalid,
  output logic [63:0] bank_rdata,
  input  logic [63:0] bank_wdata,
  output logic        bank_wnext,
  output logic        bank_flush,
  output logic        bank_lwrite,
  output logic [3:0]  bank_ltap,

  input  logic        ring_start,
  input  logic        ring_write,
  input  logic [5:0]  ring_bin,
  input  logic [3:0]  ring_tap,
  input  logic [15:0] ring_wdata,
  output logic        ring_done,
  output logic [15:0] ring_rdata
);

  typedef enum logic [4:0] {
    CLEAR,
    IDLE,
    SWAP_1,
    SWAP_2,
    SWAP_3,
    SWAP_4,
    SWAP_5,
    SWAP_6,
    SWAP_7,
    READ_1,
    READ_2,
    READ_3,
    MERGE_1,
    MERGE_2,
    MERGE_3,
    FLUSH_1,
    FLUSH_2,
    FLUSH_3,
    FLUSH_4,
    FLUSH_5,
    FLUSH_6
  } state_t;

  state_t      state;
  logic [5:0]  held_bin;
  logic [5:0]  old_bin;

  logic        pending;
  logic        access_write;
  logic [5:0]  access_bin;
  logic [3:0]  access_tap;
  logic [15:0] access_data;
  logic        access_clk;
  logic        access_held;
  logic        take_access;
  logic        take_swap;

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_data;
  logic        swap_read;
  logic        any_read;
  logic        swap_read_d;
  logic        any_read_d;

  logic        live_load;
  logic        rdata_low_clk;
  logic        rdata_high_clk;
  logic [15:0] rdata_low;
  logic [47:0] rdata_high;

  logic        take_lane_word;
  logic        take_merge;
  logic        wdata_enable;
  logic        wdata_clk;
  logic [63:0] write_data;
  logic [63:0] merged;
  logic [2:0]  flush_word;
  logic        answer_read;
  logic        answer_flush;

  // Capture a ring access
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
    end else if (ring_start) begin
      pending <= 1'b1;
    end else if (take_access) begin
      pending <= 1'b0;
    end
  end

  clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (ring_start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= ring_write;
    access_bin <= ring_bin;
    access_tap <= ring_tap;
    access_data <= ring_wdata;
  end

  // Arbitrate between a waiting ring access and a swap request
  // A ring access that arrives in the same cycle as a swap request still
  // goes first, so the start pulse blocks the grant too.
  assign access_held = (access_bin == held_bin);
  assign take_access = (state == IDLE) && bank_ready && pending;
  assign take_swap = (state == IDLE) && bank_ready && !pending && !ring_start && bank_swap;

  // Controller state and lane strobes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= CLEAR;
      held_bin <= 6'd0;
      old_bin <= 6'd0;
      bank_ready <= 1'b0;
      bank_grant <= 1'b0;
      bank_wnext <= 1'b0;
      bank_flush <= 1'b0;
      bank_lwrite <= 1'b0;
      bank_ltap <= 4'd0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= 8'hFF;
      swap_read <= 1'b0;
      any_read <= 1'b0;
      ring_done <= 1'b0;
    end else begin
      bank_ready <= (state != CLEAR);
      bank_grant <= 1'b0;
      bank_wnext <= 1'b0;
      bank_flush <= 1'b0;
      bank_lwrite <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      swap_read <= 1'b0;
      any_read <= 1'b0;
      ring_done <= 1'b0;
      case (state)
        CLEAR: begin
          sram_enable <= 1'b1;
          sram_write <= 1'b1;
          sram_address <= sram_address + 8'd1;
          if (sram_address == 8'hFE) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (take_access && !access_held && access_write) begin
            sram_enable <= 1'b1;
            sram_address <= {access_bin, access_tap[3:2]};
            any_read <= 1'b1;
            state <= MERGE_1;
          end else if (take_access && !access_held) begin
            sram_enable <= 1'b1;
            sram_address <= {access_bin, access_tap[3:2]};
            any_read <= 1'b1;
            state <= READ_1;
          end else if (take_access && access_write) begin
            bank_lwrite <= 1'b1;
            bank_ltap <= access_tap;
            ring_done <= 1'b1;
          end else if (take_access) begin
            bank_flush <= 1'b1;
            state <= FLUSH_1;
          end else if (take_swap) begin
            bank_grant <= 1'b1;
            old_bin <= held_bin;
            held_bin <= bank_bin;
            sram_enable <= 1'b1;
            sram_address <= {bank_bin, 2'd0};
            swap_read <= 1'b1;
            any_read <= 1'b1;
            state <= SWAP_1;
          end
        end

        // Read the new bin, then write the old one back
        // The four write-back words are taken on consecutive edges, so
        // bank_wnext runs two edges ahead of them, the lane's advance time.
        SWAP_1: begin
          sram_enable <= 1'b1;
          sram_address <= sram_address + 8'd1;
          swap_read <= 1'b1;
          any_read <= 1'b1;
          state <= SWAP_2;
        end

        SWAP_2: begin
          sram_enable <= 1'b1;
          sram_address <= sram_address + 8'd1;
          swap_read <= 1'b1;
          any_read <= 1'b1;
          bank_wnext <= 1'b1;
          state <= SWAP_3;
        end

        SWAP_3: begin
          sram_enable <= 1'b1;
          sram_address <= sram_address + 8'd1;
          swap_read <= 1'b1;
          any_read <= 1'b1;
          bank_wnext <= 1'b1;
          state <= SWAP_4;
        end

        SWAP_4: begin
          sram_enable <= 1'b1;
          sram_write <= 1'b1;
          sram_address <= {old_bin, 2'd0};
          bank_wnext <= 1'b1;
          state <= SWAP_5;
        end

        SWAP_5: begin
          sram_enable <= 1'b1;
          sram_write <= 1'b1;
          sram_address <= sram_address + 8'd1;
          bank_wnext <= 1'b1;
          state <= SWAP_6;
        end

        SWAP_6: begin
          sram_enable <= 1'b1;
          sram_write <= 1'b1;
          sram_address <= sram_address + 8'd1;
          state <= SWAP_7;
        end

        SWAP_7: begin
          sram_enable <= 1'b1;
          sram_write <= 1'b1;
          sram_address <= sram_address + 8'd1;
          state <= IDLE;
        end

        // Ring read of a bin that the lane does not hold
        READ_1: begin
          state <= READ_2;
        end

        READ_2: begin
          state <= READ_3;
        end

        READ_3: begin
          ring_done <= 1'b1;
          state <= IDLE;
        end

        // Ring write of a bin that the lane does not hold
        MERGE_1: begin
          state <= MERGE_2;
        end

        MERGE_2: begin
          state <= MERGE_3;
        end

        MERGE_3: begin
          sram_enable <= 1'b1;
          sram_write <= 1'b1;
          ring_done <= 1'b1;
          state <= IDLE;
        end

        // Ring read of the held bin: write the live taps back first
        FLUSH_1: begin
          bank_wnext <= 1'b1;
          state <= FLUSH_2;
        end

        FLUSH_2: begin
          bank_wnext <= 1'b1;
          state <= FLUSH_3;
        end

        FLUSH_3: begin
          bank_wnext <= 1'b1;
          sram_enable <= 1'b1;
          sram_write <= 1'b1;
          sram_address <= {held_bin, 2'd0};
          state <= FLUSH_4;
        end

        FLUSH_4: begin
          bank_wnext <= 1'b1;
          sram_enable <= 1'b1;
          sram_write <= 1'b1;
          sram_address <= sram_address + 8'd1;
          state <= FLUSH_5;
        end

        FLUSH_5: begin
          sram_enable <= 1'b1;
          sram_write <= 1'b1;
          sram_address <= sram_address + 8'd1;
          state <= FLUSH_6;
        end

        FLUSH_6: begin
          sram_enable <= 1'b1;
          sram_write <= 1'b1;
          sram_address <= sram_address + 8'd1;
          ring_done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  sram_256x64 u_sram (
    .clk        (core_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_data),
    .read_data  (sram_data)
  );

  // Register the SRAM output, or a live tap value, towards the lane
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      swap_read_d <= 1'b0;
      any_read_d <= 1'b0;
      bank_rvalid <= 1'b0;
    end else begin
      swap_read_d <= swap_read;
      any_read_d <= any_read;
      bank_rvalid <= swap_read_d;
    end
  end

  assign live_load = take_access && access_held && access_write;

  clock_gate u_rdata_low_gate (
    .clk         (core_clk),
    .enable      (any_read_d || live_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_low_clk)
  );

  clock_gate u_rdata_high_gate (
    .clk         (core_clk),
    .enable      (any_read_d),
    .test_enable (scan_en),
    .gated_clk   (rdata_high_clk)
  );

  always_ff @(posedge rdata_low_clk) begin
    rdata_low <= any_read_d ? sram_data[15:0] : access_data;
  end

  always_ff @(posedge rdata_high_clk) begin
    rdata_high <= sram_data[63:16];
  end

  assign bank_rdata = {rdata_high, rdata_low};

  // Select the SRAM write data
  // Reset loads zero, which the clear then writes to every word.
  assign take_lane_word = (state == SWAP_4) || (state == SWAP_5) || (state == SWAP_6) || (state == SWAP_7)
                       || (state == FLUSH_3) || (state == FLUSH_4) || (state == FLUSH_5) || (state == FLUSH_6);
  assign take_merge = (state == MERGE_3);
  assign wdata_enable = take_lane_word || take_merge || !core_rst_n;

  for (genvar tap = 0; tap < 4; tap++) begin : gen_merge
    assign merged[16*tap +: 16] = (access_tap[1:0] == tap[1:0]) ? access_data : bank_rdata[16*tap +: 16];
  end

  clock_gate u_wdata_gate (
    .clk         (core_clk),
    .enable      (wdata_enable),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (!core_rst_n) begin
      write_data <= '0;
    end else if (take_merge) begin
      write_data <= merged;
    end else begin
      write_data <= bank_wdata;
    end
  end

  // Return the tap of a ring read
  always_comb begin
    case (state)
      FLUSH_3: flush_word = 3'd0;
      FLUSH_4: flush_word = 3'd1;
      FLUSH_5: flush_word = 3'd2;
      FLUSH_6: flush_word = 3'd3;
      default: flush_word = 3'd4;
    endcase
  end

  assign answer_read = (state == READ_3);
  assign answer_flush = (flush_word == {1'b0, access_tap[3:2]});

  always_ff @(posedge core_clk) begin
    if (answer_read) begin
      ring_rdata <= bank_rdata[16*access_tap[1:0] +: 16];
    end else if (answer_flush) begin
      ring_rdata <= bank_wdata[16*access_tap[1:0] +: 16];
    end
  end

endmodule
