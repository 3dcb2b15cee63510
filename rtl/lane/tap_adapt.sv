// Tap registers and LMS update

module tap_adapt #(
  parameter int TAPS = 16
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic [6:0]         error,
  input  logic [2:0]         mu,
  input  logic               adapt,
  input  logic               history_valid,
  input  logic               ready,
  input  logic               grant,
  input  logic               loading_next,
  input  logic [TAPS-1:0]    slice_plus,
  input  logic [TAPS-1:0]    slice_minus,
  input  logic               load,
  input  logic [1:0]         load_word,
  input  logic [63:0]        load_data,
  input  logic               live_write,
  input  logic [3:0]         live_tap,
  input  logic               copy,
  input  logic               advance,
  output logic [16*TAPS-1:0] taps,
  output logic [63:0]        write_back
);

  localparam int WORDS = (TAPS + 3) / 4;

  logic              ready_seen;
  logic              arm;
  logic              armed;
  logic signed [8:0] error_wide;
  logic              positive;
  logic [8:0]        rounding;
  logic [8:0]        rounding_negated;
  logic signed [8:0] biased;
  logic signed [8:0] biased_negated;
  logic [6:0]        shifted;
  logic [6:0]        shifted_negated;
  logic [6:0]        step;
  logic [6:0]        step_negated;
  logic [TAPS-1:0]   write_tap;
  logic              write_back_clk;
  logic [255:0]      write_back_words;

  // Remember bank_ready since reset
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen <= 1'b0;
    end else if (ready) begin
      ready_seen <= 1'b1;
    end
  end

  // Arm the next edge's update unless a swap is loading
  assign arm = adapt & history_valid & (ready_seen | ready) & ~loading_next & ~reset;

  // Shift the error magnitude, rounding toward zero on both signs
  assign error_wide = 9'(signed'(error));
  assign positive = ~error[6] & (|error[5:0]);
  assign rounding = error[6] ? (9'd1 << mu) - 9'd1 : 9'd0;
  assign rounding_negated = positive ? 9'd1 << mu : 9'd1;

  prefix_adder #(
    .WIDTH (9)
  ) u_biased_adder (
    .a        (error_wide),
    .b        (rounding),
    .carry_in (1'b0),
    .sum      (biased)
  );

  prefix_adder #(
    .WIDTH (9)
  ) u_negated_adder (
    .a        (~error_wide),
    .b        (rounding_negated),
    .carry_in (1'b0),
    .sum      (biased_negated)
  );

  assign shifted = 7'(biased >>> mu);
  assign shifted_negated = 7'(biased_negated >>> mu);

  // Register the step, zero when the next edge does not adapt
  always_ff @(posedge clk) begin
    armed <= arm;
    step <= arm ? shifted : 7'd0;
    step_negated <= arm ? shifted_negated : 7'd0;
  end

  // Decode the live write
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_write
    assign write_tap[tap] = live_write & (live_tap == 4'(tap));
  end

  // Update, load or write the taps of each word under its clock gate
  // A word is clocked when any of its taps changes. A tap that is not
  // written then takes its update, which is zero unless armed.
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    localparam int FIRST = 4 * word;
    localparam int LAST = (FIRST + 3 < TAPS) ? FIRST + 3 : TAPS - 1;

    logic load_hit;
    logic write_hit;
    logic word_enable;
    logic word_clk;

    assign load_hit = load & (load_word == 2'(word));
    assign write_hit = |write_tap[LAST:FIRST];
    assign word_enable = reset | (armed & ~grant) | load_hit | write_hit;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    for (genvar tap = FIRST; tap <= LAST; tap++) begin : g_tap
      logic [6:0]  delta;
      logic [7:0]  low_sum;
      logic [6:0]  low_bits;
      logic [8:0]  high;
      logic [8:0]  high_up;
      logic [8:0]  high_down;
      logic        at_maximum;
      logic        at_minimum;
      logic        step_up;
      logic        step_down;
      logic [15:0] saturated;
      logic [15:0] weight;

      // Add the step to the low seven bits, and select the upper nine bits
      // from copies incremented and decremented ahead of the carry. A
      // saturated result keeps its upper bits, so only the low bits are
      // forced.
      assign delta = ({7{slice_plus[tap]}} & step) | ({7{slice_minus[tap]}} & step_negated);

      prefix_adder #(
        .WIDTH (8)
      ) u_low_adder (
        .a        ({1'b0, weight[6:0]}),
        .b        ({1'b0, delta}),
        .carry_in (1'b0),
        .sum      (low_sum)
      );

      assign low_bits = low_sum[6:0];
      assign high = weight[15:7];
      assign high_up = high + 9'd1;
      assign high_down = high - 9'd1;
      assign at_maximum = high == 9'h0FF;
      assign at_minimum = high == 9'h100;
      assign step_up = ~delta[6] & low_sum[7];
      assign step_down = delta[6] & ~low_sum[7];

      always_comb begin
        if (step_up && at_maximum) begin
          saturated = {high, 7'h7F};
        end else if (step_down && at_minimum) begin
          saturated = {high, 7'h00};
        end else if (step_up) begin
          saturated = {high_up, low_bits};
        end else if (step_down) begin
          saturated = {high_down, low_bits};
        end else begin
          saturated = {high, low_bits};
        end
      end

      always_ff @(posedge word_clk) begin
        if (reset) begin
          weight <= 16'd0;
        end else if (write_tap[tap]) begin
          weight <= load_data[15:0];
        end else if (load_hit) begin
          weight <= load_data[16*(tap-FIRST) +: 16];
        end else begin
          weight <= saturated;
        end
      end

      assign taps[16*tap +: 16] = weight;
    end
  end

  // Copy the taps to the write-back register and step it word by word
  clock_gate u_write_back_gate (
    .clk         (clk),
    .enable      (copy | advance),
    .test_enable (scan_en),
    .gated_clk   (write_back_clk)
  );

  always_ff @(posedge write_back_clk) begin
    if (copy) begin
      write_back_words <= 256'(taps);
    end else begin
      write_back_words <= {64'd0, write_back_words[255:64]};
    end
  end

  assign write_back = write_back_words[63:0];

endmodule
