// Ripple prediction filter

module ripple_fir #(
  parameter int TAPS = 16
) (
  input  logic               clk,
  input  logic [8*TAPS-1:0]  window,
  input  logic [16*TAPS-1:0] taps,
  output logic [7:0]         prediction
);

  localparam int PAIRS = (TAPS + 1) / 2;
  localparam int WIDTH = 28;
  localparam int PAIR_WIDTH = 25;
  localparam int ROW_WIDTH = 23;

  // Each Booth row leaves out its sign extension, which is -85 * 2^16 per
  // tap in all. The offset adds it back once, together with the rounding
  // half of 2^15, so the sum is exact modulo 2^28.
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(32'sd32768 - 32'(TAPS) * 32'sd5570560);

  logic [2*PAIRS*WIDTH-1:0] total_rows;
  logic [WIDTH-1:0]         total_sum;
  logic [WIDTH-1:0]         total_carry;
  logic [WIDTH-1:0]         total_sum_q;
  logic [WIDTH-1:0]         total_carry_q;
  logic [11:0]              rounded;
  logic                     overflow;

  // Form four radix-4 Booth rows per tap, the sample being the multiplier
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic [8:0]             bits;
    logic [16:0]            single;
    logic [16:0]            double;
    logic [3:0]             negative;
    logic [4*ROW_WIDTH-1:0] rows;

    assign bits = {window[8*tap +: 8], 1'b0};
    assign single = {taps[16*tap+15], taps[16*tap +: 16]};
    assign double = {taps[16*tap +: 16], 1'b0};

    for (genvar digit = 0; digit < 4; digit++) begin : g_digit
      logic [2:0]  triple;
      logic        one;
      logic        two;
      logic [16:0] selected;
      logic [16:0] partial;

      assign triple = bits[2*digit +: 3];
      assign one = triple[1] ^ triple[0];
      assign two = (triple == 3'b011) | (triple == 3'b100);
      assign selected = ({17{one}} & single) | ({17{two}} & double);
      assign partial = selected ^ {17{triple[2]}};
      assign negative[digit] = triple[2];

      // Put the previous row's negation bit into this row's empty low columns
      if (digit == 0) begin : g_first
        assign rows[0 +: ROW_WIDTH] = ROW_WIDTH'({~partial[16], partial[15:0]});
      end else begin : g_next
        assign rows[digit*ROW_WIDTH +: ROW_WIDTH] = (ROW_WIDTH'({~partial[16], partial[15:0]}) << (2 * digit)) | (ROW_WIDTH'(negative[digit-1]) << (2 * digit - 2));
      end
    end
  end

  // Stage 1: reduce each pair of taps to a carry-save pair
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam bit FULL = (2 * pair + 1) < TAPS;
    localparam int ROWS = FULL ? 9 : 5;
    localparam int SUM_WIDTH = (pair == 0) ? WIDTH : PAIR_WIDTH;

    logic [SUM_WIDTH-1:0]      extra;
    logic [ROWS*SUM_WIDTH-1:0] rows;
    logic [SUM_WIDTH-1:0]      sum;
    logic [SUM_WIDTH-1:0]      carry;
    logic [SUM_WIDTH-1:0]      sum_q;
    logic [SUM_WIDTH-1:0]      carry_q;

    // Collect the last negation bits, and the offset in the first pair
    if (FULL) begin : g_two_taps
      logic first;
      logic second;

      assign first = g_tap[2*pair].negative[3];
      assign second = g_tap[2*pair+1].negative[3];
      assign extra = SUM_WIDTH'((WIDTH'({first & second, first ^ second}) << 6) | ((pair == 0) ? OFFSET : '0));

      for (genvar row = 0; row < 4; row++) begin : g_row
        assign rows[row*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(g_tap[2*pair].rows[row*ROW_WIDTH +: ROW_WIDTH]);
        assign rows[(row+4)*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(g_tap[2*pair+1].rows[row*ROW_WIDTH +: ROW_WIDTH]);
      end

      assign rows[8*SUM_WIDTH +: SUM_WIDTH] = extra;
    end else begin : g_one_tap
      assign extra = SUM_WIDTH'((WIDTH'(g_tap[2*pair].negative[3]) << 6) | ((pair == 0) ? OFFSET : '0));

      for (genvar row = 0; row < 4; row++) begin : g_row
        assign rows[row*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(g_tap[2*pair].rows[row*ROW_WIDTH +: ROW_WIDTH]);
      end

      assign rows[4*SUM_WIDTH +: SUM_WIDTH] = extra;
    end

    carry_save_tree #(
      .ROWS  (ROWS),
      .WIDTH (SUM_WIDTH)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      sum_q <= sum;
      carry_q <= carry;
    end

    assign total_rows[(2*pair)*WIDTH +: WIDTH] = WIDTH'(sum_q);
    assign total_rows[(2*pair+1)*WIDTH +: WIDTH] = WIDTH'(carry_q);
  end

  // Stage 2: reduce all pairs to one carry-save pair
  carry_save_tree #(
    .ROWS  (2 * PAIRS),
    .WIDTH (WIDTH)
  ) u_total_tree (
    .rows  (total_rows),
    .sum   (total_sum),
    .carry (total_carry)
  );

  always_ff @(posedge clk) begin
    total_sum_q <= total_sum;
    total_carry_q <= total_carry;
  end

  // Stage 3: add, drop the fraction and clamp to a signed byte
  prefix_adder #(
    .WIDTH (WIDTH),
    .DROP  (16)
  ) u_final_adder (
    .a        (total_sum_q),
    .b        (total_carry_q),
    .carry_in (1'b0),
    .sum      (rounded)
  );

  assign overflow = rounded[11:7] != {5{rounded[7]}};

  always_ff @(posedge clk) begin
    if (overflow) begin
      prediction <= {rounded[11], {7{~rounded[11]}}};
    end else begin
      prediction <= rounded[7:0];
    end
  end

endmodule
