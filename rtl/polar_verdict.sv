module polar_verdict (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             order,
  input  logic [3:0]       active,
  input  logic [3:0][15:0] metric,
  input  logic [3:0]       passed,
  output logic [3:0]       chosen,
  output logic             crc_ok
);

  logic [3:0][3:0] ahead;
  logic [3:0]      valid;
  logic [3:0]      valid_passed;
  logic [3:0]      first;
  logic [3:0]      first_passed;
  logic            gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (order | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // final order by metric, then path number
  always_ff @(posedge gated_clk) begin
    valid <= active;
    valid_passed <= active & passed;
    for (int path = 0; path < 4; path++) begin
      for (int other = 0; other < 4; other++) begin
        if (other < path) begin
          ahead[other][path] <= metric[other] <= metric[path];
        end else if (other > path) begin
          ahead[other][path] <= metric[other] < metric[path];
        end else begin
          ahead[other][path] <= 1'b0;
        end
      end
    end
  end

  // first path that passes, else the first path
  always_comb begin
    for (int path = 0; path < 4; path++) begin
      first[path] = valid[path];
      first_passed[path] = valid_passed[path];
      for (int other = 0; other < 4; other++) begin
        if (valid[other] && ahead[other][path]) begin
          first[path] = 1'b0;
        end
        if (valid_passed[other] && ahead[other][path]) begin
          first_passed[path] = 1'b0;
        end
      end
    end
  end

  assign crc_ok = |valid_passed;
  assign chosen = crc_ok ? first_passed : first;

endmodule
