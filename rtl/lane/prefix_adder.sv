// Parallel-prefix adder

module prefix_adder #(
  parameter int WIDTH = 8,
  parameter int DROP  = 0
) (
  input  logic [WIDTH-1:0]    a,
  input  logic [WIDTH-1:0]    b,
  input  logic                carry_in,
  output logic [WIDTH-1:DROP] sum
);

  // Combine generate and propagate over doubling distances (Kogge-Stone)
  function automatic logic [WIDTH-1:DROP] add(input logic [WIDTH-1:0] left, input logic [WIDTH-1:0] right, input logic carry);
    logic [WIDTH-1:0] half_sum;
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0] next_generate;
    logic [WIDTH-1:0] next_propagate;
    half_sum = left ^ right;
    group_generate = left & right;
    group_propagate = half_sum;
    group_generate[0] = group_generate[0] | (half_sum[0] & carry);
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int index = distance; index < WIDTH; index++) begin
        next_generate[index] = group_generate[index] | (group_propagate[index] & group_generate[index-distance]);
        next_propagate[index] = group_propagate[index] & group_propagate[index-distance];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    return (WIDTH-DROP)'((half_sum ^ {group_generate[WIDTH-2:0], carry}) >> DROP);
  endfunction

  assign sum = add(a, b, carry_in);

endmodule
