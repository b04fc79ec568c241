module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic synced_reset,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // assertion passes the two stages as well as release, so no register sees the reset change between edges
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  assign synced_reset = !second_stage;
  assign reset = test_mode ? !reset_n_in : !second_stage;

endmodule
