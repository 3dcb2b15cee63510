// Simulation model of fakeram_256x128

// Plain overwrite on write, read data one cycle after the address, and
// unknown contents at power-up. The kit's own model ORs each write into
// the old word, which the tap and history clears rely on not doing.
module fakeram_256x128 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [127:0]  wd_in,
  output logic [127:0]  rd_out
);

  logic [127:0] memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
