module map_builder #(
  parameter int CANDIDATE = 0
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         plan_valid,
  input  logic [167:0] plan_counts,
  input  logic [13:0]  plan_uci,
  input  logic [3:0]   plan_hop_symbol,
  input  logic [4:0]   plan_chunk_elements,
  input  logic [5:0]   plan_llrs,
  input  logic [127:0] plan_shares,
  output logic         plan_done,
  input  logic         plan_ack,

  input  logic         chunk_push,
  input  logic [3:0]   chunk_symbol,
  input  logic         chunk_hop,
  input  logic [11:0]  chunk_start,
  input  logic [4:0]   chunk_count,
  input  logic         chunk_last,
  output logic         chunk_space,

  input  logic [10:0]  sb_release,

  output logic         first_valid,
  input  logic         first_ready,
  output logic [10:0]  first_word,
  output logic         first_empty,
  output logic [8:0]   map_written,
  input  logic         map_read,
  output logic         map_read_ready,
  input  logic [7:0]   map_address,
  output logic [127:0] map_data
);

  // part-2 placement
  logic [1:0][15:0] shares;
  logic             planning;
  logic             placement_start;
  logic             placement_done;
  logic [13:0]      full;
  logic [13:0]      partial;
  logic [1:0][11:0] quota;
  logic [1:0][11:0] spacing;
  logic [1:0][11:0] last_element;
  logic [1:0][15:1] pattern;
  logic [1:0][4:0]  step;
  logic [1:0]       plan_held;
  logic             plan_write;
  logic             plan_read;

  assign shares = plan_shares[32 * CANDIDATE +: 32];
  assign placement_start = plan_valid && !planning && !plan_done && !plan_held[plan_write];

  symbol_placement part2_placement (
    .clk            (clk),
    .reset          (reset),
    .start          (placement_start),
    .available      (4'd14),
    .counts         (plan_counts),
    .uci            (plan_uci),
    .hop_symbol     (plan_hop_symbol),
    .shares         (shares),
    .chunk_elements (plan_chunk_elements),
    .done           (placement_done),
    .full           (full),
    .partial        (partial),
    .quota          (quota),
    .spacing        (spacing),
    .last_element   (last_element),
    .pattern        (pattern),
    .step           (step)
  );

  logic                  plan_store;
  logic                  chunk_take;
  logic                  head_last;
  logic [1:0][13:0]      held_full;
  logic [1:0][13:0]      held_partial;
  logic [1:0][1:0][11:0] held_spacing;
  logic [1:0][1:0][11:0] held_last_element;
  logic [1:0][1:0][15:1] held_pattern;
  logic [1:0][1:0][4:0]  held_step;
  logic [1:0][5:0]       held_llrs;
  logic [1:0]            held_empty;

  assign plan_store = planning && placement_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      planning <= 1'b0;
      plan_done <= 1'b0;
      plan_held <= 2'b00;
      plan_write <= 1'b0;
      plan_read <= 1'b0;
    end else begin
      if (placement_start) begin
        planning <= 1'b1;
      end else if (plan_store) begin
        planning <= 1'b0;
        plan_done <= 1'b1;
        plan_write <= !plan_write;
      end else if (plan_ack) begin
        plan_done <= 1'b0;
      end
      if (plan_store) begin
        plan_held[plan_write] <= 1'b1;
      end
      if (chunk_take && head_last) begin
        plan_held[plan_read] <= 1'b0;
        plan_read <= !plan_read;
      end
    end
    if (plan_store) begin
      held_full[plan_write] <= full;
      held_partial[plan_write] <= partial;
      held_spacing[plan_write] <= spacing;
      held_last_element[plan_write] <= last_element;
      held_pattern[plan_write] <= pattern;
      held_step[plan_write] <= step;
      held_llrs[plan_write] <= plan_llrs;
      held_empty[plan_write] <= (shares == '0);
    end
  end

  // chunk queue
  logic [3:0][22:0] chunk_queue;
  logic [1:0]       chunk_head;
  logic [1:0]       chunk_tail;
  logic [2:0]       chunk_fill;
  logic [2:0]       chunk_fill_next;
  logic [22:0]      head;
  logic             head_valid;
  logic             classify_ready;
  logic             opening;

  assign head = chunk_queue[chunk_head];
  assign head_last = head[0];
  assign head_valid = (chunk_fill != 3'd0) && plan_held[plan_read];
  assign chunk_take = head_valid && classify_ready;
  assign chunk_fill_next = chunk_fill + {2'd0, chunk_push} - {2'd0, chunk_take};

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_head <= 2'd0;
      chunk_tail <= 2'd0;
      chunk_fill <= 3'd0;
      chunk_space <= 1'b0;
      opening <= 1'b1;
    end else begin
      chunk_fill <= chunk_fill_next;
      chunk_space <= (chunk_fill_next <= 3'd2);
      if (chunk_push) begin
        chunk_tail <= chunk_tail + 2'd1;
      end
      if (chunk_take) begin
        chunk_head <= chunk_head + 2'd1;
        opening <= head_last;
      end
    end
    if (chunk_push) begin
      chunk_queue[chunk_tail] <= {chunk_symbol, chunk_hop, chunk_start, chunk_count, chunk_last};
    end
  end

  logic        bits_valid;
  logic        bits_ready;
  logic [31:0] bits;
  logic [5:0]  bits_count;
  logic        bits_last;
  logic [1:0]  bits_tag;

  chunk_classifier #(
    .TAG_WIDTH (2)
  ) part2_classifier (
    .clk              (clk),
    .reset            (reset),
    .chunk_valid      (head_valid),
    .chunk_ready      (classify_ready),
    .chunk_symbol     (head[22:19]),
    .chunk_hop        (head[18]),
    .chunk_start      (head[17:6]),
    .chunk_count      (head[5:1]),
    .chunk_last       (head_last),
    .chunk_tag        ({opening, held_empty[plan_read]}),
    .full             (held_full[plan_read]),
    .partial          (held_partial[plan_read]),
    .spacing          (held_spacing[plan_read]),
    .last_element     (held_last_element[plan_read]),
    .pattern          (held_pattern[plan_read]),
    .step             (held_step[plan_read]),
    .llrs_per_element (held_llrs[plan_read]),
    .class_valid      (bits_valid),
    .class_ready      (bits_ready),
    .class_bits       (bits),
    .class_count      (bits_count),
    .class_last       (bits_last),
    .class_tag        (bits_tag)
  );

  // chunk position in the word
  logic [6:0]  position;
  logic [7:0]  reach;
  logic        found;
  logic        first_needed;
  logic        placed_valid;
  logic [31:0] placed_bits;
  logic [6:0]  placed_position;
  logic        placed_wraps;
  logic        placed_ends;
  logic        placed_flush;
  logic        placed_first;
  logic        placed_empty;
  logic        pack_go;
  logic        first_room;

  assign reach = {1'b0, position} + {2'd0, bits_count};

  // part 2 always begins at the first free element of a symbol, which is bit 0 of a chunk
  assign first_needed = (bits_tag[1] && bits_tag[0]) || (!bits_tag[0] && !(found && !bits_tag[1]) && bits[0]);
  assign bits_ready = !placed_valid || pack_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= 7'd0;
      found <= 1'b0;
      placed_valid <= 1'b0;
    end else if (bits_ready) begin
      placed_valid <= bits_valid;
      if (bits_valid) begin
        position <= bits_last ? 7'd0 : reach[6:0];
        if (bits_tag[1]) begin
          found <= !bits_tag[0] && bits[0];
        end else if (bits[0]) begin
          found <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bits_ready) begin
      placed_bits <= bits;
      placed_position <= position;
      placed_wraps <= reach[7];
      placed_ends <= bits_last && !reach[7] && (reach != 8'd0);
      placed_flush <= bits_last && reach[7] && (reach != 8'd128);
      placed_first <= first_needed;
      placed_empty <= bits_tag[0];
    end
  end

  // map word packing
  logic [127:0] word_buffer;
  logic         flush_pending;
  logic [8:0]   word_index;
  logic [159:0] combined;
  logic         placed_word;
  logic         space_ok;
  logic         write_now;

  assign combined = {32'd0, word_buffer} | ({128'd0, placed_bits} << placed_position);
  assign placed_word = placed_wraps || placed_ends;
  assign pack_go = placed_valid && !flush_pending && (!placed_word || space_ok) && (!placed_first || first_room);
  assign write_now = (flush_pending && space_ok) || (pack_go && placed_word);

  logic         write_valid;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_buffer <= 128'd0;
      flush_pending <= 1'b0;
      word_index <= 9'd0;
      write_valid <= 1'b0;
      map_written <= 9'd0;
    end else begin
      write_valid <= write_now;
      if (write_valid) begin
        map_written <= map_written + 9'd1;
      end
      if (write_now) begin
        word_index <= word_index + 9'd1;
      end
      if (flush_pending) begin
        if (space_ok) begin
          flush_pending <= 1'b0;
          word_buffer <= 128'd0;
        end
      end else if (pack_go) begin
        if (placed_wraps) begin
          word_buffer <= {96'd0, combined[159:128]};
          flush_pending <= placed_flush;
        end else if (placed_ends) begin
          word_buffer <= 128'd0;
        end else begin
          word_buffer <= combined[127:0];
        end
      end
    end
    if (write_now) begin
      write_address <= word_index[7:0];
      write_data <= flush_pending ? word_buffer : combined[127:0];
    end
  end

  // a word is written only once its four slot words are free
  logic [8:0]  index_after;
  logic [10:0] distance_now;
  logic [10:0] distance_after;

  assign index_after = word_index + 9'd1;
  assign distance_now = {word_index, 2'b00} - sb_release;
  assign distance_after = {index_after, 2'b00} - sb_release;

  always_ff @(posedge clk) begin
    if (reset) begin
      space_ok <= 1'b0;
    end else if (write_now) begin
      space_ok <= (distance_after <= 11'd1020);
    end else begin
      space_ok <= (distance_now <= 11'd1020);
    end
  end

  // first part-2 queue
  logic [7:0][11:0] first_queue;
  logic [2:0]       first_head;
  logic [2:0]       first_tail;
  logic [3:0]       first_fill;
  logic             first_push;
  logic             first_pop;

  assign first_room = (first_fill != 4'd8);
  assign first_push = pack_go && placed_first;
  assign first_pop = first_valid && first_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_head <= 3'd0;
      first_tail <= 3'd0;
      first_fill <= 4'd0;
    end else begin
      first_fill <= first_fill + {3'd0, first_push} - {3'd0, first_pop};
      if (first_push) begin
        first_tail <= first_tail + 3'd1;
      end
      if (first_pop) begin
        first_head <= first_head + 3'd1;
      end
    end
    if (first_push) begin
      first_queue[first_tail] <= {word_index, placed_position[6:5], placed_empty};
    end
  end

  assign first_valid = (first_fill != 4'd0) && !reset;
  assign first_word = first_queue[first_head][11:1];
  assign first_empty = first_queue[first_head][0];

  // map memory
  sram_256x128 map_memory (
    .clk        (clk),
    .enable     (write_valid || map_read),
    .write      (write_valid),
    .address    (write_valid ? write_address : map_address),
    .write_data (write_data),
    .read_data  (map_data)
  );

  assign map_read_ready = !write_valid && !reset;

endmodule
