module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // kit cells keep the mux intact through synthesis, so the constraints can name its pins
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (functional_clk),
    .A2 (select_n),
    .B1 (test_clk),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
