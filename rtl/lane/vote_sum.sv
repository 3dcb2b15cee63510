// Phase error from ternary votes

module vote_sum (
  input  logic         clk,
  input  logic [111:0] votes,
  output logic [6:0]   error
);

  localparam int GROUPS = 8;
  localparam int GROUP_VOTES = 7;

  logic [(GROUPS+1)*7-1:0] error_rows;
  logic [6:0]              error_sum;
  logic [6:0]              error_carry;
  logic [6:0]              error_total;

  // Count each group of seven votes, each vote weighted as vote + 1
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP_VOTES*4-1:0] rows;
    logic [3:0]               sum;
    logic [3:0]               carry;
    logic [3:0]               count;

    for (genvar vote = 0; vote < GROUP_VOTES; vote++) begin : g_vote
      localparam int INDEX = group * GROUP_VOTES + vote;

      logic [1:0] code;

      assign code = votes[2*INDEX +: 2];
      assign rows[4*vote +: 4] = {2'b00, code == 2'b01, code[1] == code[0]};
    end

    carry_save_tree #(
      .ROWS  (GROUP_VOTES),
      .WIDTH (4)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      count <= sum + carry;
    end

    assign error_rows[7*group +: 7] = {3'b000, count};
  end

  // Add the group counts and remove the offset of 56
  assign error_rows[7*GROUPS +: 7] = 7'd72;

  carry_save_tree #(
    .ROWS  (GROUPS + 1),
    .WIDTH (7)
  ) u_error_tree (
    .rows  (error_rows),
    .sum   (error_sum),
    .carry (error_carry)
  );

  prefix_adder #(
    .WIDTH (7)
  ) u_error_adder (
    .a        (error_sum),
    .b        (error_carry),
    .carry_in (1'b0),
    .sum      (error_total)
  );

  always_ff @(posedge clk) begin
    error <= error_total;
  end

endmodule
