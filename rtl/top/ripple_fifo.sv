// Ripple FIFO read side

module ripple_fifo (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rs_cross_rst_n,
  input  logic [127:0] samples,
  input  logic [3:0]   write_gray,
  output logic [7:0]   sample_out,
  output logic [7:0]   repeats,
  output logic [7:0]   drops
);

  logic       rs_seen_n;
  logic       cross_rst_n;
  logic [3:0] gray_seen;
  logic [3:0] write_words;
  logic [4:0] read_pointer;
  logic [4:0] read_next;
  logic [4:0] fill;
  logic       started;
  logic       empty;
  logic       over;
  logic [7:0] oldest;
  logic [7:0] second;
  logic       repeat_event;
  logic       drop_event;

  // Synchronize the write side's crossing reset
  sync_2ff u_reset_sync (
    .clk (core_clk),
    .d   (rs_cross_rst_n),
    .q   (rs_seen_n)
  );

  always_ff @(posedge core_clk) begin
    cross_rst_n <= core_rst_n & rs_seen_n;
  end

  // Synchronize the Gray write pointer
  sync_2ff #(
    .WIDTH (4)
  ) u_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (gray_seen)
  );

  // Convert to binary words and take the fill in samples
  assign write_words[3] = gray_seen[3];
  assign write_words[2] = ^gray_seen[3:2];
  assign write_words[1] = ^gray_seen[3:1];
  assign write_words[0] = ^gray_seen[3:0];

  assign fill = {write_words, 1'b0} - read_pointer;
  assign empty = (fill == 5'd0);
  assign over = (fill >= 5'd5);

  // Look up the oldest sample and the one behind it
  assign oldest = samples[8*read_pointer[3:0] +: 8];
  assign second = samples[8*read_next[3:0] +: 8];

  // Send, repeat or drop
  always_ff @(posedge core_clk) begin
    if (!cross_rst_n) begin
      read_pointer <= 5'd0;
      read_next <= 5'd1;
      started <= 1'b0;
      sample_out <= 8'd0;
      repeat_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      started <= started | !empty;
      repeat_event <= started & empty;
      drop_event <= over;
      if (over) begin
        sample_out <= second;
        read_pointer <= read_pointer + 5'd2;
        read_next <= read_pointer + 5'd3;
      end else if (!empty) begin
        sample_out <= oldest;
        read_pointer <= read_next;
        read_next <= read_pointer + 5'd2;
      end
    end
  end

  // Count slips
  always_ff @(posedge core_clk) begin
    if (!cross_rst_n) begin
      repeats <= 8'd0;
      drops <= 8'd0;
    end else begin
      repeats <= repeats + {7'd0, repeat_event};
      drops <= drops + {7'd0, drop_event};
    end
  end

endmodule
