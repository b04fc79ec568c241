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

  localparam int LANES = 32;
  localparam int WORD_SLOTS = 4;
  localparam int BUFFER_LANES = 48;

  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [1:0] pairs [16];
    logic [2:0] quads [8];
    logic [3:0] octets [4];
    logic [4:0] halves [2];
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, octets[2*i]} + {1'b0, octets[2*i+1]};
    end
    return {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

  logic         job_accept;
  logic         preload;
  logic [10:0]  after_start;
  logic [3:0]   cand_select;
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

  always_ff @(posedge clk) begin
    if (job_accept) begin
      cand <= job_cand;
      tag <= job_tag;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      cand_select[c] = cand == c[1:0];
    end
  end

  always_comb begin
    selected_map_written = '0;
    selected_map_data = '0;
    for (int c = 0; c < 4; c++) begin
      selected_map_written = selected_map_written | ({9{cand_select[c]}} & map_written[9*c +: 9]);
      selected_map_data = selected_map_data | ({128{cand_select[c]}} & map_data[128*c +: 128]);
    end
  end

  // map rows
  logic [127:0] head_row;
  logic [23:0]  head_counts;
  logic [127:0] next_row;
  logic [23:0]  next_counts;
  logic [1:0]   row_filled;
  logic         row_pending;
  logic [8:0]   fetch_row;
  logic [8:0]   map_lead;
  logic         row_pop;
  logic         row_arrive;
  logic [23:0]  arrive_counts;
  logic         launch_done;

  assign map_lead = selected_map_written - fetch_row;
  assign map_read = busy && !launch_done && !row_filled[1] && !(row_filled[0] && row_pending)
                    && map_lead != 9'd0 && map_lead <= 9'd256;
  assign map_address = fetch_row[7:0];
  assign row_arrive = row_pending;

  always_comb begin
    for (int i = 0; i < WORD_SLOTS; i++) begin
      arrive_counts[6*i +: 6] = count_ones(SELECT_CLASS ? selected_map_data[LANES*i +: LANES] : ~selected_map_data[LANES*i +: LANES]);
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
      fetch_row <= preload ? after_start[10:2] + 9'd1 : job_start[10:2];
    end else if (map_read && map_grant) begin
      fetch_row <= fetch_row + 9'd1;
    end
  end

  // row queue
  always_ff @(posedge clk) begin
    if (reset) begin
      row_filled <= '0;
    end else if (job_accept) begin
      row_filled <= {1'b0, preload};
    end else begin
      case ({row_arrive, row_pop})
        2'b10: row_filled <= {row_filled[0], 1'b1};
        2'b01: row_filled <= {1'b0, row_filled[1]};
        default: row_filled <= row_filled;
      endcase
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
      head_counts <= job_row_counts;
    end else if (row_pop && row_filled[1]) begin
      head_row <= next_row;
      head_counts <= next_counts;
    end else begin
      head_row <= selected_map_data;
      head_counts <= arrive_counts;
    end
  end

  always_ff @(posedge next_row_clk) begin
    next_row <= selected_map_data;
    next_counts <= arrive_counts;
  end

  // word launch
  logic [10:0]  pointer;
  logic [20:0]  remaining;
  logic [2:0]   credits;
  logic [10:0]  written_lead;
  logic         word_written;
  logic [5:0]   word_count;
  logic [31:0]  word_classes;
  logic         launch_ready;
  logic         skip;
  logic         launch;
  logic         fifo_pop;

  assign written_lead = sb_written - pointer;
  assign word_written = written_lead != 11'd0 && written_lead <= 11'd1024;
  assign word_count = head_counts[6*pointer[1:0] +: 6];
  assign word_classes = head_row[LANES*pointer[1:0] +: LANES];
  assign launch_ready = busy && !launch_done && row_filled[0] && word_written;
  assign skip = launch_ready && word_count == 6'd0;
  assign sb_read = launch_ready && word_count != 6'd0 && credits != 3'd0;
  assign sb_read_address = pointer[9:0];
  assign launch = sb_read && sb_read_grant;
  assign row_pop = (skip || launch) && pointer[1:0] == 2'd3;
  assign read_pointer = pointer;

  always_ff @(posedge clk) begin
    if (job_accept) begin
      pointer <= preload ? after_start : job_start;
      remaining <= preload ? job_target - {15'd0, job_first_count} : job_target;
    end else if (skip || launch) begin
      pointer <= pointer + 11'd1;
      remaining <= remaining - {15'd0, word_count};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_done <= 1'b0;
    end else if (job_accept) begin
      launch_done <= preload ? (job_target <= {15'd0, job_first_count}) : (job_target == 21'd0);
    end else if (launch) begin
      launch_done <= (remaining <= {15'd0, word_count});
    end
  end

  // words in flight or queued never exceed the four queue entries
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'd4;
    end else begin
      credits <= credits - {2'd0, launch || (job_accept && preload)} + {2'd0, fifo_pop};
    end
  end

  // read return
  logic         read_pending;
  logic [31:0]  pending_classes;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      pending_classes <= word_classes;
    end
  end

  // word stage
  // the shift amounts come from the class bits while the word is read, which saves a stage before the first beat
  logic         word_valid;
  logic         word_load;
  logic [31:0]  incoming_select;
  logic [4:0]   unselected_below [LANES];
  logic [255:0] shift_data;
  logic [31:0]  shift_select;
  logic [4:0]   shift_amount [LANES];
  logic [5:0]   shift_count;
  logic         word_clk;

  assign word_load = read_pending || (job_accept && preload);
  assign incoming_select = read_pending ? (SELECT_CLASS ? pending_classes : ~pending_classes)
                                        : (SELECT_CLASS ? job_classes : ~job_classes);

  // prefix count as a tree of five adder levels, so its depth grows with the log of the lane count
  logic [1:0] scan_two [LANES];
  logic [2:0] scan_four [LANES];
  logic [3:0] scan_eight [LANES];
  logic [4:0] scan_sixteen [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      scan_two[k] = {1'b0, k >= 1 && !incoming_select[k-1]} + {1'b0, k >= 2 && !incoming_select[k-2]};
    end
    for (int k = 0; k < LANES; k++) begin
      scan_four[k] = {1'b0, scan_two[k]} + ((k >= 2) ? {1'b0, scan_two[k-2]} : 3'd0);
    end
    for (int k = 0; k < LANES; k++) begin
      scan_eight[k] = {1'b0, scan_four[k]} + ((k >= 4) ? {1'b0, scan_four[k-4]} : 4'd0);
    end
    for (int k = 0; k < LANES; k++) begin
      scan_sixteen[k] = {1'b0, scan_eight[k]} + ((k >= 8) ? {1'b0, scan_eight[k-8]} : 5'd0);
    end
    for (int k = 0; k < LANES; k++) begin
      unselected_below[k] = scan_sixteen[k] + ((k >= 16) ? scan_sixteen[k-16] : 5'd0);
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load | reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_load;
    end
  end

  always_ff @(posedge word_clk) begin
    shift_data <= read_pending ? sb_read_data : job_word;
    shift_select <= incoming_select;
    shift_count <= count_ones(incoming_select);
    for (int k = 0; k < LANES; k++) begin
      shift_amount[k] <= unselected_below[k];
    end
  end

  // compaction, shifts of 1, 2 and 4 lanes
  logic         low_valid;
  logic [255:0] low_data;
  logic [31:0]  low_lane_valid;
  logic [1:0]   low_amount [LANES];
  logic [5:0]   low_count;
  logic [7:0]   low_lane [4][LANES];
  logic [31:0]  low_present [4];
  logic [4:0]   low_shift [4][LANES];
  logic         low_clk;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      low_lane[0][k] = shift_data[8*k +: 8];
      low_present[0][k] = shift_select[k];
      low_shift[0][k] = shift_amount[k];
    end
    for (int b = 0; b < 3; b++) begin
      for (int k = 0; k < LANES; k++) begin
        if (low_present[b][k] && !low_shift[b][k][b]) begin
          low_lane[b+1][k] = low_lane[b][k];
          low_present[b+1][k] = 1'b1;
          low_shift[b+1][k] = low_shift[b][k];
        end else if (k + (1 << b) < LANES && low_present[b][k + (1 << b)] && low_shift[b][k + (1 << b)][b]) begin
          low_lane[b+1][k] = low_lane[b][k + (1 << b)];
          low_present[b+1][k] = 1'b1;
          low_shift[b+1][k] = low_shift[b][k + (1 << b)];
        end else begin
          low_lane[b+1][k] = '0;
          low_present[b+1][k] = 1'b0;
          low_shift[b+1][k] = '0;
        end
      end
    end
  end

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (word_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= word_valid;
    end
  end

  always_ff @(posedge low_clk) begin
    low_count <= shift_count;
    low_lane_valid <= low_present[3];
    for (int k = 0; k < LANES; k++) begin
      low_data[8*k +: 8] <= low_lane[3][k];
      low_amount[k] <= low_shift[3][k][4:3];
    end
  end

  // compaction, shifts of 8 and 16 lanes
  logic [7:0]   high_lane [3][LANES];
  logic [31:0]  high_present [3];
  logic [1:0]   high_shift [3][LANES];
  logic [255:0] dense_data;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      high_lane[0][k] = low_data[8*k +: 8];
      high_present[0][k] = low_lane_valid[k];
      high_shift[0][k] = low_amount[k];
    end
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < LANES; k++) begin
        if (high_present[b][k] && !high_shift[b][k][b]) begin
          high_lane[b+1][k] = high_lane[b][k];
          high_present[b+1][k] = 1'b1;
          high_shift[b+1][k] = high_shift[b][k];
        end else if (k + (8 << b) < LANES && high_present[b][k + (8 << b)] && high_shift[b][k + (8 << b)][b]) begin
          high_lane[b+1][k] = high_lane[b][k + (8 << b)];
          high_present[b+1][k] = 1'b1;
          high_shift[b+1][k] = high_shift[b][k + (8 << b)];
        end else begin
          high_lane[b+1][k] = '0;
          high_present[b+1][k] = 1'b0;
          high_shift[b+1][k] = '0;
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      dense_data[8*k +: 8] = high_lane[2][k];
    end
  end

  // compacted word queue
  localparam int QUEUE_DEPTH = 4;

  logic [255:0] queue_data [QUEUE_DEPTH];
  logic [5:0]   queue_count [QUEUE_DEPTH];
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [2:0]   queue_fill;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic         entry_load;
    logic         entry_clk;
    logic [255:0] entry_data;
    logic [5:0]   entry_count;

    assign entry_load = low_valid && queue_write == e;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= dense_data;
      entry_count <= low_count;
    end

    assign queue_data[e] = entry_data;
    assign queue_count[e] = entry_count;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_fill <= '0;
    end else begin
      queue_write <= queue_write + {1'b0, low_valid};
      queue_read <= queue_read + {1'b0, fifo_pop};
      queue_fill <= queue_fill + {2'd0, low_valid} - {2'd0, fifo_pop};
    end
  end

  // merge into beats
  logic [8*BUFFER_LANES-1:0] merge_buffer;
  logic [5:0]   buffered;
  logic [20:0]  merge_remaining;
  logic         complete;
  logic         emit;
  logic         emit_last;
  logic [5:0]   buffered_after_emit;
  logic [5:0]   head_count;
  logic [255:0] head_data;
  logic [5:0]   take;
  logic [255:0] taken_data;
  logic [8*BUFFER_LANES-1:0] placed_data;
  logic [8*BUFFER_LANES-1:0] kept_data;
  logic         out_space;

  assign head_count = queue_count[queue_read];
  assign head_data = queue_data[queue_read];
  assign emit = busy && (buffered >= 6'd16 || complete) && out_space;
  assign emit_last = complete && buffered <= 6'd16;
  assign buffered_after_emit = !emit ? buffered : (buffered >= 6'd16 ? buffered - 6'd16 : 6'd0);
  assign fifo_pop = queue_fill != 3'd0 && !complete && buffered_after_emit <= 6'd15;
  assign take = (merge_remaining < {15'd0, head_count}) ? merge_remaining[5:0] : head_count;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      taken_data[8*k +: 8] = (k < take) ? head_data[8*k +: 8] : 8'd0;
    end
  end

  assign placed_data = {{8*(BUFFER_LANES-LANES){1'b0}}, taken_data} << (8 * buffered_after_emit[3:0]);
  assign kept_data = emit ? {128'd0, merge_buffer[8*BUFFER_LANES-1:128]} : merge_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffered <= '0;
      complete <= 1'b0;
      busy <= 1'b0;
    end else if (job_accept) begin
      buffered <= '0;
      complete <= job_target == 21'd0;
      busy <= 1'b1;
    end else begin
      buffered <= buffered_after_emit + (fifo_pop ? take : 6'd0);
      if (fifo_pop && take == merge_remaining[5:0] && merge_remaining[20:6] == '0) begin
        complete <= 1'b1;
      end
      if (emit && emit_last) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      merge_buffer <= '0;
      merge_remaining <= job_target;
    end else begin
      merge_buffer <= kept_data | (fifo_pop ? placed_data : '0);
      if (fifo_pop) begin
        merge_remaining <= merge_remaining - {15'd0, take};
      end
    end
  end

  assign job_done = emit && emit_last;

  // output register and spare entry
  logic         out_full;
  logic         spare_full;
  logic [145:0] spare_beat;
  logic [145:0] new_beat;
  logic         out_taken;

  assign new_beat = {tag, emit_last, (buffered >= 6'd16) ? 5'd16 : buffered[4:0], merge_buffer[127:0]};
  assign out_taken = out_full && out_ready;
  assign out_space = !spare_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_full <= 1'b0;
      spare_full <= 1'b0;
    end else begin
      if (!out_full || out_taken) begin
        out_full <= spare_full || emit;
      end
      if (spare_full) begin
        spare_full <= !out_taken || emit;
      end else begin
        spare_full <= emit && out_full && !out_taken;
      end
    end
  end

  logic out_load;
  logic spare_load;
  logic out_clk;
  logic spare_clk;

  assign out_load = !out_full || out_taken;
  assign spare_load = emit && (spare_full || (out_full && !out_taken));

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | reset),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    {out_tag, out_last, out_count, out_data} <= spare_full ? spare_beat : new_beat;
  end

  always_ff @(posedge spare_clk) begin
    spare_beat <= new_beat;
  end

  assign out_valid = out_full;

endmodule
