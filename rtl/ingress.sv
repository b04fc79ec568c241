module ingress (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              enable,

  input  logic              in_desc_valid,
  output logic              in_desc_ready,
  input  logic [63:0]       in_desc_data,
  input  logic              in_desc_last,

  input  logic              in_llr_valid,
  output logic              in_llr_ready,
  input  logic [127:0]      in_llr_data,
  input  logic              in_llr_last,

  output logic              p1_valid,
  input  logic              p1_ready,
  output logic [4:0]        p1_count,
  output logic [127:0]      p1_data,
  output logic              p1_first,
  output logic              p1_last,
  output logic [13:0]       p1_e,
  output logic [3:0]        p1_code_log,
  output logic [1:0]        p1_rm_mode,
  output logic              p1_abort,

  output logic              code_valid,
  output logic [3:0]        code_log,
  output logic [5:0]        code_payload_bits,
  output logic [511:0]      code_info_mask,
  output logic [511:0]      code_pc_mask,
  input  logic              code_pop,

  output logic              sb_write,
  output logic [9:0]        sb_address,
  output logic [255:0]      sb_data,
  output logic [10:0]       sb_written,
  input  logic [10:0]       sb_release,

  output logic              rec_valid,
  input  logic              rec_ready,
  output logic [10:0]       rec_start,
  output logic [20:0]       rec_stored,
  output logic [83:0]       rec_p2_count,
  output logic [7:0]        rec_tag,
  output logic [5:0]        rec_payload_bits,
  output logic [1:0]        rec_fallback,
  output logic [31:0]       rec_table,
  output logic [5:0]        rec_select_offset,
  output logic [2:0]        rec_select_width,
  output logic              trunc_valid,
  input  logic              trunc_ready,

  output logic              plan_valid,
  output logic [167:0]      plan_counts,
  output logic [13:0]       plan_uci,
  output logic [3:0]        plan_hop_symbol,
  output logic [4:0]        plan_chunk_elements,
  output logic [5:0]        plan_llrs,
  output logic [127:0]      plan_shares,
  input  logic [3:0]        plan_done,
  output logic              plan_ack,

  output logic              chunk_push,
  output logic [3:0]        chunk_symbol,
  output logic              chunk_hop,
  output logic [11:0]       chunk_start,
  output logic [4:0]        chunk_count,
  output logic              chunk_last,
  input  logic [3:0]        chunk_space,

  output logic              desc_error,
  output logic              llr_error,
  output logic              ingress_idle
);

  logic              input_valid;
  logic              input_next_valid;
  logic [20:0]       input_llrs;
  logic              input_taken;
  logic              consumer_valid;
  logic [20:0]       consumer_stored;
  logic [13:0]       consumer_part1;
  logic [3:0]        consumer_code_log;
  logic [1:0]        consumer_rm_mode;
  logic [1:0]        consumer_code_index;
  logic [7:0]        consumer_tag;
  logic [5:0]        consumer_payload_bits;
  logic [1:0]        consumer_fallback;
  logic [31:0]       consumer_table;
  logic [5:0]        consumer_select_offset;
  logic [2:0]        consumer_select_width;
  logic [3:0][16:0]  consumer_part2;
  logic              consumer_taken;
  logic              class_plan_valid;
  logic              class_plan_tag;
  logic [13:0][11:0] class_counts;
  logic [13:0]       class_occupied;
  logic [3:0]        class_hop_symbol;
  logic [4:0]        class_chunk_elements;
  logic              class_plan_taken;
  logic              class_select;
  logic [13:0]       class_full;
  logic [13:0]       class_partial;
  logic [1:0][11:0]  class_spacing;
  logic [1:0][11:0]  class_last_element;
  logic [1:0][15:1]  class_pattern;
  logic [1:0][4:0]   class_step;
  logic [5:0]        class_llrs;
  logic              stored_valid;
  logic [13:0][11:0] stored_counts;
  logic [13:0]       stored_occupied;
  logic [3:0]        stored_hop_symbol;
  logic [4:0]        stored_chunk_elements;
  logic              stored_taken;
  logic              plan_taken;
  logic              code_drop;
  logic [1:0]        code_head;
  logic              queue_idle;

  descriptor_queue descriptors (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .enable                 (enable),
    .in_desc_valid          (in_desc_valid),
    .in_desc_ready          (in_desc_ready),
    .in_desc_data           (in_desc_data),
    .in_desc_last           (in_desc_last),
    .desc_error             (desc_error),
    .code_valid             (code_valid),
    .code_log               (code_log),
    .code_payload_bits      (code_payload_bits),
    .code_info_mask         (code_info_mask),
    .code_pc_mask           (code_pc_mask),
    .code_pop               (code_pop),
    .code_drop              (code_drop),
    .code_head              (code_head),
    .input_valid            (input_valid),
    .input_next_valid       (input_next_valid),
    .input_llrs             (input_llrs),
    .input_taken            (input_taken),
    .consumer_valid         (consumer_valid),
    .consumer_stored        (consumer_stored),
    .consumer_part1         (consumer_part1),
    .consumer_code_log      (consumer_code_log),
    .consumer_rm_mode       (consumer_rm_mode),
    .consumer_code_index    (consumer_code_index),
    .consumer_tag           (consumer_tag),
    .consumer_payload_bits  (consumer_payload_bits),
    .consumer_fallback      (consumer_fallback),
    .consumer_table         (consumer_table),
    .consumer_select_offset (consumer_select_offset),
    .consumer_select_width  (consumer_select_width),
    .consumer_part2         (consumer_part2),
    .consumer_taken         (consumer_taken),
    .class_valid            (class_plan_valid),
    .class_tag              (class_plan_tag),
    .class_counts           (class_counts),
    .class_occupied         (class_occupied),
    .class_hop_symbol       (class_hop_symbol),
    .class_chunk_elements   (class_chunk_elements),
    .class_taken            (class_plan_taken),
    .class_select           (class_select),
    .class_full             (class_full),
    .class_partial          (class_partial),
    .class_spacing          (class_spacing),
    .class_last_element     (class_last_element),
    .class_pattern          (class_pattern),
    .class_step             (class_step),
    .class_llrs             (class_llrs),
    .stored_valid           (stored_valid),
    .stored_counts          (stored_counts),
    .stored_occupied        (stored_occupied),
    .stored_hop_symbol      (stored_hop_symbol),
    .stored_chunk_elements  (stored_chunk_elements),
    .stored_taken           (stored_taken),
    .plan_valid             (plan_valid),
    .plan_counts            (plan_counts),
    .plan_uci               (plan_uci),
    .plan_hop_symbol        (plan_hop_symbol),
    .plan_chunk_elements    (plan_chunk_elements),
    .plan_llrs              (plan_llrs),
    .plan_shares            (plan_shares),
    .plan_taken             (plan_taken),
    .idle                   (queue_idle)
  );

  // part-1 classes ahead of the LLRs
  logic        walk_valid;
  logic        walk_take;
  logic [3:0]  walk_symbol;
  logic        walk_hop;
  logic [11:0] walk_start;
  logic [4:0]  walk_count;
  logic        walk_last;
  logic        walk_idle;
  logic        classify_ready;

  resource_walker class_walker (
    .clk            (clk),
    .reset          (reset),
    .plan_valid     (class_plan_valid),
    .plan_tag       (class_plan_tag),
    .counts         (class_counts),
    .occupied       (class_occupied),
    .hop_symbol     (class_hop_symbol),
    .chunk_elements (class_chunk_elements),
    .plan_taken     (class_plan_taken),
    .chunk_valid    (walk_valid),
    .chunk_take     (walk_take),
    .chunk_symbol   (walk_symbol),
    .chunk_hop      (walk_hop),
    .chunk_start    (walk_start),
    .chunk_count    (walk_count),
    .chunk_last     (walk_last),
    .chunk_tag      (class_select),
    .idle           (walk_idle)
  );

  assign walk_take = walk_valid && classify_ready;

  logic        bits_valid;
  logic        bits_ready;
  logic [31:0] bits;
  logic [5:0]  bits_count;
  logic        bits_last;
  logic        bits_tag;

  chunk_classifier #(
    .TAG_WIDTH (1)
  ) part1_classifier (
    .clk              (clk),
    .reset            (reset),
    .chunk_valid      (walk_valid),
    .chunk_ready      (classify_ready),
    .chunk_symbol     (walk_symbol),
    .chunk_hop        (walk_hop),
    .chunk_start      (walk_start),
    .chunk_count      (walk_count),
    .chunk_last       (walk_last),
    .chunk_tag        (1'b0),
    .full             (class_full),
    .partial          (class_partial),
    .spacing          (class_spacing),
    .last_element     (class_last_element),
    .pattern          (class_pattern),
    .step             (class_step),
    .llrs_per_element (class_llrs),
    .class_valid      (bits_valid),
    .class_ready      (bits_ready),
    .class_bits       (bits),
    .class_count      (bits_count),
    .class_last       (bits_last),
    .class_tag        (bits_tag)
  );

  // class bits, oldest in bit 0
  logic [95:0] class_fifo;
  logic [6:0]  class_fill;
  logic        bits_push;
  logic        beat_pop;
  logic [4:0]  pop_lanes;
  logic [127:0] class_merged;
  logic [127:0] class_popped;

  // chunks are added up to 64 bits, so at least 48 bits in hand cover the short chunk at a symbol's end
  assign bits_ready = (class_fill <= 7'd64);
  assign bits_push = bits_valid && bits_ready;
  assign class_merged = {32'd0, class_fifo} | ({96'd0, bits_push ? bits : 32'd0} << class_fill);
  assign class_popped = class_merged >> pop_lanes;

  always_ff @(posedge clk) begin
    if (reset) begin
      class_fifo <= 96'd0;
      class_fill <= 7'd0;
    end else begin
      class_fifo <= beat_pop ? class_popped[95:0] : class_merged[95:0];
      class_fill <= class_fill + (bits_push ? {1'b0, bits_count} : 7'd0) - (beat_pop ? {2'd0, pop_lanes} : 7'd0);
    end
  end

  // input beats and their count
  logic        llr_accept;
  logic        input_active;
  logic [20:0] input_left;
  logic [20:0] left_now;
  logic [4:0]  beat_lanes;
  logic        beat_final;
  logic        ready_q;

  assign llr_accept = in_llr_valid && in_llr_ready;
  assign left_now = input_active ? input_left : input_llrs;
  assign beat_final = (left_now <= 21'd16);
  assign beat_lanes = beat_final ? left_now[4:0] : 5'd16;
  assign input_taken = llr_accept && beat_final;

  logic [1:0]           skid_count;
  logic [1:0][127:0]    skid_data;
  logic [1:0][4:0]      skid_lanes;
  logic [1:0]           skid_first;
  logic [1:0]           skid_final;
  logic [1:0]           skid_count_next;

  logic                 skid_slot;

  assign skid_count_next = skid_count + {1'b0, llr_accept} - {1'b0, beat_pop};
  assign skid_slot = (skid_count_next == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      input_active <= 1'b0;
      llr_error <= 1'b0;
      skid_count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (llr_accept) begin
        input_active <= !beat_final;
        input_left <= left_now - {16'd0, beat_lanes};
        if (in_llr_last != beat_final) begin
          llr_error <= 1'b1;
        end
      end
      skid_count <= skid_count_next;
      if (llr_accept && beat_final) begin
        ready_q <= (skid_count_next < 2'd2) && input_next_valid;
      end else begin
        ready_q <= (skid_count_next < 2'd2) && ((llr_accept && !beat_final) || input_active || input_valid);
      end
    end
    // entry 0 is always the oldest beat
    if (beat_pop) begin
      skid_data[0] <= skid_data[1];
      skid_lanes[0] <= skid_lanes[1];
      skid_first[0] <= skid_first[1];
      skid_final[0] <= skid_final[1];
    end
    if (llr_accept) begin
      skid_data[skid_slot] <= in_llr_data;
      skid_lanes[skid_slot] <= beat_lanes;
      skid_first[skid_slot] <= !input_active;
      skid_final[skid_slot] <= beat_final;
    end
  end

  assign in_llr_ready = ready_q && !reset;

  // first stage, whose spare slot lets its ready come from a register
  typedef struct packed {
    logic [15:0][7:0] data;
    logic [15:0]      part1;
    logic [15:0]      stored;
    logic [4:0]       part1_count;
    logic             first;
    logic             final_beat;
    logic [13:0]      e;
    logic [3:0]       code_log;
    logic [1:0]       rm_mode;
    logic [1:0]       code_index;
    logic [10:0]      start;
  } beat_t;

  logic        head_first;
  logic        record_free;
  logic        classed_ready;
  logic [15:0] lane_mask;
  beat_t       popped;
  beat_t       classed;
  beat_t       classed_spare;
  logic        classed_valid;
  logic        classed_spare_valid;
  logic        classed_moves;
  logic        dense_free;
  logic        classed_load;

  assign pop_lanes = skid_lanes[0];
  assign head_first = skid_first[0];
  assign record_free = !rec_valid || rec_ready;
  assign beat_pop = (skid_count != 2'd0) && ({2'd0, pop_lanes} <= class_fill) && (!head_first || (consumer_valid && record_free)) && classed_ready;
  assign consumer_taken = beat_pop && head_first;
  assign classed_load = !classed_valid || classed_moves;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      lane_mask[k] = (5'(k) < pop_lanes);
    end
  end

  // allocation context
  logic [13:0] current_e;
  logic [3:0]  current_code_log;
  logic [1:0]  current_rm_mode;
  logic [1:0]  current_code_index;
  logic [10:0] current_start;
  logic [10:0] next_start;
  logic [10:0] stored_words;

  assign stored_words = 11'({consumer_stored[20:7] + {13'd0, consumer_stored[6:0] != 7'd0}, 2'b00});

  always_comb begin
    popped.data = skid_data[0];
    popped.part1 = class_fifo[15:0] & lane_mask;
    popped.stored = ~class_fifo[15:0] & lane_mask;
    popped.part1_count = 5'd0;
    for (int k = 0; k < 16; k++) begin
      popped.part1_count = popped.part1_count + {4'd0, popped.part1[k]};
    end
    popped.first = head_first;
    popped.final_beat = skid_final[0];
    popped.e = head_first ? consumer_part1 : current_e;
    popped.code_log = head_first ? consumer_code_log : current_code_log;
    popped.rm_mode = head_first ? consumer_rm_mode : current_rm_mode;
    popped.code_index = head_first ? consumer_code_index : current_code_index;
    popped.start = head_first ? next_start : current_start;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      classed_valid <= 1'b0;
      classed_spare_valid <= 1'b0;
      classed_ready <= 1'b1;
      next_start <= 11'd0;
    end else begin
      if (classed_load) begin
        classed_valid <= classed_spare_valid || beat_pop;
        classed_spare_valid <= 1'b0;
        classed_ready <= 1'b1;
      end else if (beat_pop) begin
        classed_spare_valid <= 1'b1;
        classed_ready <= 1'b0;
      end
      if (consumer_taken) begin
        next_start <= next_start + stored_words;
      end
    end
    if (classed_load) begin
      classed <= classed_spare_valid ? classed_spare : popped;
    end else if (beat_pop) begin
      classed_spare <= popped;
    end
    if (consumer_taken) begin
      current_e <= consumer_part1;
      current_code_log <= consumer_code_log;
      current_rm_mode <= consumer_rm_mode;
      current_code_index <= consumer_code_index;
      current_start <= next_start;
    end
  end

  // allocation record
  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid <= 1'b0;
    end else if (consumer_taken) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
    // the fields follow the consumer's entry while the register is free, so their enable does not wait for the pop
    if (record_free) begin
      rec_start <= next_start;
      rec_stored <= consumer_stored;
      for (int c = 0; c < 4; c++) begin
        rec_p2_count[21 * c +: 21] <= {4'd0, consumer_part2[c]};
      end
      rec_tag <= consumer_tag;
      rec_payload_bits <= consumer_payload_bits;
      rec_fallback <= consumer_fallback;
      rec_table <= consumer_table;
      rec_select_offset <= consumer_select_offset;
      rec_select_width <= consumer_select_width;
    end
  end

  // lane compression and word position
  logic [15:0][7:0] part1_dense;
  logic [4:0]       part1_count;
  logic [4:0]       part1_lanes_count;
  logic [15:0][7:0] stored_dense;
  logic [4:0]       stored_count;
  logic [13:0]      seen;
  logic [13:0]      seen_before;
  logic [13:0]      seen_after;
  logic [4:0]       fill;
  logic [4:0]       fill_before;
  logic [5:0]       fill_total;

  lane_compress part1_lanes (
    .lanes (classed.data),
    .keep  (classed.part1),
    .dense (part1_dense),
    .count (part1_lanes_count)
  );

  // counted when the beat was popped, to keep the count off the path to the part-1 flags
  assign part1_count = classed.part1_count;

  lane_compress stored_lanes (
    .lanes (classed.data),
    .keep  (classed.stored),
    .dense (stored_dense),
    .count (stored_count)
  );

  assign seen_before = classed.first ? 14'd0 : seen;
  assign seen_after = seen_before + {9'd0, part1_count};
  assign fill_before = classed.first ? 5'd0 : fill;
  assign fill_total = {1'b0, fill_before} + {1'b0, stored_count};

  always_ff @(posedge clk) begin
    if (classed_moves) begin
      seen <= seen_after;
      fill <= fill_total[4:0];
    end
  end

  logic             dense_valid;
  logic             dense_moves;
  logic [15:0][7:0] dense_part1;
  logic [4:0]       dense_part1_count;
  logic             dense_part1_first;
  logic             dense_part1_last;
  logic             dense_pending;
  logic [15:0][7:0] dense_stored;
  logic [4:0]       dense_position;
  logic             dense_wraps;
  logic             dense_ends;
  logic             dense_flush;
  logic             dense_first;
  logic [13:0]      dense_e;
  logic [3:0]       dense_code_log;
  logic [1:0]       dense_rm_mode;
  logic [1:0]       dense_code_index;
  logic [10:0]      dense_start;
  logic             dense_truncated;
  logic             dense_part1_done;
  logic             truncate;

  assign dense_free = !dense_valid || dense_moves;
  assign classed_moves = classed_valid && dense_free;

  // part-1 output
  logic p1_send;

  assign p1_send = dense_valid && dense_pending && (!p1_valid || p1_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
    end else if (p1_send) begin
      p1_valid <= 1'b1;
    end else if (p1_ready) begin
      p1_valid <= 1'b0;
    end
    if (p1_send) begin
      p1_data <= dense_part1;
      p1_count <= dense_part1_count;
      p1_first <= dense_part1_first;
      p1_last <= dense_part1_last;
      p1_e <= dense_e;
      p1_code_log <= dense_code_log;
      p1_rm_mode <= dense_rm_mode;
    end
  end

  // word packing
  logic [31:0][7:0] pack_buffer;
  logic             flush_pending;
  logic             align;
  logic [10:0]      write_pointer;
  logic [47:0][7:0] pack_combined;
  logic             word_needed;
  logic             space_ok;
  logic             packer_ok;
  logic [10:0]      aligned_pointer;
  logic [10:0]      write_address;

  assign word_needed = flush_pending || (dense_valid && (dense_wraps || dense_ends));
  assign packer_ok = !word_needed || space_ok;
  assign dense_moves = dense_valid && (!dense_pending || p1_send) && packer_ok;
  assign aligned_pointer = {write_pointer[10:2] + {8'd0, write_pointer[1:0] != 2'd0}, 2'b00};
  assign pack_combined = (flush_pending ? 384'd0 : {128'd0, pack_buffer}) | ({256'd0, dense_stored} << {dense_position, 3'b000});

  // a final beat whose word is taken by a pending flush leaves its own word for the next cycle
  logic             write_now;
  logic             write_aligned;
  logic [31:0][7:0] write_word;
  logic             align_after;
  logic             flush_after;

  always_comb begin
    write_now = 1'b0;
    write_aligned = align;
    write_word = pack_buffer;
    align_after = align;
    flush_after = flush_pending;
    if (flush_pending) begin
      if (space_ok) begin
        write_now = 1'b1;
        flush_after = dense_moves && dense_ends;
        align_after = dense_moves && dense_first;
      end
    end else if (dense_moves) begin
      write_aligned = align || dense_first;
      write_word = pack_combined[31:0];
      if (dense_wraps || dense_ends) begin
        write_now = 1'b1;
        flush_after = dense_flush;
        align_after = 1'b0;
      end else begin
        align_after = align || dense_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_buffer <= '0;
      flush_pending <= 1'b0;
      align <= 1'b0;
      write_pointer <= 11'd0;
      sb_write <= 1'b0;
      sb_written <= 11'd0;
    end else begin
      flush_pending <= flush_after;
      align <= align_after;
      sb_write <= write_now;
      if (write_now) begin
        write_pointer <= (write_aligned ? aligned_pointer : write_pointer) + 11'd1;
      end
      if (sb_write) begin
        sb_written <= write_address + 11'd1;
      end
      if (dense_moves) begin
        if (dense_wraps) begin
          pack_buffer <= {128'd0, pack_combined[47:32]};
        end else if (dense_ends && !flush_pending) begin
          pack_buffer <= '0;
        end else begin
          pack_buffer <= pack_combined[31:0];
        end
      end else if (write_now) begin
        pack_buffer <= '0;
      end
    end
    if (write_now) begin
      write_address <= write_aligned ? aligned_pointer : write_pointer;
      sb_data <= write_word;
    end
  end

  assign sb_address = write_address[9:0];

  // the next word's space is checked one cycle ahead for every address it can have
  logic [10:0]      release_q;
  logic [5:0][10:0] candidate;
  logic [5:0]       candidate_ok;
  logic             next_first;
  logic             next_aligned;
  logic [2:0]       next_choice;

  always_comb begin
    candidate[0] = write_pointer;
    candidate[1] = aligned_pointer;
    candidate[2] = write_pointer + 11'd1;
    candidate[3] = {candidate[2][10:2] + {8'd0, candidate[2][1:0] != 2'd0}, 2'b00};
    candidate[4] = aligned_pointer + 11'd1;
    candidate[5] = aligned_pointer + 11'd4;
    for (int k = 0; k < 6; k++) begin
      candidate_ok[k] = !(11'(candidate[k] - release_q) >= 11'd1024);
    end
    next_first = classed_moves ? classed.first : (dense_valid && !dense_moves && dense_first);
    next_aligned = flush_after ? align_after : (align_after || next_first);
    if (!write_now) begin
      next_choice = next_aligned ? 3'd1 : 3'd0;
    end else if (!write_aligned) begin
      next_choice = next_aligned ? 3'd3 : 3'd2;
    end else begin
      next_choice = next_aligned ? 3'd5 : 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_q <= 11'd0;
      space_ok <= 1'b0;
    end else begin
      release_q <= sb_release;
      space_ok <= candidate_ok[next_choice];
    end
  end

  // second stage registers
  always_ff @(posedge clk) begin
    if (reset) begin
      dense_valid <= 1'b0;
      dense_pending <= 1'b0;
      dense_truncated <= 1'b0;
      dense_part1_done <= 1'b0;
    end else begin
      if (classed_moves) begin
        dense_valid <= 1'b1;
        dense_pending <= (part1_count != 5'd0) && (classed.first || !dense_truncated);
        if (classed.first) begin
          dense_truncated <= 1'b0;
          dense_part1_done <= 1'b0;
        end
      end else if (dense_moves) begin
        dense_valid <= 1'b0;
        dense_pending <= 1'b0;
      end else if (p1_send) begin
        dense_pending <= 1'b0;
      end
      if (p1_send && dense_part1_last && !(classed_moves && classed.first)) begin
        dense_part1_done <= 1'b1;
      end
      if (truncate) begin
        dense_truncated <= 1'b1;
      end
    end
    if (classed_moves) begin
      dense_part1 <= part1_dense;
      dense_part1_count <= part1_count;
      dense_part1_first <= (seen_before == 14'd0);
      dense_part1_last <= (seen_after == classed.e);
      dense_stored <= stored_dense;
      dense_position <= fill_before;
      dense_wraps <= fill_total[5];
      dense_ends <= classed.final_beat && !fill_total[5] && (fill_total != 6'd0);
      dense_flush <= classed.final_beat && fill_total[5] && (fill_total != 6'd32);
      dense_first <= classed.first;
      dense_e <= classed.e;
      dense_code_log <= classed.code_log;
      dense_rm_mode <= classed.rm_mode;
      dense_code_index <= classed.code_index;
      dense_start <= classed.start;
    end
  end

  // part-1 truncation
  assign truncate = dense_valid && word_needed && !flush_pending && !space_ok && !dense_truncated && !dense_part1_done && !dense_pending && !p1_valid && !rec_valid && !trunc_valid && code_valid && (code_head == dense_code_index) && (release_q == dense_start);
  assign code_drop = truncate;

  always_ff @(posedge clk) begin
    if (reset) begin
      trunc_valid <= 1'b0;
      p1_abort <= 1'b0;
    end else begin
      p1_abort <= truncate;
      if (truncate) begin
        trunc_valid <= 1'b1;
      end else if (trunc_ready) begin
        trunc_valid <= 1'b0;
      end
    end
  end

  // stored elements for the builders
  logic        stored_chunk_valid;
  logic        stored_chunk_take;
  logic [3:0]  stored_chunk_symbol;
  logic        stored_chunk_hop;
  logic [11:0] stored_chunk_start;
  logic [4:0]  stored_chunk_count;
  logic        stored_chunk_last;
  logic        stored_chunk_tag;
  logic        stored_idle;

  resource_walker stored_walker (
    .clk            (clk),
    .reset          (reset),
    .plan_valid     (stored_valid),
    .plan_tag       (1'b0),
    .counts         (stored_counts),
    .occupied       (stored_occupied),
    .hop_symbol     (stored_hop_symbol),
    .chunk_elements (stored_chunk_elements),
    .plan_taken     (stored_taken),
    .chunk_valid    (stored_chunk_valid),
    .chunk_take     (stored_chunk_take),
    .chunk_symbol   (stored_chunk_symbol),
    .chunk_hop      (stored_chunk_hop),
    .chunk_start    (stored_chunk_start),
    .chunk_count    (stored_chunk_count),
    .chunk_last     (stored_chunk_last),
    .chunk_tag      (stored_chunk_tag),
    .idle           (stored_idle)
  );

  assign stored_chunk_take = stored_chunk_valid && (chunk_space == 4'b1111);

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_push <= 1'b0;
    end else begin
      chunk_push <= stored_chunk_take;
    end
    if (stored_chunk_take) begin
      chunk_symbol <= stored_chunk_symbol;
      chunk_hop <= stored_chunk_hop;
      chunk_start <= stored_chunk_start;
      chunk_count <= stored_chunk_count;
      chunk_last <= stored_chunk_last;
    end
  end

  // plan release
  always_ff @(posedge clk) begin
    if (reset) begin
      plan_ack <= 1'b0;
    end else begin
      plan_ack <= plan_valid && (plan_done == 4'b1111) && !plan_ack;
    end
  end

  assign plan_taken = plan_ack;

  assign ingress_idle = queue_idle && !input_active && (skid_count == 2'd0) && !classed_valid && !dense_valid && !flush_pending && !sb_write && !p1_valid && !rec_valid && !trunc_valid && walk_idle && stored_idle && !chunk_push;

endmodule
