// Ripple receiver

module ripple_receiver (
  input  logic         rs_clk,
  input  logic         rs_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  rs_data,
  output logic [127:0] samples,
  output logic [3:0]   write_gray,
  output logic         cross_rst_n
);

  logic       own_rst_n;
  logic       core_seen_n;
  logic [3:0] write_count;
  logic [3:0] next_count;
  logic [7:0] word_enable;
  logic [7:0] word_clk;

  // Synchronize both resets into rs_clk
  sync_2ff u_own_sync (
    .clk (rs_clk),
    .d   (rs_rst_n),
    .q   (own_rst_n)
  );

  sync_2ff u_core_sync (
    .clk (rs_clk),
    .d   (core_rst_n),
    .q   (core_seen_n)
  );

  // Hold the crossing in reset while either side is
  always_ff @(posedge rs_clk) begin
    cross_rst_n <= own_rst_n & core_seen_n;
  end

  // Write pointer, one word per cycle
  assign next_count = write_count + 4'd1;

  always_ff @(posedge rs_clk) begin
    if (!cross_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else begin
      write_count <= next_count;
      write_gray <= next_count ^ (next_count >> 1);
    end
  end

  // Capture the pins straight into the storage word
  for (genvar word = 0; word < 8; word++) begin : gen_word
    logic [15:0] pair;

    assign word_enable[word] = cross_rst_n && (write_count[2:0] == word[2:0]);

    clock_gate u_gate (
      .clk         (rs_clk),
      .enable      (word_enable[word]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[word])
    );

    always_ff @(posedge word_clk[word]) begin
      pair <= rs_data;
    end

    assign samples[16*word +: 16] = pair;
  end

endmodule
