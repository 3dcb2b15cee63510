// History sign buffer and tap slice

module history_window #(
  parameter int TAPS = 16
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [127:0]    word,
  input  logic [3:0]      phase,
  input  logic            load,
  input  logic [6:0]      deadzone,
  output logic [TAPS-1:0] slice_plus,
  output logic [TAPS-1:0] slice_minus,
  output logic            valid
);

  localparam logic [5:0] END_POSITION = 6'd48;

  logic signed [7:0] limit;
  logic [15:0]       word_plus;
  logic [15:0]       word_minus;
  logic              buffer_clk;
  logic [47:0]       buffer_plus;
  logic [47:0]       buffer_minus;
  logic [5:0]        base;
  logic [5:0]        position;
  logic [15:0]       window_plus;
  logic [15:0]       window_minus;
  logic [1:0]        load_count;

  // Convert the new word to ternary signs
  assign limit = {1'b0, deadzone};

  for (genvar sample = 0; sample < 16; sample++) begin : g_sample
    logic signed [7:0] value;

    assign value = word[8*sample +: 8];
    assign word_plus[sample] = value > limit;
    assign word_minus[sample] = value < -limit;
  end

  // Shift the oldest word out and the new one in
  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_plus <= {word_plus, buffer_plus[47:16]};
    buffer_minus <= {word_minus, buffer_minus[47:16]};
  end

  // Advance the slice base by one sample per edge
  // The slice taken at a load edge still reads the buffer before its shift,
  // so its base sits one word higher than the one kept for the next edge.
  assign position = load ? 6'(phase) + 6'd17 : base;

  always_ff @(posedge clk) begin
    if (reset) begin
      base <= END_POSITION;
    end else if (load) begin
      base <= 6'(phase) + 6'd2;
    end else if (base < END_POSITION) begin
      base <= base + 6'd1;
    end
  end

  // Register the slice, tap 0 at the newest position
  assign window_plus = 16'(buffer_plus >> position);
  assign window_minus = 16'(buffer_minus >> position);

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      slice_plus[tap] <= window_plus[15-tap];
      slice_minus[tap] <= window_minus[15-tap];
    end
  end

  // Count loads up to three
  always_ff @(posedge clk) begin
    if (reset) begin
      load_count <= 2'd0;
    end else if (load && load_count != 2'd3) begin
      load_count <= load_count + 2'd1;
    end
  end

  assign valid = (load_count == 2'd3) | (load & (load_count == 2'd2));

endmodule
