module descriptor_queue (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              enable,

  input  logic              in_desc_valid,
  output logic              in_desc_ready,
  input  logic [63:0]       in_desc_data,
  input  logic              in_desc_last,
  output logic              desc_error,

  output logic              code_valid,
  output logic [3:0]        code_log,
  output logic [5:0]        code_payload_bits,
  output logic [511:0]      code_info_mask,
  output logic [511:0]      code_pc_mask,
  input  logic              code_pop,
  input  logic              code_drop,
  output logic [1:0]        code_head,

  output logic              input_valid,
  output logic              input_next_valid,
  output logic [20:0]       input_llrs,
  input  logic              input_taken,

  output logic              consumer_valid,
  output logic [20:0]       consumer_stored,
  output logic [13:0]       consumer_part1,
  output logic [3:0]        consumer_code_log,
  output logic [1:0]        consumer_rm_mode,
  output logic [1:0]        consumer_code_index,
  output logic [7:0]        consumer_tag,
  output logic [5:0]        consumer_payload_bits,
  output logic [1:0]        consumer_fallback,
  output logic [31:0]       consumer_table,
  output logic [5:0]        consumer_select_offset,
  output logic [2:0]        consumer_select_width,
  output logic [3:0][16:0]  consumer_part2,
  input  logic              consumer_taken,

  output logic              class_valid,
  output logic              class_tag,
  output logic [13:0][11:0] class_counts,
  output logic [13:0]       class_occupied,
  output logic [3:0]        class_hop_symbol,
  output logic [4:0]        class_chunk_elements,
  input  logic              class_taken,
  input  logic              class_select,
  output logic [13:0]       class_full,
  output logic [13:0]       class_partial,
  output logic [1:0][11:0]  class_spacing,
  output logic [1:0][11:0]  class_last_element,
  output logic [1:0][15:1]  class_pattern,
  output logic [1:0][4:0]   class_step,
  output logic [5:0]        class_llrs,

  output logic              stored_valid,
  output logic [13:0][11:0] stored_counts,
  output logic [13:0]       stored_occupied,
  output logic [3:0]        stored_hop_symbol,
  output logic [4:0]        stored_chunk_elements,
  input  logic              stored_taken,

  output logic              plan_valid,
  output logic [13:0][11:0] plan_counts,
  output logic [13:0]       plan_uci,
  output logic [3:0]        plan_hop_symbol,
  output logic [4:0]        plan_chunk_elements,
  output logic [5:0]        plan_llrs,
  output logic [7:0][15:0]  plan_shares,
  input  logic              plan_taken,

  output logic              idle
);

  localparam int READERS = 5;
  localparam int INPUT = 0;
  localparam int CONSUMER = 1;
  localparam int CLASS = 2;
  localparam int STORED = 3;
  localparam int PLAN = 4;

  // beat reception
  logic       accept;
  logic [4:0] received;
  logic [4:0] received_next;
  logic       ready;
  logic       load;

  assign accept = in_desc_valid && in_desc_ready;

  always_comb begin
    received_next = received;
    if (load) begin
      received_next = 5'd0;
    end else if (accept) begin
      received_next = received + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      received <= 5'd0;
      desc_error <= 1'b0;
    end else begin
      received <= received_next;
      if (accept && (in_desc_last != (received == 5'd23))) begin
        desc_error <= 1'b1;
      end
    end
  end

  // staged beats 0 to 7
  logic [7:0]       staging_clk;
  logic [7:0][63:0] staged;

  for (genvar b = 0; b < 8; b++) begin : staging
    clock_gate beat_gate (
      .clk         (clk),
      .enable      ((accept && (received == 5'(b))) || reset),
      .test_enable (scan_en),
      .gated_clk   (staging_clk[b])
    );

    logic [63:0] word;

    always_ff @(posedge staging_clk[b]) begin
      word <= in_desc_data;
    end

    assign staged[b] = word;
  end

  logic [7:0]        tag;
  logic [3:0]        qm;
  logic [2:0]        layers;
  logic [3:0]        hop_symbol;
  logic [5:0]        payload_bits;
  logic [3:0]        log_size;
  logic [1:0]        rm_mode;
  logic [13:0]       part1;
  logic [1:0]        fallback;
  logic [5:0]        select_offset;
  logic [2:0]        select_width;
  logic [31:0]       table_bits;
  logic [13:0]       part1_first;
  logic [7:0][15:0]  part2_raw;
  logic [13:0][11:0] counts;
  logic [13:0]       uci;

  assign tag = staged[0][7:0];
  assign qm = staged[0][11:8];
  assign layers = staged[0][14:12];
  assign hop_symbol = staged[0][23:20];
  assign payload_bits = staged[0][29:24];
  assign log_size = staged[0][33:30];
  assign rm_mode = staged[0][35:34];
  assign part1 = staged[0][49:36];
  assign fallback = staged[0][51:50];
  assign select_offset = staged[0][57:52];
  assign select_width = staged[0][60:58];
  assign table_bits = staged[1][31:0];
  assign part1_first = staged[1][45:32];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      part2_raw[k] = staged[2 + k / 4][16 * (k % 4) +: 16];
    end
    for (int l = 0; l < 14; l++) begin
      counts[l] = staged[4 + l / 4][16 * (l % 4) +: 12];
      uci[l] = staged[4 + l / 4][16 * (l % 4) + 12];
    end
  end

  // modulation and layers give R = 2^shift 3^threes
  logic [5:0] llrs;
  logic [2:0] shift;
  logic [1:0] threes;
  logic [4:0] chunk_elements;

  always_ff @(posedge clk) begin
    llrs <= 6'(qm * layers);
  end

  always_comb begin
    shift = 3'd1;
    threes = 2'd0;
    chunk_elements = 5'd16;
    case (llrs)
      6'd4: begin
        shift = 3'd2;
        chunk_elements = 5'd8;
      end
      6'd6: begin
        threes = 2'd1;
        chunk_elements = 5'd5;
      end
      6'd8: begin
        shift = 3'd3;
        chunk_elements = 5'd4;
      end
      6'd12: begin
        shift = 3'd2;
        threes = 2'd1;
        chunk_elements = 5'd2;
      end
      6'd16: begin
        shift = 3'd4;
        chunk_elements = 5'd2;
      end
      6'd18: begin
        threes = 2'd2;
        chunk_elements = 5'd1;
      end
      6'd24: begin
        shift = 3'd3;
        threes = 2'd1;
        chunk_elements = 5'd1;
      end
      6'd32: begin
        shift = 3'd5;
        chunk_elements = 5'd1;
      end
      default: begin
        shift = 3'd1;
      end
    endcase
  end

  // LLR counts to elements
  logic [3:0]  convert;
  logic        convert_ready;
  logic [15:0] convert_value;

  always_comb begin
    if (convert < 4'd2) begin
      convert_ready = (received >= 5'd2);
    end else if (convert < 4'd6) begin
      convert_ready = (received >= 5'd3);
    end else begin
      convert_ready = (received >= 5'd4) && (convert < 4'd10);
    end
    if (convert == 4'd0) begin
      convert_value = {2'd0, part1_first};
    end else if (convert == 4'd1) begin
      convert_value = {2'd0, part1 - part1_first};
    end else begin
      convert_value = part2_raw[3'(convert - 4'd2)];
    end
  end

  logic        shifted_valid;
  logic [3:0]  shifted_item;
  logic [15:0] shifted_value;
  logic        third_valid;
  logic [3:0]  third_item;
  logic [15:0] third_value;
  logic [9:0]  converted;
  logic [9:0][15:0] shares;

  // exact division by 3 is a multiplication by its inverse modulo 2^16
  localparam logic [15:0] INVERSE_OF_THREE = 16'hAAAB;

  always_ff @(posedge clk) begin
    if (reset || (accept && (received == 5'd0))) begin
      convert <= 4'd0;
      shifted_valid <= 1'b0;
      third_valid <= 1'b0;
      converted <= 10'd0;
    end else begin
      if (convert_ready) begin
        convert <= convert + 4'd1;
      end
      shifted_valid <= convert_ready;
      third_valid <= shifted_valid;
      if (third_valid) begin
        converted[third_item] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    shifted_item <= convert;
    shifted_value <= convert_value >> shift;
    third_item <= shifted_item;
    third_value <= (threes != 2'd0) ? 16'(shifted_value * INVERSE_OF_THREE) : shifted_value;
    if (third_valid) begin
      shares[third_item] <= (threes == 2'd2) ? 16'(third_value * INVERSE_OF_THREE) : third_value;
    end
  end

  // resource elements and LLRs of the allocation
  logic [15:0] total_elements;
  logic [15:0] beat_elements;
  logic [20:0] total_llrs;
  logic [20:0] stored;

  // count beats registered at the port, because the port's input delay leaves no time for the sum
  logic        count_load;
  logic        count_first;
  logic [63:0] count_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_load <= 1'b0;
    end else begin
      count_load <= accept && (received >= 5'd4) && (received < 5'd8);
    end
    count_first <= (received == 5'd4);
    if (accept) begin
      count_beat <= in_desc_data;
    end
  end

  always_comb begin
    beat_elements = 16'd0;
    for (int j = 0; j < 4; j++) begin
      beat_elements = beat_elements + {4'd0, count_beat[16 * j +: 12]};
    end
  end

  // the product with R is the product with 3^threes, then a shift
  logic [19:0] scaled_elements;

  always_ff @(posedge clk) begin
    if (count_load) begin
      total_elements <= (count_first ? 16'd0 : total_elements) + beat_elements;
    end
    case (threes)
      2'd1: scaled_elements <= {4'd0, total_elements} + {3'd0, total_elements, 1'b0};
      2'd2: scaled_elements <= {4'd0, total_elements} + {1'b0, total_elements, 3'b000};
      default: scaled_elements <= {4'd0, total_elements};
    endcase
    total_llrs <= 21'({5'd0, scaled_elements} << shift);
    stored <= total_llrs - {7'd0, part1};
  end

  // part-1 placement
  logic             placing;
  logic             placement_done;
  logic [3:0]       available;
  logic [13:0]      full;
  logic [13:0]      partial;
  logic [1:0][11:0] quota;
  logic [1:0][11:0] spacing;
  logic [1:0][11:0] last_element;
  logic [1:0][15:1] pattern;
  logic [1:0][4:0]  step;
  logic             placement_start;

  assign placement_start = !placing && (received != 5'd0) && (converted[1:0] == 2'b11);

  always_comb begin
    if (received >= 5'd8) begin
      available = 4'd14;
    end else if (received >= 5'd5) begin
      available = 4'({received - 5'd4, 2'b00});
    end else begin
      available = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || load) begin
      placing <= 1'b0;
    end else if (placement_start) begin
      placing <= 1'b1;
    end
  end

  symbol_placement part1_placement (
    .clk            (clk),
    .reset          (reset),
    .start          (placement_start),
    .available      (available),
    .counts         (counts),
    .uci            (uci),
    .hop_symbol     (hop_symbol),
    .shares         ({shares[1], shares[0]}),
    .chunk_elements (chunk_elements),
    .done           (placement_done),
    .full           (full),
    .partial        (partial),
    .quota          (quota),
    .spacing        (spacing),
    .last_element   (last_element),
    .pattern        (pattern),
    .step           (step)
  );

  // elements left for part 2
  logic [13:0][11:0] remaining_counts;
  logic [3:0][16:0]  part2_totals;

  always_comb begin
    for (int l = 0; l < 14; l++) begin
      if (full[l]) begin
        remaining_counts[l] = 12'd0;
      end else if (partial[l]) begin
        remaining_counts[l] = counts[l] - quota[4'(l) >= hop_symbol];
      end else begin
        remaining_counts[l] = counts[l];
      end
    end
    for (int c = 0; c < 4; c++) begin
      part2_totals[c] = {1'b0, part2_raw[2 * c]} + {1'b0, part2_raw[2 * c + 1]};
    end
  end

  // code-parameter queue
  logic [2:0] code_count;
  logic [1:0] code_tail;
  logic [1:0] staged_code_index;
  logic       code_commit;
  logic       code_release;
  logic [2:0] code_count_next;

  assign code_commit = accept && (received == 5'd23);
  assign code_release = code_pop || code_drop;
  assign code_count_next = code_count + {2'd0, code_commit} - {2'd0, code_release};

  always_ff @(posedge clk) begin
    if (reset) begin
      code_count <= 3'd0;
      code_head <= 2'd0;
      code_tail <= 2'd0;
    end else begin
      code_count <= code_count_next;
      if (code_commit) begin
        code_tail <= code_tail + 2'd1;
      end
      if (code_release) begin
        code_head <= code_head + 2'd1;
      end
    end
    if (accept && (received == 5'd0)) begin
      staged_code_index <= code_tail;
    end
  end

  // slot 3 loads each beat a cycle late, from count_beat and these registers, because its masks are placed beside the
  // decoder, beyond the reach of the port's input delay. its commit waits for the last word, while the entry count and
  // the handshake keep the port's timing
  logic [15:0] word_held;
  logic [3:0]  log_held;
  logic [5:0]  payload_held;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 16; w++) begin
      word_held[w] <= accept && (received == 5'(8 + w));
    end
    log_held <= log_size;
    payload_held <= payload_bits;
  end

  // slot 3 takes the beats, and an entry falls toward slot 0 while the slot ahead is free, so the head needs no read mux
  logic [3:0]             slot_full;
  logic [2:0]             slot_move;
  logic [3:0][3:0]        slot_log;
  logic [3:0][5:0]        slot_payload_bits;
  logic [3:0][15:0][63:0] slot_masks;

  always_comb begin
    slot_move[0] = slot_full[1] && (!slot_full[0] || code_release);
    for (int k = 1; k < 3; k++) begin
      slot_move[k] = slot_full[k + 1] && (!slot_full[k] || slot_move[k - 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_full <= 4'd0;
    end else begin
      slot_full[0] <= slot_move[0] || (slot_full[0] && !code_release);
      for (int k = 1; k < 3; k++) begin
        slot_full[k] <= slot_move[k] || (slot_full[k] && !slot_move[k - 1]);
      end
      slot_full[3] <= word_held[15] || (slot_full[3] && !slot_move[2]);
    end
  end

  // slot 3 is empty again within three cycles of a commit, well before beat 8 of the next descriptor
  for (genvar e = 0; e < 4; e++) begin : code_slot
    logic        head_clk;
    logic [15:0] mask_clk;
    logic        head_load;
    logic [15:0] word_load;
    logic [3:0]  log_in;
    logic [5:0]  payload_in;
    logic [63:0] word_in [16];

    if (e == 3) begin : write_side
      assign head_load = word_held[0];
      assign log_in = log_held;
      assign payload_in = payload_held;
      assign word_load = word_held;
      for (genvar w = 0; w < 16; w++) begin : word
        assign word_in[w] = count_beat;
      end
    end else begin : move_side
      assign head_load = slot_move[e];
      assign log_in = slot_log[e + 1];
      assign payload_in = slot_payload_bits[e + 1];
      assign word_load = {16{slot_move[e]}};
      for (genvar w = 0; w < 16; w++) begin : word
        assign word_in[w] = slot_masks[e + 1][w];
      end
    end

    clock_gate head_gate (
      .clk         (clk),
      .enable      (head_load || reset),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    logic [3:0] log_word;
    logic [5:0] payload_word;

    always_ff @(posedge head_clk) begin
      log_word <= log_in;
      payload_word <= payload_in;
    end

    assign slot_log[e] = log_word;
    assign slot_payload_bits[e] = payload_word;

    for (genvar w = 0; w < 16; w++) begin : mask_word
      clock_gate word_gate (
        .clk         (clk),
        .enable      (word_load[w] || reset),
        .test_enable (scan_en),
        .gated_clk   (mask_clk[w])
      );

      logic [63:0] mask;

      always_ff @(posedge mask_clk[w]) begin
        mask <= word_in[w];
      end

      assign slot_masks[e][w] = mask;
    end
  end

  assign code_valid = slot_full[0] && !reset;
  assign code_log = slot_log[0];
  assign code_payload_bits = slot_payload_bits[0];
  assign code_info_mask = slot_masks[0][7:0];
  assign code_pc_mask = slot_masks[0][15:8];

  // ready for the next beat
  // Ready stays high while a descriptor is being received, and rises between
  // descriptors when enabled and fewer than four code entries are held. Its
  // next value is found for both values of accept from registered state, and
  // accept selects between them last, so that the input port in_desc_valid
  // reaches the register through a few gates and not through the beat count's
  // increment and the code count's adder.
  function automatic logic ready_after(input logic [4:0] beats, input logic [2:0] codes, input logic enabled);
    logic receiving;
    receiving = (beats != 5'd0) && (beats != 5'd24);
    return receiving || ((beats == 5'd0) && enabled && (codes < 3'd4));
  endfunction

  logic ready_held;
  logic ready_taken;

  assign ready_held = ready_after(load ? 5'd0 : received, code_count - {2'd0, code_release}, enable);
  assign ready_taken = ready_after(load ? 5'd0 : received + 5'd1,
                                   code_count + {2'd0, received == 5'd23} - {2'd0, code_release}, enable);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= accept ? ready_taken : ready_held;
    end
  end

  assign in_desc_ready = ready && !reset;

  // prepared allocation entries
  logic [1:0][READERS-1:0] pending;
  logic [READERS-1:0]      pointer;
  logic                    write_pointer;
  logic [READERS-1:0]      taken;
  logic                    prepared;

  assign taken = {plan_taken, stored_taken, class_taken, consumer_taken, input_taken};
  assign prepared = (received == 5'd24) && placing && placement_done && (converted == 10'h3FF);
  assign load = prepared && (pending[write_pointer] == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      pointer <= '0;
      write_pointer <= 1'b0;
    end else begin
      for (int r = 0; r < READERS; r++) begin
        if (taken[r]) begin
          pending[pointer[r]][r] <= 1'b0;
          pointer[r] <= !pointer[r];
        end
      end
      if (load) begin
        pending[write_pointer] <= '1;
        write_pointer <= !write_pointer;
      end
    end
  end

  typedef struct packed {
    logic [13:0][11:0] counts;
    logic [13:0][11:0] remaining;
    logic [13:0]       uci;
    logic [3:0]        hop_symbol;
    logic [5:0]        llrs;
    logic [4:0]        chunk_elements;
    logic [20:0]       total_llrs;
    logic [20:0]       stored;
    logic [13:0]       part1;
    logic [3:0]        code_log;
    logic [1:0]        rm_mode;
    logic [1:0]        code_index;
    logic [7:0]        tag;
    logic [5:0]        payload_bits;
    logic [1:0]        fallback;
    logic [31:0]       table_bits;
    logic [5:0]        select_offset;
    logic [2:0]        select_width;
    logic [3:0][16:0]  part2;
    logic [7:0][15:0]  shares;
    logic [13:0]       full;
    logic [13:0]       partial;
    logic [1:0][11:0]  spacing;
    logic [1:0][11:0]  last_element;
    logic [1:0][15:1]  pattern;
    logic [1:0][4:0]   step;
  } allocation_t;

  allocation_t       incoming;
  allocation_t [1:0] entry;

  always_comb begin
    incoming.counts = counts;
    incoming.remaining = remaining_counts;
    incoming.uci = uci;
    incoming.hop_symbol = hop_symbol;
    incoming.llrs = llrs;
    incoming.chunk_elements = chunk_elements;
    incoming.total_llrs = total_llrs;
    incoming.stored = stored;
    incoming.part1 = part1;
    incoming.code_log = log_size;
    incoming.rm_mode = rm_mode;
    incoming.code_index = staged_code_index;
    incoming.tag = tag;
    incoming.payload_bits = payload_bits;
    incoming.fallback = fallback;
    incoming.table_bits = table_bits;
    incoming.select_offset = select_offset;
    incoming.select_width = select_width;
    incoming.part2 = part2_totals;
    incoming.shares = shares[9:2];
    incoming.full = full;
    incoming.partial = partial;
    incoming.spacing = spacing;
    incoming.last_element = last_element;
    incoming.pattern = pattern;
    incoming.step = step;
  end

  for (genvar e = 0; e < 2; e++) begin : allocation_entry
    logic        entry_clk;
    allocation_t held;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      ((load && (write_pointer == e[0])) || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= incoming;
    end

    assign entry[e] = held;
  end

  // reader views
  assign input_valid = pending[pointer[INPUT]][INPUT];
  assign input_next_valid = pending[!pointer[INPUT]][INPUT];
  assign input_llrs = entry[pointer[INPUT]].total_llrs;

  assign consumer_valid = pending[pointer[CONSUMER]][CONSUMER];
  assign consumer_stored = entry[pointer[CONSUMER]].stored;
  assign consumer_part1 = entry[pointer[CONSUMER]].part1;
  assign consumer_code_log = entry[pointer[CONSUMER]].code_log;
  assign consumer_rm_mode = entry[pointer[CONSUMER]].rm_mode;
  assign consumer_code_index = entry[pointer[CONSUMER]].code_index;
  assign consumer_tag = entry[pointer[CONSUMER]].tag;
  assign consumer_payload_bits = entry[pointer[CONSUMER]].payload_bits;
  assign consumer_fallback = entry[pointer[CONSUMER]].fallback;
  assign consumer_table = entry[pointer[CONSUMER]].table_bits;
  assign consumer_select_offset = entry[pointer[CONSUMER]].select_offset;
  assign consumer_select_width = entry[pointer[CONSUMER]].select_width;
  assign consumer_part2 = entry[pointer[CONSUMER]].part2;

  // the walkers and the builders read their entries through registers, which keeps the queue off their paths
  logic [READERS-1:0]      pointer_next;
  logic [1:0][READERS-1:0] pending_next;
  allocation_t [READERS-1:0] view_next;

  always_comb begin
    pending_next = pending;
    for (int r = 0; r < READERS; r++) begin
      pointer_next[r] = taken[r] ? !pointer[r] : pointer[r];
      if (taken[r]) begin
        pending_next[pointer[r]][r] = 1'b0;
      end
    end
    if (load) begin
      pending_next[write_pointer] = '1;
    end
    for (int r = 0; r < READERS; r++) begin
      view_next[r] = (load && (write_pointer == pointer_next[r])) ? incoming : entry[pointer_next[r]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      class_valid <= 1'b0;
      stored_valid <= 1'b0;
      plan_valid <= 1'b0;
    end else begin
      class_valid <= pending_next[pointer_next[CLASS]][CLASS];
      stored_valid <= pending_next[pointer_next[STORED]][STORED];
      plan_valid <= pending_next[pointer_next[PLAN]][PLAN];
    end
    class_tag <= pointer_next[CLASS];
    class_counts <= view_next[CLASS].counts;
    for (int l = 0; l < 14; l++) begin
      class_occupied[l] <= (view_next[CLASS].counts[l] != 12'd0);
      stored_occupied[l] <= (view_next[STORED].remaining[l] != 12'd0);
    end
    class_hop_symbol <= view_next[CLASS].hop_symbol;
    class_chunk_elements <= view_next[CLASS].chunk_elements;
    stored_counts <= view_next[STORED].remaining;
    stored_hop_symbol <= view_next[STORED].hop_symbol;
    stored_chunk_elements <= view_next[STORED].chunk_elements;
    plan_counts <= view_next[PLAN].remaining;
    plan_uci <= view_next[PLAN].uci;
    plan_hop_symbol <= view_next[PLAN].hop_symbol;
    plan_chunk_elements <= view_next[PLAN].chunk_elements;
    plan_llrs <= view_next[PLAN].llrs;
    plan_shares <= view_next[PLAN].shares;
  end

  assign class_full = entry[class_select].full;
  assign class_partial = entry[class_select].partial;
  assign class_spacing = entry[class_select].spacing;
  assign class_last_element = entry[class_select].last_element;
  assign class_pattern = entry[class_select].pattern;
  assign class_step = entry[class_select].step;
  assign class_llrs = entry[class_select].llrs;



  assign idle = (received == 5'd0) && (pending == '0);

endmodule
