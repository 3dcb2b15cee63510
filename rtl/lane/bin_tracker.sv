// Phase bin tracking and swap sequence

module bin_tracker (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  code,
  input  logic [1:0]  hysteresis,
  input  logic        grant,
  input  logic        rvalid,
  input  logic        wnext,
  input  logic        flush,
  output logic        swap,
  output logic [5:0]  bin,
  output logic [5:0]  held_bin,
  output logic [15:0] swaps,
  output logic        copy,
  output logic        load,
  output logic [1:0]  load_word,
  output logic        loading_next
);

  logic [7:0] bin_low;
  logic [3:0] bin_span;
  logic [7:0] distance;
  logic       outside;
  logic       take_grant;
  logic       in_flight;
  logic       granted;
  logic       loading;
  logic       loaded;
  logic [2:0] write_back_count;
  logic       write_back_done;
  logic       ended;
  logic       request;

  // Register the held bin's bounds, widened by the hysteresis
  always_ff @(posedge clk) begin
    bin_low <= {held_bin, 2'b00} - 8'(hysteresis);
    bin_span <= 4'd4 + {1'b0, hysteresis, 1'b0};
  end

  prefix_adder #(
    .WIDTH (8)
  ) u_distance_adder (
    .a        (code),
    .b        (~bin_low),
    .carry_in (1'b1),
    .sum      (distance)
  );

  assign outside = (distance[7:4] != 4'd0) | (distance[3:0] >= bin_span);

  // Track the swap from request to the last write-back word
  assign take_grant = grant & swap;
  assign copy = take_grant | flush;
  assign load = loading & rvalid;
  assign loading_next = take_grant | (loading & ~(load & (load_word == 2'd3)));
  assign write_back_done = (write_back_count == 3'd4) | ((write_back_count == 3'd3) & wnext);
  assign ended = in_flight & granted & loaded & write_back_done;
  assign request = outside & (~in_flight | ended);

  always_ff @(posedge clk) begin
    if (reset) begin
      swap <= 1'b0;
      bin <= 6'd0;
    end else if (request) begin
      swap <= 1'b1;
      bin <= code[7:2];
    end else if (take_grant) begin
      swap <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 1'b0;
    end else if (request) begin
      in_flight <= 1'b1;
    end else if (ended) begin
      in_flight <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_bin <= 6'd0;
      granted <= 1'b0;
    end else if (take_grant) begin
      held_bin <= bin;
      granted <= 1'b1;
    end else if (ended) begin
      granted <= 1'b0;
    end
  end

  // Count the new bin's words as they are loaded
  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
      loaded <= 1'b0;
      load_word <= 2'd0;
    end else begin
      loading <= loading_next;
      if (take_grant) begin
        loaded <= 1'b0;
        load_word <= 2'd0;
      end else if (load) begin
        loaded <= load_word == 2'd3;
        load_word <= load_word + 2'd1;
      end
    end
  end

  // Count write-back words taken since the last copy
  always_ff @(posedge clk) begin
    if (reset || copy) begin
      write_back_count <= 3'd0;
    end else if (wnext && write_back_count != 3'd4) begin
      write_back_count <= write_back_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      swaps <= 16'd0;
    end else if (ended) begin
      swaps <= swaps + 16'd1;
    end
  end

endmodule
