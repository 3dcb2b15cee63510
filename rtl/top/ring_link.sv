// Register ring link

module ring_link (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic        cross_rst_n,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [15:0] request_data,
  input  logic        answer_toggle,
  input  logic        answer_unmapped,
  input  logic [15:0] answer_data
);

  typedef enum logic [2:0] {
    RECEIVE,
    ISSUE,
    WAIT,
    SEND_HIGH,
    SEND_LOW,
    SEND_END
  } state_t;

  logic       own_rst_n;
  logic       core_seen_n;
  logic       core_down;
  logic       answer_seen;
  logic       answer_last;
  logic       answer_edge;

  state_t     state;
  logic [2:0] byte_count;
  logic       skip;
  logic       accept;
  logic       failed;

  // Synchronize both resets into ring_clk
  sync_2ff u_own_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (own_rst_n)
  );

  sync_2ff u_core_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_seen_n)
  );

  always_ff @(posedge ring_clk) begin
    cross_rst_n <= own_rst_n & core_seen_n;
  end

  // Treat the core as down from the synchronizer output itself
  // The core side clears its answer toggle two core cycles after its reset
  // starts. Taking core_down from the synchronizer, one stage ahead of
  // cross_rst_n, makes it arrive no later than that toggle change, so a
  // reset in flight is never taken for an answer.
  assign core_down = !core_seen_n || !cross_rst_n;

  // Handshake, ring side
  sync_2ff u_answer_sync (
    .clk (ring_clk),
    .d   (answer_toggle),
    .q   (answer_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (!cross_rst_n) begin
      request_toggle <= 1'b0;
      answer_last <= 1'b0;
    end else begin
      answer_last <= answer_seen;
      if ((state == ISSUE) && !core_down) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  assign answer_edge = (answer_seen != answer_last);

  // Drop bytes from a request that starts before the response has ended
  always_ff @(posedge ring_clk) begin
    if (!own_rst_n) begin
      skip <= 1'b0;
    end else if (!ring_in_valid) begin
      skip <= 1'b0;
    end else if (state != RECEIVE) begin
      skip <= 1'b1;
    end
  end

  assign accept = (state == RECEIVE) && ring_in_valid && !skip;

  // Collect the request bytes
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      case (byte_count)
        3'd0: request_write <= ring_in_data[7];
        3'd1: request_address[15:8] <= ring_in_data;
        3'd2: request_address[7:0] <= ring_in_data;
        3'd3: request_data[15:8] <= ring_in_data;
        default: request_data[7:0] <= ring_in_data;
      endcase
    end
  end

  // Link sequence
  always_ff @(posedge ring_clk) begin
    if (!own_rst_n) begin
      state <= RECEIVE;
      byte_count <= 3'd0;
      failed <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      case (state)
        RECEIVE: begin
          if (!accept) begin
            byte_count <= 3'd0;
          end else if (byte_count == 3'd4) begin
            byte_count <= 3'd0;
            state <= ISSUE;
          end else begin
            byte_count <= byte_count + 3'd1;
          end
        end

        ISSUE: begin
          if (core_down) begin
            failed <= 1'b1;
            ring_out_valid <= 1'b1;
            ring_out_data <= 8'h01;
            state <= SEND_HIGH;
          end else begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (core_down) begin
            failed <= 1'b1;
            ring_out_valid <= 1'b1;
            ring_out_data <= 8'h01;
            state <= SEND_HIGH;
          end else if (answer_edge) begin
            failed <= 1'b0;
            ring_out_valid <= 1'b1;
            ring_out_data <= answer_unmapped ? 8'h02 : 8'h00;
            state <= SEND_HIGH;
          end
        end

        SEND_HIGH: begin
          ring_out_data <= failed ? 8'h00 : answer_data[15:8];
          state <= SEND_LOW;
        end

        SEND_LOW: begin
          ring_out_data <= failed ? 8'h00 : answer_data[7:0];
          state <= SEND_END;
        end

        SEND_END: begin
          ring_out_valid <= 1'b0;
          ring_out_data <= 8'h00;
          state <= RECEIVE;
        end

        default: begin
          state <= RECEIVE;
        end
      endcase
    end
  end

endmodule
