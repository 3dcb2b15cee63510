// Code FIFO from core_clk to lane_clk

module code_fifo (
  input  logic       core_clk,
  input  logic       core_reset_n,
  input  logic [7:0] write_code,
  input  logic       lane_clk,
  input  logic       lane_reset,
  output logic [7:0] read_code,
  output logic [7:0] repeats,
  output logic [7:0] drops
);

  localparam int DEPTH = 8;

  logic       core_reset_n_lane;
  logic       lane_crossing_reset;
  logic       lane_crossing_reset_core;
  logic       core_crossing_reset;
  logic       core_crossing_reset_lane;
  logic       read_reset;
  logic       await_core;
  logic [7:0] memory [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] write_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_lane;
  logic [3:0] read_gray;
  logic [3:0] next_gray;
  logic [3:0] second_gray;
  logic       empty;
  logic       surplus;
  logic [3:0] read_pointer;
  logic [3:0] next_pointer;
  logic [3:0] second_pointer;
  logic [2:0] read_address;
  logic [2:0] next_address;
  logic [7:0] held_code;
  logic       started;
  logic [7:0] repeat_next;
  logic [7:0] drop_next;
  logic [7:0] repeat_count;
  logic [7:0] drop_count;
  logic [7:0] repeat_gray;
  logic [7:0] drop_gray;
  logic [7:0] repeat_gray_core;
  logic [7:0] drop_gray_core;

  function automatic logic [7:0] binary_to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] value);
    logic [7:0] result;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result[bit_index] = ^(value >> bit_index);
    end
    return result;
  endfunction

  // Reset the lane side on its own reset or the core reset
  sync_2ff u_core_reset_sync (
    .clk (lane_clk),
    .d   (core_reset_n),
    .q   (core_reset_n_lane)
  );

  always_ff @(posedge lane_clk) begin
    lane_crossing_reset <= lane_reset | ~core_reset_n_lane;
  end

  // Reset the core side on the core reset or the lane side's reset
  sync_2ff u_lane_reset_sync (
    .clk (core_clk),
    .d   (lane_crossing_reset),
    .q   (lane_crossing_reset_core)
  );

  always_ff @(posedge core_clk) begin
    core_crossing_reset <= ~core_reset_n | lane_crossing_reset_core;
  end

  // Hold the read side until the core side has left its reset
  // Without this, a short lane reset could end before the write pointer
  // is cleared, and the read side would take the old pointer as new codes.
  sync_2ff u_write_reset_sync (
    .clk (lane_clk),
    .d   (core_crossing_reset),
    .q   (core_crossing_reset_lane)
  );

  // Wait for the core side's reset to come round after every lane side reset
  // A 3 ns lane reset ends before the core side has even seen it, so the
  // release of core_crossing_reset_lane alone does not mark a cleared writer.
  always_ff @(posedge lane_clk) begin
    if (lane_crossing_reset) begin
      await_core <= 1'b1;
    end else if (core_crossing_reset_lane) begin
      await_core <= 1'b0;
    end
  end

  assign read_reset = lane_reset | ~core_reset_n_lane | core_crossing_reset_lane | await_core;

  // Write one code per core cycle
  assign write_next = write_pointer + 4'd1;

  always_ff @(posedge core_clk) begin
    if (core_crossing_reset) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else begin
      write_pointer <= write_next;
      write_gray <= 4'(binary_to_gray(8'(write_next)));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_crossing_reset) begin
      memory[write_pointer[2:0]] <= write_code;
    end
  end

  // Read one code per lane cycle, repeating when empty and dropping when ahead
  sync_2ff #(
    .WIDTH (4)
  ) u_pointer_sync (
    .clk (lane_clk),
    .d   (write_gray),
    .q   (write_gray_lane)
  );

  // Compare Gray codes to find a fill of 0, 1 or 2, and take any other as 3 or more
  assign next_pointer = read_pointer + 4'd1;
  assign second_pointer = read_pointer + 4'd2;
  assign read_address = read_pointer[2:0];
  assign next_address = next_pointer[2:0];
  assign read_gray = 4'(binary_to_gray(8'(read_pointer)));
  assign next_gray = 4'(binary_to_gray(8'(next_pointer)));
  assign second_gray = 4'(binary_to_gray(8'(second_pointer)));
  assign empty = write_gray_lane == read_gray;
  assign surplus = (write_gray_lane != read_gray) & (write_gray_lane != next_gray) & (write_gray_lane != second_gray);

  always_comb begin
    if (read_reset) begin
      read_code = 8'd0;
    end else if (empty) begin
      read_code = held_code;
    end else if (surplus) begin
      read_code = memory[next_address];
    end else begin
      read_code = memory[read_address];
    end
  end

  assign repeat_next = repeat_count + 8'(started & empty);
  assign drop_next = drop_count + 8'(started & surplus);

  always_ff @(posedge lane_clk) begin
    held_code <= read_code;
  end

  always_ff @(posedge lane_clk) begin
    if (read_reset) begin
      read_pointer <= 4'd0;
      started <= 1'b0;
    end else if (surplus) begin
      read_pointer <= second_pointer;
      started <= 1'b1;
    end else if (!empty) begin
      read_pointer <= next_pointer;
      started <= 1'b1;
    end
  end

  // Count slips, with a Gray copy for the core side
  always_ff @(posedge lane_clk) begin
    if (read_reset) begin
      repeat_count <= 8'd0;
      drop_count <= 8'd0;
      repeat_gray <= 8'd0;
      drop_gray <= 8'd0;
    end else begin
      repeat_count <= repeat_next;
      drop_count <= drop_next;
      repeat_gray <= binary_to_gray(repeat_next);
      drop_gray <= binary_to_gray(drop_next);
    end
  end

  sync_2ff #(
    .WIDTH (8)
  ) u_repeat_sync (
    .clk (core_clk),
    .d   (repeat_gray),
    .q   (repeat_gray_core)
  );

  sync_2ff #(
    .WIDTH (8)
  ) u_drop_sync (
    .clk (core_clk),
    .d   (drop_gray),
    .q   (drop_gray_core)
  );

  always_ff @(posedge core_clk) begin
    repeats <= gray_to_binary(repeat_gray_core);
    drops <= gray_to_binary(drop_gray_core);
  end

endmodule
