module polar_crc (
  input  logic [10:0] remainder,
  input  logic        bit_in,
  input  logic        long_crc,
  output logic [10:0] next
);

  logic feedback;

  // generator polynomials D^11 + D^10 + D^9 + D^5 + 1 and D^6 + D^5 + 1
  assign feedback = bit_in ^ (long_crc ? remainder[10] : remainder[5]);

  always_comb begin
    if (long_crc) begin
      next = {remainder[9:0], 1'b0} ^ (feedback ? 11'h621 : 11'h000);
    end else begin
      next = {5'd0, remainder[4:0], 1'b0} ^ (feedback ? 11'h021 : 11'h000);
    end
  end

endmodule
