// Core reset distribution

module core_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic lane_rst_n,
  output logic unit_rst_n
);

  logic synced_n;

  // Synchronize the pin once
  sync_2ff u_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (synced_n)
  );

  // Stage once for the lanes and twice for the top's units
  // Each lane captures lane_rst_n in its own port register, so both sides
  // leave reset at the same edge.
  always_ff @(posedge core_clk) begin
    lane_rst_n <= synced_n;
    unit_rst_n <= lane_rst_n;
  end

endmodule
