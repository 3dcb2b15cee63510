// Front-end code and forwarded clock

module forwarded_clock (
  input  logic       lane_clk,
  input  logic       lane_reset,
  input  logic [7:0] code,
  output logic [7:0] fe_code,
  output logic       pi_fclk
);

  // Every code bit and the clock leave through the same flop, XOR2 and
  // buffer types, so the code edge and the clock edge differ only by the
  // flop types, the XOR2 arcs and the clock tree. Holding the code XOR2
  // inputs high puts the code edge nearer the middle of the front-end
  // window than holding them low, and undoes the flop's output inversion.
  // The cells are SLVT to shorten the paths on which the OCV derate acts.
  logic [7:0] code_q_n;
  logic [7:0] tie_high;
  logic [7:0] code_out;
  logic       rise_d;
  logic       rise_q_n;
  logic       fall_d;
  logic       fall_q_n;
  logic       clock_out;

  // Code bit 0
  DFFHQNx2_ASAP7_75t_SL u_code_flop_0 (
    .CLK (lane_clk),
    .D   (code[0]),
    .QN  (code_q_n[0])
  );

  TIEHIx1_ASAP7_75t_SL u_code_tie_0 (
    .H (tie_high[0])
  );

  XOR2x1_ASAP7_75t_SL u_code_xor_0 (
    .A (code_q_n[0]),
    .B (tie_high[0]),
    .Y (code_out[0])
  );

  BUFx4_ASAP7_75t_SL u_code_buffer_0 (
    .A (code_out[0]),
    .Y (fe_code[0])
  );

  // Code bit 1
  DFFHQNx2_ASAP7_75t_SL u_code_flop_1 (
    .CLK (lane_clk),
    .D   (code[1]),
    .QN  (code_q_n[1])
  );

  TIEHIx1_ASAP7_75t_SL u_code_tie_1 (
    .H (tie_high[1])
  );

  XOR2x1_ASAP7_75t_SL u_code_xor_1 (
    .A (code_q_n[1]),
    .B (tie_high[1]),
    .Y (code_out[1])
  );

  BUFx4_ASAP7_75t_SL u_code_buffer_1 (
    .A (code_out[1]),
    .Y (fe_code[1])
  );

  // Code bit 2
  DFFHQNx2_ASAP7_75t_SL u_code_flop_2 (
    .CLK (lane_clk),
    .D   (code[2]),
    .QN  (code_q_n[2])
  );

  TIEHIx1_ASAP7_75t_SL u_code_tie_2 (
    .H (tie_high[2])
  );

  XOR2x1_ASAP7_75t_SL u_code_xor_2 (
    .A (code_q_n[2]),
    .B (tie_high[2]),
    .Y (code_out[2])
  );

  BUFx4_ASAP7_75t_SL u_code_buffer_2 (
    .A (code_out[2]),
    .Y (fe_code[2])
  );

  // Code bit 3
  DFFHQNx2_ASAP7_75t_SL u_code_flop_3 (
    .CLK (lane_clk),
    .D   (code[3]),
    .QN  (code_q_n[3])
  );

  TIEHIx1_ASAP7_75t_SL u_code_tie_3 (
    .H (tie_high[3])
  );

  XOR2x1_ASAP7_75t_SL u_code_xor_3 (
    .A (code_q_n[3]),
    .B (tie_high[3]),
    .Y (code_out[3])
  );

  BUFx4_ASAP7_75t_SL u_code_buffer_3 (
    .A (code_out[3]),
    .Y (fe_code[3])
  );

  // Code bit 4
  DFFHQNx2_ASAP7_75t_SL u_code_flop_4 (
    .CLK (lane_clk),
    .D   (code[4]),
    .QN  (code_q_n[4])
  );

  TIEHIx1_ASAP7_75t_SL u_code_tie_4 (
    .H (tie_high[4])
  );

  XOR2x1_ASAP7_75t_SL u_code_xor_4 (
    .A (code_q_n[4]),
    .B (tie_high[4]),
    .Y (code_out[4])
  );

  BUFx4_ASAP7_75t_SL u_code_buffer_4 (
    .A (code_out[4]),
    .Y (fe_code[4])
  );

  // Code bit 5
  DFFHQNx2_ASAP7_75t_SL u_code_flop_5 (
    .CLK (lane_clk),
    .D   (code[5]),
    .QN  (code_q_n[5])
  );

  TIEHIx1_ASAP7_75t_SL u_code_tie_5 (
    .H (tie_high[5])
  );

  XOR2x1_ASAP7_75t_SL u_code_xor_5 (
    .A (code_q_n[5]),
    .B (tie_high[5]),
    .Y (code_out[5])
  );

  BUFx4_ASAP7_75t_SL u_code_buffer_5 (
    .A (code_out[5]),
    .Y (fe_code[5])
  );

  // Code bit 6
  DFFHQNx2_ASAP7_75t_SL u_code_flop_6 (
    .CLK (lane_clk),
    .D   (code[6]),
    .QN  (code_q_n[6])
  );

  TIEHIx1_ASAP7_75t_SL u_code_tie_6 (
    .H (tie_high[6])
  );

  XOR2x1_ASAP7_75t_SL u_code_xor_6 (
    .A (code_q_n[6]),
    .B (tie_high[6]),
    .Y (code_out[6])
  );

  BUFx4_ASAP7_75t_SL u_code_buffer_6 (
    .A (code_out[6]),
    .Y (fe_code[6])
  );

  // Code bit 7
  DFFHQNx2_ASAP7_75t_SL u_code_flop_7 (
    .CLK (lane_clk),
    .D   (code[7]),
    .QN  (code_q_n[7])
  );

  TIEHIx1_ASAP7_75t_SL u_code_tie_7 (
    .H (tie_high[7])
  );

  XOR2x1_ASAP7_75t_SL u_code_xor_7 (
    .A (code_q_n[7]),
    .B (tie_high[7]),
    .Y (code_out[7])
  );

  BUFx4_ASAP7_75t_SL u_code_buffer_7 (
    .A (code_out[7]),
    .Y (fe_code[7])
  );

  // Toggle on both lane_clk edges, both inverted outputs low in reset
  // The falling toggle samples the reset half a cycle after it changes.
  // Once the reset ends, it toggles first, so pi_fclk rises at a falling
  // lane_clk edge and falls at a rising one.
  assign rise_d = rise_q_n | lane_reset;
  assign fall_d = fall_q_n | lane_reset;

  DFFHQNx2_ASAP7_75t_SL u_rise_toggle (
    .CLK (lane_clk),
    .D   (rise_d),
    .QN  (rise_q_n)
  );

  DFFLQNx1_ASAP7_75t_SL u_fall_toggle (
    .CLK (lane_clk),
    .D   (fall_d),
    .QN  (fall_q_n)
  );

  XOR2x1_ASAP7_75t_SL u_clock_xor (
    .A (rise_q_n),
    .B (fall_q_n),
    .Y (clock_out)
  );

  BUFx4_ASAP7_75t_SL u_clock_buffer (
    .A (clock_out),
    .Y (pi_fclk)
  );

endmodule
