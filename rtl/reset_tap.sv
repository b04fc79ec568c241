module reset_tap (
  input  logic clk,
  input  logic synced_reset,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic held_n;

  // A kit flip-flop, so that synthesis keeps one copy beside each unit
  // instead of merging them into one register that drives the whole die.
  DFFHQNx1_ASAP7_75t_L u_flop (
    .CLK (clk),
    .D   (synced_reset),
    .QN  (held_n)
  );

  assign reset = test_mode ? !reset_n_in : !held_n;

endmodule
