module polar_pe (
  input  logic [7:0] a,
  input  logic [7:0] b,
  input  logic       partial,
  input  logic       g_function,
  output logic [7:0] result,
  output logic [6:0] magnitude,
  output logic       negative
);

  logic [8:0] sum;
  logic [8:0] difference;
  logic [7:0] negated_a;
  logic [7:0] negated_b;
  logic       take_a;
  logic [7:0] f_result;
  logic [6:0] f_magnitude;
  logic [8:0] g_sum;
  logic [8:0] g_magnitude;
  logic [7:0] g_result;

  // both g sums, with the negations beside them
  assign sum = {b[7], b} + {a[7], a};
  assign difference = {b[7], b} - {a[7], a};
  assign negated_a = -a;
  assign negated_b = -b;

  // f compares |a| with |b| through the signs of the two sums, so no magnitude is
  // formed ahead of the compare; equal magnitudes give the same result either way
  always_comb begin
    case ({a[7], b[7]})
      2'b00: take_a = !difference[8];
      2'b10: take_a = !sum[8];
      2'b01: take_a = sum[8];
      default: take_a = difference[8];
    endcase
  end

  always_comb begin
    if (take_a) begin
      f_result = b[7] ? negated_a : a;
      f_magnitude = a[7] ? negated_a[6:0] : a[6:0];
    end else begin
      f_result = a[7] ? negated_b : b;
      f_magnitude = b[7] ? negated_b[6:0] : b[6:0];
    end
  end

  // g half, limited to -127 to 127
  assign g_sum = partial ? difference : sum;

  always_comb begin
    if (!g_sum[8] && g_sum[7]) begin
      g_result = 8'sd127;
    end else if (g_sum[8] && (!g_sum[7] || g_sum[6:0] == 7'd0)) begin
      g_result = -8'sd127;
    end else begin
      g_result = g_sum[7:0];
    end
  end

  assign result = g_function ? g_result : f_result;

  // decision inputs beside the result, to keep the negation off the leaf path
  assign g_magnitude = g_sum[8] ? 9'(-g_sum) : g_sum;

  always_comb begin
    if (g_function) begin
      negative = g_sum[8];
      magnitude = (g_magnitude > 9'd127) ? 7'd127 : g_magnitude[6:0];
    end else begin
      negative = a[7] ^ b[7];
      magnitude = f_magnitude;
    end
  end

endmodule
