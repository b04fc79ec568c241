module polar_pe (
  input  logic [7:0] a,
  input  logic [7:0] b,
  input  logic       partial,
  input  logic       g_function,
  output logic [7:0] result,
  output logic [6:0] magnitude,
  output logic       negative
);

  logic [6:0] magnitude_a;
  logic [6:0] magnitude_b;
  logic [6:0] f_magnitude;
  logic [7:0] f_result;
  logic [8:0] sum;
  logic [8:0] sum_magnitude;
  logic [7:0] g_result;

  // f half
  assign magnitude_a = a[7] ? 7'(-a[6:0]) : a[6:0];
  assign magnitude_b = b[7] ? 7'(-b[6:0]) : b[6:0];
  assign f_magnitude = (magnitude_a < magnitude_b) ? magnitude_a : magnitude_b;
  assign f_result = (a[7] ^ b[7]) ? 8'(-{1'b0, f_magnitude}) : {1'b0, f_magnitude};

  // g half, limited to -127 to 127
  assign sum = partial ? ({b[7], b} - {a[7], a}) : ({b[7], b} + {a[7], a});

  always_comb begin
    if (!sum[8] && sum[7]) begin
      g_result = 8'sd127;
    end else if (sum[8] && (!sum[7] || sum[6:0] == 7'd0)) begin
      g_result = -8'sd127;
    end else begin
      g_result = sum[7:0];
    end
  end

  assign result = g_function ? g_result : f_result;

  // decision inputs beside the result, to keep the negation off the leaf path
  assign sum_magnitude = sum[8] ? 9'(-sum) : sum;

  always_comb begin
    if (g_function) begin
      negative = sum[8];
      magnitude = (sum_magnitude > 9'd127) ? 7'd127 : sum_magnitude[6:0];
    end else begin
      negative = a[7] ^ b[7];
      magnitude = f_magnitude;
    end
  end

endmodule
