// Ripple history and its time-slotted reads

module ripple_history (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic [127:0]      recent,
  input  logic [7:0][11:0]  delay,
  input  logic              hist_start,
  input  logic [11:0]       hist_index,
  output logic              hist_done,
  output logic [7:0]        hist_sample,
  output logic [127:0]      history_word_west,
  output logic [3:0]        history_phase_west,
  output logic [127:0]      history_word_east,
  output logic [3:0]        history_phase_east,
  output logic [7:0]        history_load
);

  logic [11:0]  window_index;
  logic         started;
  logic         full;

  logic [3:0]   slot_lane;
  logic [3:0]   next_slot_lane;
  logic [7:0]   slot_select;
  logic [11:0]  slot_delay;
  logic         lane_read_1;
  logic [2:0]   lane_1;
  logic [11:0]  delay_1;

  logic         lane_read_2;
  logic [2:0]   lane_2;
  logic [3:0]   phase_2;
  logic [7:0]   word_2;
  logic [11:0]  ahead_sum;

  logic         write_slot;
  logic         lane_slot;
  logic         hist_slot;
  logic         lane_load;
  logic         lane_written;
  logic         hist_written;
  logic         hist_pending;
  logic [11:0]  hist_address;

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] write_word;
  logic         write_clk;
  logic [127:0] sram_data;

  logic [7:0]   load_3;
  logic [3:0]   phase_3;
  logic         hist_3;
  logic         hist_valid_3;
  logic         zero_3;
  logic         read_3;

  logic [7:0]   load_4;
  logic [3:0]   phase_4;
  logic         hist_4;
  logic         hist_valid_4;
  logic         zero_4;
  logic         read_4;

  logic [127:0] read_word;
  logic         read_clk;
  logic [7:0]   load_5;
  logic [3:0]   phase_5;
  logic         hist_5;
  logic         hist_valid_5;
  logic         west_clk;
  logic         east_clk;

  // Count samples entering the window register
  // window_index is the index of window sample 0; it runs in step with the
  // window register, so it starts at 0 on the first edge after reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_index <= 12'hFFF;
      started <= 1'b0;
    end else begin
      window_index <= window_index + 12'd1;
      started <= 1'b1;
    end
  end

  // Pick the lane whose read is registered two edges later
  assign slot_lane = window_index[3:0] + 4'd2;

  always_ff @(posedge core_clk) begin
    lane_read_1 <= !slot_lane[3];
    lane_1 <= slot_lane[2:0];
  end

  // Select that lane's DELAY one edge ahead
  // The DELAY registers are spread along the strip, so the multiplexer
  // takes a registered one-hot select rather than a decode of
  // window_index. Reset points it at lane 1, the slot lane of the reset
  // index.
  assign next_slot_lane = window_index[3:0] + 4'd3;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_select <= 8'd2;
    end else begin
      slot_select <= next_slot_lane[3] ? 8'd0 : (8'd1 << next_slot_lane[2:0]);
    end
  end

  always_comb begin
    slot_delay = 12'd0;
    for (int lane = 0; lane < 8; lane++) begin
      slot_delay = slot_delay | ({12{slot_select[lane]}} & delay[lane]);
    end
  end

  always_ff @(posedge core_clk) begin
    delay_1 <= slot_delay;
  end

  // Find the word one ahead of the newest sign sample and its phase
  // The read registered at the next edge reaches the SRAM one edge later
  // and the lane three edges after that, so the newest sign sample of the
  // lane's first update from this word is m = window_index + 3 - D. The
  // word is m[11:4] + 1 and the phase m[3:0], both taken from m + 16.
  assign ahead_sum = window_index + 12'd19 - delay_1;

  always_ff @(posedge core_clk) begin
    lane_read_2 <= lane_read_1;
    lane_2 <= lane_1;
    phase_2 <= ahead_sum[3:0];
    word_2 <= ahead_sum[11:4];
  end

  // Decode the frame slot of the next SRAM edge
  // Every lane gets a load in its slot of every frame. Words 0 to
  // window_index[11:4]-1 have been written since reset until the buffer
  // has wrapped once; a lane's word outside them is sent as zeros, so a
  // sample from before the core reset has sign 0, and the SRAM is not read
  // for it. A lane N with D below 19 + N asks for the word still being
  // collected, which is sent as zeros until the wrap.
  assign write_slot = started && (window_index[3:0] == 4'd15);
  assign lane_slot = lane_read_2;
  assign lane_load = lane_slot && started;
  assign hist_slot = hist_pending && (window_index[3:0] == 4'd8);
  assign lane_written = full || (started && (word_2 < window_index[11:4]));
  assign hist_written = full || (started && (hist_address[11:4] < window_index[11:4]));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      full <= 1'b0;
    end else if (write_slot && (window_index[11:4] == 8'hFF)) begin
      full <= 1'b1;
    end
  end

  // Hold a ring read until slot 9
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hist_pending <= 1'b0;
    end else if (hist_start) begin
      hist_pending <= 1'b1;
    end else if (hist_slot) begin
      hist_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hist_start) begin
      hist_address <= hist_index;
    end
  end

  // Register the SRAM controls
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= 8'd0;
    end else begin
      sram_enable <= write_slot || (lane_slot && lane_written) || (hist_slot && hist_written);
      sram_write <= write_slot;
      if (write_slot) begin
        sram_address <= window_index[11:4];
      end else if (hist_slot) begin
        sram_address <= hist_address[11:4];
      end else begin
        sram_address <= word_2;
      end
    end
  end

  // Collect the word, sample 16w+j in bits [8j+7:8j]
  clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write_slot),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int sample = 0; sample < 16; sample++) begin
      write_word[8*sample +: 8] <= recent[8*(15-sample) +: 8];
    end
  end

  sram_256x128 u_sram (
    .clk        (core_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_word),
    .read_data  (sram_data)
  );

  // Tag the read through the SRAM
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_3 <= 8'd0;
      hist_3 <= 1'b0;
      hist_valid_3 <= 1'b0;
      zero_3 <= 1'b0;
      read_3 <= 1'b0;
      load_4 <= 8'd0;
      hist_4 <= 1'b0;
      hist_valid_4 <= 1'b0;
      zero_4 <= 1'b0;
      read_4 <= 1'b0;
      load_5 <= 8'd0;
      hist_5 <= 1'b0;
      hist_valid_5 <= 1'b0;
    end else begin
      load_3 <= lane_load ? (8'd1 << lane_2) : 8'd0;
      hist_3 <= hist_slot;
      hist_valid_3 <= hist_slot && hist_written;
      zero_3 <= lane_load && !lane_written;
      read_3 <= lane_load || (hist_slot && hist_written);
      load_4 <= load_3;
      hist_4 <= hist_3;
      hist_valid_4 <= hist_valid_3;
      zero_4 <= zero_3;
      read_4 <= read_3;
      load_5 <= load_4;
      hist_5 <= hist_4;
      hist_valid_5 <= hist_valid_4;
    end
  end

  always_ff @(posedge core_clk) begin
    phase_3 <= phase_2;
    phase_4 <= phase_3;
    phase_5 <= phase_4;
  end

  // Register the SRAM output beside the macro, zeros for a lane's word
  // not written since reset
  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_4),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= zero_4 ? 128'd0 : sram_data;
  end

  // Drive the history bus to the lanes
  // Lanes 0 to 3 and lanes 4 to 7 each have their own repeater register
  // and clock gate, so that each copy is placed beside its own half of the
  // row. A copy loads only in its own lanes' slots.
  clock_gate u_west_gate (
    .clk         (core_clk),
    .enable      (load_5[3:0] != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  clock_gate u_east_gate (
    .clk         (core_clk),
    .enable      (load_5[7:4] != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  (* keep *)
  always_ff @(posedge west_clk) begin
    history_word_west <= read_word;
    history_phase_west <= phase_5;
  end

  (* keep *)
  always_ff @(posedge east_clk) begin
    history_word_east <= read_word;
    history_phase_east <= phase_5;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      history_load <= 8'd0;
    end else begin
      history_load <= load_5;
    end
  end

  // Answer the ring read, zero for a word not written since reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hist_done <= 1'b0;
      hist_sample <= 8'd0;
    end else begin
      hist_done <= hist_5;
      if (hist_5) begin
        hist_sample <= hist_valid_5 ? read_word[8*hist_address[3:0] +: 8] : 8'd0;
      end
    end
  end

endmodule
