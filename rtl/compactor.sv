module compactor #(
  parameter bit SELECT_CLASS = 1'b1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [10:0]  job_start,
  input  logic [20:0]  job_target,
  input  logic [1:0]   job_cand,
  input  logic [11:0]  job_tag,
  input  logic         job_preload,
  input  logic [255:0] job_word,
  input  logic [31:0]  job_classes,
  input  logic [5:0]   job_first_count,
  input  logic [127:0] job_row,
  input  logic [23:0]  job_row_counts,
  output logic         job_done,
  output logic         busy,
  output logic [10:0]  read_pointer,

  input  logic [10:0]  sb_written,
  output logic         sb_read,
  output logic [9:0]   sb_read_address,
  input  logic         sb_read_grant,
  input  logic [255:0] sb_read_data,

  input  logic [35:0]  map_written,
  output logic         map_read,
  output logic [7:0]   map_address,
  input  logic         map_grant,
  input  logic [511:0] map_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_count,
  output logic         out_last,
  output logic [11:0]  out_tag
);

  localparam int HALF = 16;
  localparam int SLOTS = 3;

  // each nibble as a full adder plus one bit, which maps to fewer levels than a tree of pair sums
  function automatic logic [3:0] count_byte(input logic [7:0] bits);
    logic [2:0] low;
    logic [2:0] high;
    low = {1'b0, (bits[0] & bits[1]) | (bits[2] & (bits[0] ^ bits[1])), ^bits[2:0]} + {2'd0, bits[3]};
    high = {1'b0, (bits[4] & bits[5]) | (bits[6] & (bits[4] ^ bits[5])), ^bits[6:4]} + {2'd0, bits[7]};
    return {1'b0, low} + {1'b0, high};
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    return {1'b0, count_byte(bits[7:0])} + {1'b0, count_byte(bits[15:8])};
  endfunction

  logic         job_accept;
  logic         preload;
  logic [10:0]  after_start;
  logic [3:0]   cand_select;
  logic [3:0]   map_select;
  logic [1:0]   cand;
  logic [11:0]  tag;

  logic [8:0]   selected_map_written;
  logic [127:0] selected_map_data;

  // job start
  assign job_ready = !busy;
  assign job_accept = job_valid && !busy;

  // an empty packet takes no word, so a preload that came with it is dropped
  assign preload = job_preload && job_target != 21'd0;
  assign after_start = job_start + 11'd1;

  // The tag carries the candidate in bits 9:8, so those bits are loaded from job_cand and cand reads them
  // back. Synthesis merged separate copies into one register, and the equivalence check with the RTL then
  // failed on sch_tag[8], because the RTL's copies can differ before the first job.
  always_ff @(posedge clk) begin
    if (job_accept) begin
      tag <= {job_tag[11:10], job_cand, job_tag[7:0]};
    end
  end

  assign cand = tag[9:8];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      cand_select[c] = cand == c[1:0];
    end
  end

  // A one-hot copy of the candidate drives the 512-bit map data select, so that the tag register keeps a small
  // load for the written count select on the map read path. Its encoding differs from the tag's, so synthesis
  // keeps the two apart.
  always_ff @(posedge clk) begin
    if (job_accept) begin
      for (int c = 0; c < 4; c++) begin
        map_select[c] <= job_cand == c[1:0];
      end
    end
  end

  always_comb begin
    selected_map_written = '0;
    selected_map_data = '0;
    for (int c = 0; c < 4; c++) begin
      selected_map_written = selected_map_written | ({9{cand_select[c]}} & map_written[9*c +: 9]);
      selected_map_data = selected_map_data | ({128{map_select[c]}} & map_data[128*c +: 128]);
    end
  end

  // map rows
  // a preloaded job brings only the class bits of its second word, so that row is used for one word and fetched again
  logic [127:0] head_row;
  logic [63:0]  head_bytes;
  logic [3:0]   head_any;
  logic [127:0] next_row;
  logic [63:0]  next_bytes;
  logic [3:0]   next_any;
  logic [127:0] arrive_lanes;
  logic [63:0]  arrive_bytes;
  logic [3:0]   arrive_any;
  logic [127:0] job_lanes;
  logic [63:0]  job_bytes;
  logic [3:0]   job_any;
  logic [1:0]   row_filled;
  logic         row_pending;
  logic         head_single;
  logic [8:0]   fetch_row;
  logic [8:0]   map_lead;
  logic         row_pop;
  logic         row_arrive;
  logic         launch_done;

  // the row is written when map_written - fetch_row lies in 1 to 256, so map_written - fetch_row - 1 is below 256
  assign map_lead = selected_map_written + ~fetch_row;
  assign map_read = busy && !launch_done && !row_filled[1] && !(row_filled[0] && row_pending) && !map_lead[8];
  assign map_address = fetch_row[7:0];
  assign row_arrive = row_pending;

  // selected lanes of each byte, and whether a word has any, found as the row arrives
  // the launch adds the four byte counts of its word, so the map read returns through one byte count only
  assign arrive_lanes = SELECT_CLASS ? selected_map_data : ~selected_map_data;
  assign job_lanes = SELECT_CLASS ? job_row : ~job_row;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      arrive_bytes[4*i +: 4] = count_byte(arrive_lanes[8*i +: 8]);
      job_bytes[4*i +: 4] = count_byte(job_lanes[8*i +: 8]);
    end
    for (int i = 0; i < 4; i++) begin
      arrive_any[i] = arrive_lanes[32*i +: 32] != 32'd0;
      job_any[i] = job_lanes[32*i +: 32] != 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_pending <= 1'b0;
    end else begin
      row_pending <= map_read && map_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      fetch_row <= preload ? after_start[10:2] + {8'd0, after_start[1:0] == 2'd3} : job_start[10:2];
    end else if (map_read && map_grant) begin
      fetch_row <= fetch_row + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_filled <= '0;
      head_single <= 1'b0;
    end else if (job_accept) begin
      row_filled <= {1'b0, preload};
      head_single <= preload;
    end else begin
      case ({row_arrive, row_pop})
        2'b10: row_filled <= {row_filled[0], 1'b1};
        2'b01: row_filled <= {1'b0, row_filled[1]};
        default: row_filled <= row_filled;
      endcase
      if (row_pop) begin
        head_single <= 1'b0;
      end
    end
  end

  logic head_row_load;
  logic next_row_load;
  logic head_row_clk;
  logic next_row_clk;

  assign head_row_load = job_accept || row_pop || (row_arrive && !row_filled[0]);
  assign next_row_load = !job_accept && row_arrive && (row_pop ? row_filled[1] : row_filled[0]);

  clock_gate u_head_row_gate (
    .clk         (clk),
    .enable      (head_row_load | reset),
    .test_enable (scan_en),
    .gated_clk   (head_row_clk)
  );

  clock_gate u_next_row_gate (
    .clk         (clk),
    .enable      (next_row_load | reset),
    .test_enable (scan_en),
    .gated_clk   (next_row_clk)
  );

  always_ff @(posedge head_row_clk) begin
    if (job_accept) begin
      head_row <= job_row;
      head_bytes <= job_bytes;
      head_any <= job_any;
    end else if (row_pop && row_filled[1]) begin
      head_row <= next_row;
      head_bytes <= next_bytes;
      head_any <= next_any;
    end else begin
      head_row <= selected_map_data;
      head_bytes <= arrive_bytes;
      head_any <= arrive_any;
    end
  end

  always_ff @(posedge next_row_clk) begin
    next_row <= selected_map_data;
    next_bytes <= arrive_bytes;
    next_any <= arrive_any;
  end

  // word launch
  // word_position is pointer[1:0] one-hot, so that the word selects leave the pointer's load small
  logic [10:0]  pointer;
  logic [3:0]   word_position;
  logic [3:0]   start_position;
  logic [20:0]  remaining;
  logic [10:0]  written_lead;
  logic         word_written;
  logic [31:0]  word_classes;
  logic [31:0]  word_select;
  logic [15:0]  word_bytes;
  logic         word_any;
  logic [4:0]   word_low_count;
  logic [4:0]   word_high_count;
  logic [5:0]   word_count;
  logic         word_final;
  logic         keep_high;
  logic         launch_ready;
  logic         word_free;
  logic         skip;
  logic         launch;

  // the word is written when sb_written - pointer lies in 1 to 1024, so sb_written - pointer - 1 is below 1024
  assign written_lead = sb_written + ~pointer;
  assign word_written = !written_lead[10];

  always_comb begin
    word_classes = '0;
    word_bytes = '0;
    for (int w = 0; w < 4; w++) begin
      word_classes = word_classes | ({32{word_position[w]}} & head_row[32*w +: 32]);
      word_bytes = word_bytes | ({16{word_position[w]}} & head_bytes[16*w +: 16]);
    end
  end

  assign word_select = SELECT_CLASS ? word_classes : ~word_classes;
  assign word_any = (word_position & head_any) != 4'd0;
  assign word_low_count = {1'b0, word_bytes[3:0]} + {1'b0, word_bytes[7:4]};
  assign word_high_count = {1'b0, word_bytes[11:8]} + {1'b0, word_bytes[15:12]};
  assign word_count = {1'b0, word_low_count} + {1'b0, word_high_count};
  assign word_final = remaining <= {15'd0, word_count};
  assign keep_high = remaining > {16'd0, word_low_count};
  assign launch_ready = busy && !launch_done && row_filled[0] && word_written;
  assign skip = launch_ready && !word_any;
  assign sb_read = launch_ready && word_any && word_free;
  assign sb_read_address = pointer[9:0];
  assign launch = sb_read && sb_read_grant;
  assign row_pop = (skip || launch) && (word_position[3] || head_single);
  assign read_pointer = pointer;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      start_position[w] = (preload ? after_start[1:0] : job_start[1:0]) == w[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      pointer <= preload ? after_start : job_start;
      word_position <= start_position;
      remaining <= preload ? job_target - {15'd0, job_first_count} : job_target;
    end else if (skip || launch) begin
      pointer <= pointer + 11'd1;
      word_position <= {word_position[2:0], word_position[3]};
      remaining <= remaining - {15'd0, word_count};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_done <= 1'b0;
    end else if (job_accept) begin
      launch_done <= preload ? (job_target <= {15'd0, job_first_count}) : (job_target == 21'd0);
    end else if (launch) begin
      launch_done <= word_final;
    end
  end

  // read return
  logic         read_pending;
  logic [31:0]  pending_select;
  logic [1:0]   pending_halves;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      pending_select <= word_select;
      pending_halves <= {keep_high && word_select[31:16] != 16'd0, word_select[15:0] != 16'd0};
    end
  end

  // word stage, one half compacted a cycle
  logic [255:0] word_data;
  logic [31:0]  word_lanes;
  logic [1:0]   word_halves;
  logic         word_load;
  logic [31:0]  job_select;
  logic [1:0]   job_halves;
  logic         word_clk;
  logic         half_take;
  logic [1:0]   halves_after;

  assign job_select = SELECT_CLASS ? job_classes : ~job_classes;
  assign job_halves = {job_select[31:16] != 16'd0 && job_target > {16'd0, count_ones(job_select[15:0])},
                       job_select[15:0] != 16'd0};
  assign word_load = read_pending || (job_accept && preload);
  assign halves_after = half_take ? {word_halves[1] && word_halves[0], 1'b0} : word_halves;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load | reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= read_pending ? sb_read_data : job_word;
    word_lanes <= read_pending ? pending_select : job_select;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_halves <= '0;
    end else if (word_load) begin
      word_halves <= read_pending ? pending_halves : job_halves;
    end else begin
      word_halves <= halves_after;
    end
  end

  // half registers
  // upper_half is !word_halves[0], held apart to drive the 128-bit half select alone
  // half_lanes holds the select bits of the half compacted next
  logic         upper_half;
  logic         first_upper;
  logic [31:0]  lanes_in;
  logic [15:0]  next_lanes;
  logic [15:0]  half_lanes;
  logic         half_load;
  logic         half_clk;

  assign lanes_in = read_pending ? pending_select : job_select;
  assign first_upper = !(read_pending ? pending_halves[0] : job_halves[0]);
  assign half_load = word_load || half_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      upper_half <= 1'b1;
    end else if (word_load) begin
      upper_half <= first_upper;
    end else if (half_take) begin
      upper_half <= 1'b1;
    end
  end

  // the word register loads in reset as well, and the half that follows it is then the upper one
  always_comb begin
    if (reset) begin
      next_lanes = lanes_in[31:16];
    end else if (word_load) begin
      next_lanes = first_upper ? lanes_in[31:16] : lanes_in[15:0];
    end else begin
      next_lanes = word_lanes[31:16];
    end
  end

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (half_load | reset),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_lanes <= next_lanes;
  end

  // compaction of one half
  // lane k moves down by the unselected lanes below it, in steps of 1, 2, 4 and 8, so no two lanes meet
  logic [127:0] half_data;
  logic [3:0]   unselected_below [HALF];
  logic [1:0]   scan_two [HALF];
  logic [2:0]   scan_four [HALF];
  logic [3:0]   scan_eight [HALF];
  logic [7:0]   step_lane [5][HALF];
  logic [15:0]  step_present [5];
  logic [3:0]   step_shift [5][HALF];
  logic [127:0] packed_data;
  logic [4:0]   packed_count;

  assign half_data = upper_half ? word_data[255:128] : word_data[127:0];
  assign packed_count = count_ones(half_lanes);

  always_comb begin
    for (int k = 0; k < HALF; k++) begin
      scan_two[k] = {1'b0, k >= 1 && !half_lanes[k-1]} + {1'b0, k >= 2 && !half_lanes[k-2]};
    end
    for (int k = 0; k < HALF; k++) begin
      scan_four[k] = {1'b0, scan_two[k]} + ((k >= 2) ? {1'b0, scan_two[k-2]} : 3'd0);
    end
    for (int k = 0; k < HALF; k++) begin
      scan_eight[k] = {1'b0, scan_four[k]} + ((k >= 4) ? {1'b0, scan_four[k-4]} : 4'd0);
    end
    for (int k = 0; k < HALF; k++) begin
      unselected_below[k] = scan_eight[k] + ((k >= 8) ? scan_eight[k-8] : 4'd0);
    end
  end

  always_comb begin
    for (int k = 0; k < HALF; k++) begin
      step_lane[0][k] = half_data[8*k +: 8];
      step_present[0][k] = half_lanes[k];
      step_shift[0][k] = unselected_below[k];
    end
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < HALF; k++) begin
        if (step_present[b][k] && !step_shift[b][k][b]) begin
          step_lane[b+1][k] = step_lane[b][k];
          step_present[b+1][k] = 1'b1;
          step_shift[b+1][k] = step_shift[b][k];
        end else if (k + (1 << b) < HALF && step_present[b][k + (1 << b)] && step_shift[b][k + (1 << b)][b]) begin
          step_lane[b+1][k] = step_lane[b][k + (1 << b)];
          step_present[b+1][k] = 1'b1;
          step_shift[b+1][k] = step_shift[b][k + (1 << b)];
        end else begin
          step_lane[b+1][k] = '0;
          step_present[b+1][k] = 1'b0;
          step_shift[b+1][k] = '0;
        end
      end
    end
    for (int k = 0; k < HALF; k++) begin
      packed_data[8*k +: 8] = step_lane[4][k];
    end
  end

  // packed stage
  logic         dense_valid;
  logic [127:0] dense_data;
  logic [4:0]   dense_count;
  logic         dense_clk;
  logic         dense_move;
  logic [5:0]   buffered;
  logic         dense_next_valid;
  logic         room_next;

  assign half_take = word_halves != 2'd0 && (!dense_valid || dense_move);

  clock_gate u_dense_gate (
    .clk         (clk),
    .enable      (half_take | reset),
    .test_enable (scan_en),
    .gated_clk   (dense_clk)
  );

  always_ff @(posedge dense_clk) begin
    dense_data <= packed_data;
    dense_count <= packed_count;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dense_valid <= 1'b0;
    end else begin
      dense_valid <= dense_next_valid;
    end
  end

  // a read is launched only when the word stage is sure to be free as its data arrive
  // the output may not drain next cycle, so the room check assumes it does not
  assign dense_next_valid = half_take || (dense_valid && !dense_move);
  assign room_next = {1'b0, buffered} + (dense_move ? {2'd0, dense_count} : 7'd0) <= 7'd32;

  always_comb begin
    logic [1:0] halves_next;
    halves_next = read_pending ? pending_halves : halves_after;
    word_free = halves_next == 2'd0
                || (halves_next != 2'd3 && (!dense_next_valid || room_next));
  end

  // merge ring of three 16-lane slots
  logic [SLOTS-1:0][HALF-1:0][7:0] ring;
  logic [1:0]   head;
  logic [SLOTS-1:0] head_select;
  logic [1:0]   write_slot;
  logic [1:0]   write_slot_next;
  logic [3:0]   write_lane;
  logic [20:0]  merge_remaining;
  logic         complete;
  logic [4:0]   take;
  logic [4:0]   lane_end;
  logic [7:0]   rotated [HALF];
  logic         handshake;

  assign dense_move = dense_valid && {1'b0, buffered} + {2'd0, dense_count} <= 7'd48;
  assign take = (merge_remaining < {16'd0, dense_count}) ? merge_remaining[4:0] : dense_count;
  assign lane_end = {1'b0, write_lane} + take;
  assign write_slot_next = (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      head_select[s] = head == s[1:0];
    end
  end

  logic [7:0]   turn [5][HALF];

  always_comb begin
    for (int j = 0; j < HALF; j++) begin
      turn[0][j] = dense_data[8*j +: 8];
    end
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < HALF; j++) begin
        turn[b+1][j] = write_lane[b] ? turn[b][(j - (1 << b)) & (HALF - 1)] : turn[b][j];
      end
    end
    for (int j = 0; j < HALF; j++) begin
      rotated[j] = turn[4][j];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar j = 0; j < HALF; j++) begin : g_lane
      logic [3:0] offset;
      logic       lane_write;
      logic       lane_clk;

      assign offset = 4'(j) - write_lane;
      assign lane_write = dense_move && {1'b0, offset} < take
                          && (j >= write_lane ? write_slot == s : write_slot_next == s);

      clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_write | reset),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        ring[s][j] <= rotated[j];
      end
    end
  end

  assign out_valid = busy && (buffered >= 6'd16 || complete);
  assign out_last = complete && buffered <= 6'd16;
  assign out_count = (buffered >= 6'd16) ? 5'd16 : buffered[4:0];
  assign out_tag = tag;
  assign handshake = out_valid && out_ready;
  assign job_done = handshake && out_last;

  // lanes at and above the count are masked, because the ring keeps older lanes there
  always_comb begin
    for (int j = 0; j < HALF; j++) begin
      out_data[8*j +: 8] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        out_data[8*j +: 8] = out_data[8*j +: 8] | ({8{head_select[s] && j < out_count}} & ring[s][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffered <= '0;
      complete <= 1'b0;
      busy <= 1'b0;
      head <= '0;
      write_slot <= '0;
      write_lane <= '0;
    end else if (job_accept) begin
      complete <= job_target == 21'd0;
      busy <= 1'b1;
      write_slot <= head;
      write_lane <= '0;
    end else begin
      buffered <= buffered + (dense_move ? {1'b0, take} : 6'd0) - (handshake ? {1'b0, out_count} : 6'd0);
      if (dense_move && dense_count >= merge_remaining[4:0] && merge_remaining[20:5] == '0) begin
        complete <= 1'b1;
      end
      if (job_done) begin
        busy <= 1'b0;
      end
      if (handshake) begin
        head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
      end
      if (dense_move) begin
        write_lane <= lane_end[3:0];
        if (lane_end[4]) begin
          write_slot <= write_slot_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      merge_remaining <= job_target;
    end else if (dense_move) begin
      merge_remaining <= merge_remaining - {16'd0, take};
    end
  end

endmodule
