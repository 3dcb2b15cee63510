// Alignment delay line and window register

module delay_line (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [5:0]   align,
  input  logic [7:0]   sample_in,
  output logic [127:0] recent_west,
  output logic [127:0] recent_east
);

  logic [503:0] stages;
  logic [511:0] line;
  logic [5:0]   filled;
  logic [7:0]   aligned;

  // Shift the delay stages
  // The stages carry no reset. A stage is used only once it has been
  // loaded since the core reset, which saves a gate on each of 504 flops.
  always_ff @(posedge core_clk) begin
    stages <= {stages[495:0], sample_in};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      filled <= 6'd0;
    end else if (filled != 6'd63) begin
      filled <= filled + 6'd1;
    end
  end

  // Select the aligned sample
  assign line = {stages, sample_in};
  assign aligned = (align <= filled) ? line[8*align +: 8] : 8'd0;

  // Window registers, sample 0 newest
  // One copy drives lanes 0 to 3 and the other lanes 4 to 7, so that each
  // is placed beside its own half of the row. keep stops synthesis from
  // merging the two, since they always hold the same samples.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      recent_west <= '0;
      recent_east <= '0;
    end else begin
      recent_west <= {recent_west[119:0], aligned};
      recent_east <= {recent_east[119:0], aligned};
    end
  end

endmodule
