module p1_deinterleave (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         beat_slot,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [4:0]   beat_count,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_drop,
  input  logic [1:0]   beat_gen,
  input  logic [13:0]  beat_e,
  input  logic [3:0]   beat_code_log,
  input  logic [1:0]   beat_mode,
  input  logic [12:0]  beat_position,

  output logic [3:0]   lane_bank_low [16],
  output logic [3:0]   lane_bank_high [16],
  output logic [4:0]   lane_address [16],
  output logic [7:0]   lane_value [16],
  output logic         group_slot,
  output logic         group_last,
  output logic         group_drop,
  output logic [1:0]   group_gen,
  output logic [3:0]   group_code_log,
  output logic [1:0]   group_mode,
  output logic [13:0]  group_e
);

  localparam int STAGES = 9;
  localparam logic [1:0] MODE_REPETITION = 2'd0;
  localparam logic [1:0] MODE_PUNCTURING = 2'd1;

  function automatic logic [13:0] triangle(input logic [7:0] side_value);
    triangle = 14'((16'(side_value) * (16'(side_value) + 16'd1)) >> 1);
  endfunction

  function automatic logic [7:0] column_length(input logic [7:0] column, input logic [7:0] side_value, input logic [7:0] row_value, input logic [3:0] column_value);
    logic [7:0] plateau;
    if (column >= side_value) begin
      column_length = 8'd0;
    end else begin
      plateau = row_value + ((column < {4'd0, column_value}) ? 8'd1 : 8'd0);
      column_length = (side_value - column < plateau) ? side_value - column : plateau;
    end
  endfunction

  function automatic logic [4:0] lane_limit(input logic [13:0] boundary, input logic [12:0] start);
    if (boundary <= {1'b0, start}) begin
      lane_limit = 5'd0;
    end else if (boundary - {1'b0, start} >= 14'd16) begin
      lane_limit = 5'd16;
    end else begin
      lane_limit = 5'(boundary - {1'b0, start});
    end
  endfunction

  // stage s holds the beat s cycles after the input register and is clocked only when it takes one
  logic [STAGES:1] slot;
  logic         stage_enable [1:STAGES];
  logic         stage_clk [1:STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        slot[stage] <= 1'b0;
      end
    end else begin
      slot[1] <= beat_slot;
      for (int stage = 2; stage <= STAGES; stage++) begin
        slot[stage] <= slot[stage - 1];
      end
    end
  end

  always_comb begin
    stage_enable[1] = beat_slot;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_enable[stage] = slot[stage - 1];
    end
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[stage] || reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // beat fields
  logic         valid [0:STAGES];
  logic         last [0:STAGES];
  logic         drop [0:STAGES];
  logic [1:0]   gen [0:STAGES];
  logic [13:0]  e_total [0:STAGES];
  logic [3:0]   code_log [0:STAGES];
  logic [1:0]   mode [0:STAGES];
  logic [4:0]   count [0:4];
  logic         first [0:4];
  logic [12:0]  position [0:4];
  logic [127:0] data [0:5];

  assign valid[0] = beat_valid;
  assign last[0] = beat_last;
  assign drop[0] = beat_drop;
  assign gen[0] = beat_gen;
  assign e_total[0] = beat_e;
  assign code_log[0] = beat_code_log;
  assign mode[0] = beat_mode;
  assign count[0] = beat_count;
  assign first[0] = beat_first;
  assign position[0] = beat_position;
  assign data[0] = beat_data;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_fields
    logic        stored_valid;
    logic        stored_last;
    logic        stored_drop;
    logic [1:0]  stored_gen;
    logic [13:0] stored_e;
    logic [3:0]  stored_code_log;
    logic [1:0]  stored_mode;

    always_ff @(posedge stage_clk[stage]) begin
      stored_valid <= valid[stage - 1];
      stored_last <= last[stage - 1];
      stored_drop <= drop[stage - 1];
      stored_gen <= gen[stage - 1];
      stored_e <= e_total[stage - 1];
      stored_code_log <= code_log[stage - 1];
      stored_mode <= mode[stage - 1];
    end

    assign valid[stage] = stored_valid;
    assign last[stage] = stored_last;
    assign drop[stage] = stored_drop;
    assign gen[stage] = stored_gen;
    assign e_total[stage] = stored_e;
    assign code_log[stage] = stored_code_log;
    assign mode[stage] = stored_mode;
  end

  for (genvar stage = 1; stage <= 4; stage++) begin : g_walk_fields
    logic [4:0]  stored_count;
    logic        stored_first;
    logic [12:0] stored_position;

    always_ff @(posedge stage_clk[stage]) begin
      stored_count <= count[stage - 1];
      stored_first <= first[stage - 1];
      stored_position <= position[stage - 1];
    end

    assign count[stage] = stored_count;
    assign first[stage] = stored_first;
    assign position[stage] = stored_position;
  end

  for (genvar stage = 1; stage <= 5; stage++) begin : g_data
    logic [127:0] stored_data;

    always_ff @(posedge stage_clk[stage]) begin
      stored_data <= data[stage - 1];
    end

    assign data[stage] = stored_data;
  end

  // triangle side T from the edge of a thermometer code of constant compares
  logic [128:1] below;
  logic [6:0]   side_less;
  logic [7:0]   side [0:7];

  always_comb begin
    for (int t = 1; t < 128; t++) begin
      below[t] = 14'(t * (t + 1) / 2) < beat_e;
    end
    below[128] = 1'b0;
    side_less = 7'd0;
    for (int t = 1; t < 128; t++) begin
      if (below[t] && !below[t + 1]) begin
        side_less = side_less | 7'(t);
      end
    end
  end

  assign side[0] = {1'b0, side_less} + 8'd1;

  for (genvar stage = 1; stage <= 7; stage++) begin : g_side
    logic [7:0] stored_side;

    always_ff @(posedge stage_clk[stage]) begin
      stored_side <= side[stage - 1];
    end

    assign side[stage] = stored_side;
  end

  // cells missing from the last rows
  logic [6:0] missing;

  always_ff @(posedge stage_clk[2]) begin
    missing <= 7'(triangle(side[1]) - e_total[1]);
  end

  // last filled row i* and its length j*
  logic [16:1] spare_below;
  logic [3:0]  spare_less;
  logic [4:0]  spare;
  logic [7:0]  row_limit;
  logic [3:0]  column_limit;

  // h is found like T, and its 16th compare is always false because D is below 128
  always_comb begin
    for (int t = 1; t < 16; t++) begin
      spare_below[t] = 8'(t * (t + 1) / 2) < {1'b0, missing};
    end
    spare_below[16] = 1'b0;
    spare_less = 4'd0;
    for (int t = 1; t < 16; t++) begin
      if (spare_below[t] && !spare_below[t + 1]) begin
        spare_less = spare_less | 4'(t);
      end
    end
    spare = (missing != 7'd0) ? {1'b0, spare_less} + 5'd1 : 5'd0;
    column_limit = 4'(triangle({3'd0, spare}) - {7'd0, missing});
    row_limit = side[2] - {3'd0, spare};
  end

  logic [7:0] row_limit_3;
  logic [3:0] column_limit_3;
  logic [7:0] row_limit_4;
  logic [3:0] column_limit_4;

  always_ff @(posedge stage_clk[3]) begin
    row_limit_3 <= row_limit;
    column_limit_3 <= column_limit;
  end

  always_ff @(posedge stage_clk[4]) begin
    row_limit_4 <= row_limit_3;
    column_limit_4 <= column_limit_3;
  end

  // region boundaries
  logic [4:0]  stair_length;
  logic        short_columns;
  logic [8:0]  first_region_end;
  logic [13:0] stair_start;
  logic [13:0] stair_shift;
  logic [8:0]  shift_offset [3:8];

  assign stair_length = (row_limit_3 > 8'd16) ? 5'd15 : 5'(row_limit_3 - 8'd1);

  always_ff @(posedge stage_clk[4]) begin
    short_columns <= row_limit_3 < 8'd16;
    first_region_end <= 9'({5'd0, column_limit_3} * ({4'd0, row_limit_3[4:0]} + 9'd1));
    stair_start <= e_total[3] - triangle({3'd0, stair_length});
    stair_shift <= 14'd120 - e_total[3];
  end

  // the puncturing shift N - E
  assign shift_offset[3] = (mode[3] == MODE_PUNCTURING) ? 9'((14'd1 << code_log[3]) - e_total[3]) : 9'd0;

  for (genvar stage = 4; stage <= 8; stage++) begin : g_offset
    logic [8:0] stored_offset;

    always_ff @(posedge stage_clk[stage]) begin
      stored_offset <= shift_offset[stage - 1];
    end

    assign shift_offset[stage] = stored_offset;
  end

  // group start, walked one beat at a time and only used while columns are at least 16 long
  logic [6:0] walk_column;
  logic [6:0] walk_row;
  logic [7:0] walk_length;
  logic [6:0] start_column;
  logic [6:0] start_row;
  logic [7:0] start_length;
  logic [7:0] walk_sum;

  always_comb begin
    if (first[4]) begin
      start_column = 7'd0;
      start_row = 7'd0;
      start_length = column_length(8'd0, side[4], row_limit_4, column_limit_4);
    end else begin
      start_column = walk_column;
      start_row = walk_row;
      start_length = walk_length;
    end
    walk_sum = {1'b0, start_row} + {3'd0, count[4]};
  end

  always_ff @(posedge clk) begin
    if (slot[4] && valid[4]) begin
      if (walk_sum < start_length) begin
        walk_column <= start_column;
        walk_row <= walk_sum[6:0];
        walk_length <= start_length;
      end else begin
        walk_column <= start_column + 7'd1;
        walk_row <= 7'(walk_sum - start_length);
        walk_length <= column_length({1'b0, start_column} + 8'd1, side[4], row_limit_4, column_limit_4);
      end
    end
  end

  // per-beat values common to all lanes, with region boundaries turned into lane counts
  logic [6:0]  group_column;
  logic [6:0]  group_row;
  logic [7:0]  group_length;
  logic [7:0]  group_row_limit;
  logic [3:0]  group_column_limit;
  logic [4:0]  stair_lanes;
  logic [6:0]  stair_offset;
  logic [4:0]  first_region_lanes;
  logic [7:0]  first_dividend;
  logic [7:0]  second_dividend;
  logic [4:0]  valid_lanes;
  logic        group_short_columns;

  always_ff @(posedge stage_clk[5]) begin
    group_column <= start_column;
    group_row <= start_row;
    group_length <= start_length;
    group_row_limit <= row_limit_4;
    group_column_limit <= column_limit_4;
    group_short_columns <= short_columns;
    stair_lanes <= lane_limit(stair_start, position[4]);
    stair_offset <= 7'(14'(position[4]) + stair_shift);
    first_region_lanes <= lane_limit({5'd0, first_region_end}, position[4]);
    first_dividend <= position[4][7:0];
    second_dividend <= 8'(position[4] - 13'(first_region_end));
    valid_lanes <= valid[4] ? count[4] : 5'd0;
  end

  // row start of the group's first row, rowstart(i) = i (2T + 1 - i) / 2
  logic [8:0]  row_factor;
  logic [6:0]  factor_row;
  logic [12:0] row_start;

  always_ff @(posedge stage_clk[6]) begin
    row_factor <= {side[5], 1'b1} - {2'd0, group_row};
    factor_row <= group_row;
  end

  always_ff @(posedge stage_clk[7]) begin
    row_start <= 13'((16'(factor_row) * 16'(row_factor)) >> 1);
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    p1_lane #(
      .LANE (lane)
    ) u_lane (
      .stage_clk           ({stage_clk[9], stage_clk[8], stage_clk[7], stage_clk[6]}),
      .valid_in            (5'(lane) < valid_lanes),
      .value_in            (data[5][8 * lane +: 8]),
      .side                (side[5]),
      .side_late           (side[7]),
      .row_limit           (group_row_limit),
      .column_limit        (group_column_limit),
      .short_columns       (group_short_columns),
      .stair_lanes         (stair_lanes),
      .stair_offset        (stair_offset),
      .first_region_lanes  (first_region_lanes),
      .first_dividend      (first_dividend),
      .second_dividend     (second_dividend),
      .group_column        (group_column),
      .group_row           (group_row),
      .group_length        (group_length),
      .row_start           (row_start),
      .repetition          (mode[8] == MODE_REPETITION),
      .code_log            (code_log[8]),
      .shift_offset        (shift_offset[8]),
      .lane_bank_low       (lane_bank_low[lane]),
      .lane_bank_high      (lane_bank_high[lane]),
      .lane_address        (lane_address[lane]),
      .lane_value          (lane_value[lane])
    );
  end

  assign group_slot = slot[STAGES];
  assign group_last = valid[STAGES] && last[STAGES];
  assign group_drop = drop[STAGES];
  assign group_gen = gen[STAGES];
  assign group_code_log = code_log[STAGES];
  assign group_mode = mode[STAGES];
  assign group_e = e_total[STAGES];

endmodule
