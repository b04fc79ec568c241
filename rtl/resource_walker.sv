module resource_walker (
  input  logic              clk,
  input  logic              reset,
  input  logic              plan_valid,
  input  logic              plan_tag,
  input  logic [13:0][11:0] counts,
  input  logic [13:0]       occupied,
  input  logic [3:0]        hop_symbol,
  input  logic [4:0]        chunk_elements,
  output logic              plan_taken,
  output logic              chunk_valid,
  input  logic              chunk_take,
  output logic [3:0]        chunk_symbol,
  output logic              chunk_hop,
  output logic [11:0]       chunk_start,
  output logic [4:0]        chunk_count,
  output logic              chunk_last,
  output logic              chunk_tag,
  output logic              idle
);

  logic        walking;
  logic        tag;
  logic [3:0]  symbol;
  logic [11:0] left;
  logic [11:0] position;

  // later symbols that carry elements
  logic [13:0] later;
  logic [3:0]  first_symbol;
  logic [3:0]  next_symbol;

  always_comb begin
    for (int l = 0; l < 14; l++) begin
      later[l] = occupied[l] && (4'(l) > symbol);
    end
    first_symbol = 4'd0;
    next_symbol = 4'd0;
    for (int l = 13; l >= 0; l--) begin
      if (occupied[l]) begin
        first_symbol = 4'(l);
      end
      if (later[l]) begin
        next_symbol = 4'(l);
      end
    end
  end

  logic free;
  logic symbol_end;
  logic emit;
  logic begin_plan;
  logic empty_plan;

  // the plan is released from a register, and the next one is taken only after the reader's view has followed
  logic finished;

  assign free = !chunk_valid || chunk_take;
  assign symbol_end = (left <= {7'd0, chunk_elements});
  assign emit = free && walking;
  assign begin_plan = free && !walking && plan_valid && !plan_taken;
  assign empty_plan = (occupied == 14'd0);
  assign finished = (emit && symbol_end && (later == 14'd0)) || (begin_plan && empty_plan);

  always_ff @(posedge clk) begin
    if (reset) begin
      plan_taken <= 1'b0;
    end else begin
      plan_taken <= finished;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walking <= 1'b0;
      chunk_valid <= 1'b0;
    end else if (emit) begin
      chunk_valid <= 1'b1;
      if (symbol_end && (later == 14'd0)) begin
        walking <= 1'b0;
      end
    end else if (begin_plan) begin
      walking <= !empty_plan;
      chunk_valid <= empty_plan;
    end else if (chunk_take) begin
      chunk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      chunk_symbol <= symbol;
      chunk_hop <= (symbol >= hop_symbol);
      chunk_start <= position;
      chunk_count <= symbol_end ? left[4:0] : chunk_elements;
      chunk_last <= symbol_end && (later == 14'd0);
      chunk_tag <= tag;
      if (symbol_end) begin
        symbol <= next_symbol;
        left <= counts[next_symbol];
        position <= 12'd0;
      end else begin
        left <= left - {7'd0, chunk_elements};
        position <= position + {7'd0, chunk_elements};
      end
    end else if (begin_plan) begin
      tag <= plan_tag;
      symbol <= first_symbol;
      left <= counts[first_symbol];
      position <= 12'd0;
      chunk_symbol <= 4'd0;
      chunk_hop <= 1'b0;
      chunk_start <= 12'd0;
      chunk_count <= 5'd0;
      chunk_last <= 1'b1;
      chunk_tag <= plan_tag;
    end
  end

  assign idle = !walking && !chunk_valid && !plan_taken;

endmodule
