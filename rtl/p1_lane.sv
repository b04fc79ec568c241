module p1_lane #(
  parameter int LANE = 0
) (
  input  logic [3:0]   stage_clk,

  input  logic         valid_in,
  input  logic [7:0]   value_in,
  input  logic [7:0]   side,
  input  logic [7:0]   side_late,
  input  logic [7:0]   row_limit,
  input  logic [3:0]   column_limit,
  input  logic         short_columns,
  input  logic [4:0]   stair_lanes,
  input  logic [6:0]   stair_offset,
  input  logic [4:0]   first_region_lanes,
  input  logic [7:0]   first_dividend,
  input  logic [7:0]   second_dividend,
  input  logic [6:0]   group_column,
  input  logic [6:0]   group_row,
  input  logic [7:0]   group_length,
  input  logic [12:0]  row_start,
  input  logic         repetition,
  input  logic [3:0]   code_log,
  input  logic [8:0]   shift_offset,

  output logic [3:0]   lane_bank_low,
  output logic [3:0]   lane_bank_high,
  output logic [4:0]   lane_address,
  output logic [7:0]   lane_value
);

  localparam logic [12:0] LANE_TRIANGLE = 13'(LANE * (LANE - 1) / 2);

  // the last 120 positions read a fixed staircase of columns 15, 14, ... 1 long
  function automatic logic [7:0] staircase(input logic [6:0] offset);
    logic [6:0] start;
    staircase = 8'd0;
    start = 7'd0;
    for (int column = 0; column < 15; column++) begin
      if (offset >= start && offset < start + 7'(15 - column)) begin
        staircase = {4'(column), 4'(offset - start)};
      end
      start = start + 7'(15 - column);
    end
  endfunction

  // classify the lane and start its division
  logic [7:0]  stair_cell;
  logic        in_stair;
  logic        in_first_region;
  logic [7:0]  dividend;
  logic [4:0]  divisor;
  logic [4:0]  remainder;
  logic [4:3]  quotient_high;
  logic [7:0]  row_sum;

  always_comb begin
    in_stair = 5'(LANE) >= stair_lanes;
    stair_cell = staircase(stair_offset + 7'(LANE));
    in_first_region = 5'(LANE) < first_region_lanes;
    dividend = (in_first_region ? first_dividend : second_dividend) + 8'(LANE);
    divisor = in_first_region ? 5'(row_limit + 8'd1) : row_limit[4:0];
    remainder = {2'd0, dividend[7:5]};
    for (int bit_index = 4; bit_index >= 3; bit_index--) begin
      remainder = {remainder[3:0], dividend[bit_index]};
      quotient_high[bit_index] = remainder >= divisor;
      if (quotient_high[bit_index]) begin
        remainder = remainder - divisor;
      end
    end
    row_sum = {1'b0, group_row} + 8'(LANE);
  end

  logic        valid_5;
  logic [7:0]  value_5;
  logic        absolute_5;
  logic        dividing_5;
  logic [6:0]  column_5;
  logic [3:0]  row_5;
  logic [12:0] relative_5;
  logic [4:0]  remainder_5;
  logic [4:3]  quotient_5;
  logic [2:0]  dividend_5;
  logic [4:0]  divisor_5;

  always_ff @(posedge stage_clk[0]) begin
    valid_5 <= valid_in;
    value_5 <= value_in;
    remainder_5 <= remainder;
    quotient_5 <= quotient_high;
    dividend_5 <= dividend[2:0];
    divisor_5 <= divisor;
    relative_5 <= 13'(13'(LANE) * 13'(side - {1'b0, group_row})) - LANE_TRIANGLE;
    if (in_stair) begin
      absolute_5 <= 1'b1;
      dividing_5 <= 1'b0;
      column_5 <= 7'(side + {4'd0, stair_cell[7:4]} - 8'd15);
      row_5 <= stair_cell[3:0];
    end else if (short_columns) begin
      absolute_5 <= 1'b1;
      dividing_5 <= 1'b1;
      column_5 <= in_first_region ? 7'd0 : {3'd0, column_limit};
      row_5 <= 4'd0;
    end else if (row_sum < group_length) begin
      absolute_5 <= 1'b0;
      dividing_5 <= 1'b0;
      column_5 <= group_column;
      row_5 <= 4'd0;
    end else begin
      absolute_5 <= 1'b1;
      dividing_5 <= 1'b0;
      column_5 <= group_column + 7'd1;
      row_5 <= 4'(row_sum - group_length);
    end
  end

  // finish the division
  logic [4:0] remainder_low;
  logic [2:0] quotient_low;

  always_comb begin
    remainder_low = remainder_5;
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      remainder_low = {remainder_low[3:0], dividend_5[bit_index]};
      quotient_low[bit_index] = remainder_low >= divisor_5;
      if (quotient_low[bit_index]) begin
        remainder_low = remainder_low - divisor_5;
      end
    end
  end

  logic        valid_6;
  logic [7:0]  value_6;
  logic        absolute_6;
  logic [6:0]  column_6;
  logic [4:0]  quotient_6;
  logic [3:0]  row_6;
  logic [12:0] relative_6;

  always_ff @(posedge stage_clk[1]) begin
    valid_6 <= valid_5;
    value_6 <= value_5;
    absolute_6 <= absolute_5;
    relative_6 <= relative_5;
    column_6 <= column_5;
    if (dividing_5) begin
      quotient_6 <= {quotient_5, quotient_low};
      row_6 <= remainder_low[3:0];
    end else begin
      quotient_6 <= 5'd0;
      row_6 <= row_5;
    end
  end

  // interleaver index e = rowstart(i) + j
  logic        valid_7;
  logic [7:0]  value_7;
  logic [12:0] index_7;

  always_ff @(posedge stage_clk[2]) begin
    valid_7 <= valid_6;
    value_7 <= value_6;
    if (absolute_6) begin
      index_7 <= 13'((13'(row_6) * 13'({side_late, 1'b1} - {5'd0, row_6})) >> 1) + {6'd0, column_6} + {8'd0, quotient_6};
    end else begin
      index_7 <= row_start + relative_6 + {6'd0, column_6};
    end
  end

  // circular-buffer position n, with bank n mod 16 as one-hot low and high halves, both zero for an invalid lane
  logic [8:0] buffer_position;

  assign buffer_position = repetition ? 9'(index_7 & ((13'd1 << code_log) - 13'd1)) : 9'(index_7 + {4'd0, shift_offset});

  always_ff @(posedge stage_clk[3]) begin
    lane_bank_low <= valid_7 ? 4'd1 << buffer_position[1:0] : 4'd0;
    lane_bank_high <= valid_7 ? 4'd1 << buffer_position[3:2] : 4'd0;
    lane_value <= value_7;
    lane_address <= buffer_position[8:4];
  end

endmodule
