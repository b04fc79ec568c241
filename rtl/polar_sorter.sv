module polar_sorter (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             compare,
  input  logic             rank_enable,
  input  logic [3:0]       active,
  input  logic [3:0][15:0] metric,
  input  logic [3:0][7:0]  extra,
  input  logic [3:0][6:0]  magnitude,
  input  logic [3:0]       hard,
  output logic [3:0][7:0]  select,
  output logic [3:0][15:0] survivor_metric
);

  logic [7:0][15:0] sum;
  logic [7:0][15:0] candidate_metric;
  logic [7:0]       candidate_valid;
  logic [7:0][7:0]  ahead;
  logic [7:0][2:0]  rank;
  logic             gated_clk;
  logic             rank_clk;
  logic [7:0]       ranked [4];
  logic [3:0][15:0] ranked_metric;

  // candidate 2p + b is path p with bit b
  always_comb begin
    for (int candidate = 0; candidate < 8; candidate++) begin
      if ((candidate % 2) == int'(hard[candidate / 2])) begin
        sum[candidate] = metric[candidate / 2] + 16'(extra[candidate / 2]);
      end else begin
        sum[candidate] = metric[candidate / 2] + 16'(extra[candidate / 2]) + 16'(magnitude[candidate / 2]);
      end
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (compare | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // metrics and pairwise order, ties to the lower candidate
  always_ff @(posedge gated_clk) begin
    for (int candidate = 0; candidate < 8; candidate++) begin
      candidate_metric[candidate] <= sum[candidate];
      candidate_valid[candidate] <= active[candidate / 2];
      for (int other = 0; other < 8; other++) begin
        if (other < candidate) begin
          ahead[other][candidate] <= sum[other] <= sum[candidate];
        end else if (other > candidate) begin
          ahead[other][candidate] <= sum[other] < sum[candidate];
        end else begin
          ahead[other][candidate] <= 1'b0;
        end
      end
    end
  end

  // ranks
  always_comb begin
    for (int candidate = 0; candidate < 8; candidate++) begin
      rank[candidate] = 3'd0;
      for (int other = 0; other < 8; other++) begin
        rank[candidate] = rank[candidate] + 3'(candidate_valid[other] & ahead[other][candidate]);
      end
    end
  end

  // survivor of rank r becomes path r
  always_comb begin
    for (int path = 0; path < 4; path++) begin
      ranked_metric[path] = 16'd0;
      for (int candidate = 0; candidate < 8; candidate++) begin
        ranked[path][candidate] = candidate_valid[candidate] && rank[candidate] == 3'(path);
        ranked_metric[path] = ranked_metric[path] | ({16{ranked[path][candidate]}} & candidate_metric[candidate]);
      end
    end
  end

  clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (rank_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  // registered to keep the ranks away from the wide path copy
  always_ff @(posedge rank_clk) begin
    for (int path = 0; path < 4; path++) begin
      select[path] <= ranked[path];
    end
    survivor_metric <= ranked_metric;
  end

endmodule
