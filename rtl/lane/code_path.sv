// Corrected code

module code_path (
  input  logic       clk,
  input  logic [7:0] base_code,
  input  logic [7:0] prediction,
  output logic [7:0] code
);

  logic [7:0] base_delayed [3];

  // Delay the base code to meet its prediction
  always_ff @(posedge clk) begin
    base_delayed[0] <= base_code;
    base_delayed[1] <= base_delayed[0];
    base_delayed[2] <= base_delayed[1];
  end

  // Subtract the prediction, modulo 256
  prefix_adder #(
    .WIDTH (8)
  ) u_subtractor (
    .a        (base_delayed[2]),
    .b        (~prediction),
    .carry_in (1'b1),
    .sum      (code)
  );

endmodule
