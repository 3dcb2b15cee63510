// Free-running core clock, one phase per solver step
module clock_source (
  output reg clk
);
  initial clk = 1'b0;
  always @($global_clock) clk <= !clk;
endmodule
