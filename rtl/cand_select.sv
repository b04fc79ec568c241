module cand_select (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [10:0]  rec_start,
  input  logic [20:0]  rec_stored,
  input  logic [83:0]  rec_p2_count,
  input  logic [7:0]   rec_tag,
  input  logic [5:0]   rec_payload_bits,
  input  logic [1:0]   rec_fallback,
  input  logic [31:0]  rec_table,
  input  logic [5:0]   rec_select_offset,
  input  logic [2:0]   rec_select_width,

  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [52:0]  dec_payload,
  input  logic         dec_crc_ok,
  input  logic         trunc_valid,
  output logic         trunc_ready,

  output logic         report_push,
  output logic [52:0]  report_payload,
  output logic [5:0]   report_length,
  output logic         report_crc_ok,
  output logic [1:0]   report_cand,
  output logic [8:0]   report_tag,
  input  logic         report_space,

  input  logic [10:0]  sb_written,
  output logic [10:0]  sb_release,

  input  logic [3:0]   first_valid,
  output logic [3:0]   first_ready,
  input  logic [43:0]  first_word,
  input  logic [3:0]   first_empty,
  input  logic [35:0]  map_written,
  output logic [3:0]   map_read,
  input  logic [3:0]   map_read_ready,
  output logic [31:0]  map_address,
  input  logic [511:0] map_data,

  output logic         prefetch_read,
  output logic [9:0]   prefetch_address,
  input  logic         prefetch_grant,
  input  logic [255:0] prefetch_data,

  output logic         p2_job_valid,
  input  logic         p2_job_ready,
  output logic [10:0]  p2_job_start,
  output logic [20:0]  p2_job_target,
  output logic [1:0]   p2_job_cand,
  output logic [11:0]  p2_job_tag,
  output logic         p2_job_preload,
  output logic [255:0] p2_job_word,
  output logic [31:0]  p2_job_classes,
  output logic [5:0]   p2_job_first_count,
  output logic [127:0] p2_job_row,
  output logic [23:0]  p2_job_row_counts,
  input  logic         p2_job_done,
  input  logic         p2_busy,
  input  logic [10:0]  p2_pointer,
  input  logic         p2_map_read,
  input  logic [7:0]   p2_map_address,
  output logic         p2_map_grant,

  output logic         sch_job_valid,
  input  logic         sch_job_ready,
  output logic [10:0]  sch_job_start,
  output logic [20:0]  sch_job_target,
  output logic [1:0]   sch_job_cand,
  output logic [11:0]  sch_job_tag,
  input  logic         sch_job_done,
  input  logic         sch_busy,
  input  logic [10:0]  sch_pointer,
  input  logic         sch_map_read,
  input  logic [7:0]   sch_map_address,
  output logic         sch_map_grant,

  output logic         select_idle
);

  localparam int RECORDS = 8;
  localparam int CANDIDATES = 4;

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

  // record queue
  logic [10:0] record_start [RECORDS];
  logic [83:0] record_p2_count [RECORDS];
  logic [7:0]  record_tag [RECORDS];
  logic [5:0]  record_payload_bits [RECORDS];
  logic [1:0]  record_fallback [RECORDS];
  logic [31:0] record_table [RECORDS];
  logic [5:0]  record_offset [RECORDS];
  logic [2:0]  record_width [RECORDS];
  logic [1:0]  record_cand [RECORDS];
  logic        record_failed [RECORDS];
  logic        record_truncated [RECORDS];
  logic [20:0] record_p2_target [RECORDS];
  logic [20:0] record_sch_target [RECORDS];

  logic [RECORDS-1:0] record_valid;
  logic [RECORDS-1:0] record_decided;
  logic [RECORDS-1:0] record_p2_finished;
  logic [RECORDS-1:0] record_sch_finished;

  logic [2:0] tail;
  logic [2:0] head;
  logic [2:0] decide_index;
  logic [2:0] p2_next;
  logic [2:0] p2_active;
  logic [2:0] sch_next;
  logic [2:0] sch_active;
  logic       record_push;
  logic       retire;
  logic       decide_write;

  assign record_push = rec_valid && rec_ready;
  assign retire = record_valid[head] && record_p2_finished[head] && record_sch_finished[head];

  // rec_ready comes from a register, set from the entry that tail points to next, because ingress enables its
  // allocation registers with it
  always_ff @(posedge clk) begin
    if (reset) begin
      rec_ready <= 1'b1;
    end else if (record_push) begin
      rec_ready <= !record_valid[tail + 3'd1] || (retire && head == tail + 3'd1);
    end else begin
      rec_ready <= !record_valid[tail] || (retire && head == tail);
    end
  end

  // record fields and decisions
  logic [1:0]  chosen;
  logic [20:0] chosen_p2_count;
  logic        decide_crc_ok;
  logic        decide_truncated;

  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    logic        push_clk;
    logic        decide_clk;
    logic [10:0] start;
    logic [20:0] stored;
    logic [83:0] p2_count;
    logic [7:0]  tag;
    logic [5:0]  payload_bits;
    logic [1:0]  fallback;
    logic [31:0] table_bits;
    logic [5:0]  offset;
    logic [2:0]  width;
    logic [1:0]  cand;
    logic        failed;
    logic        truncated;
    logic [20:0] p2_target;
    logic [20:0] sch_target;

    clock_gate u_push_gate (
      .clk         (clk),
      .enable      ((record_push && tail == r) | reset),
      .test_enable (scan_en),
      .gated_clk   (push_clk)
    );

    always_ff @(posedge push_clk) begin
      start <= rec_start;
      stored <= rec_stored;
      p2_count <= rec_p2_count;
      tag <= rec_tag;
      payload_bits <= rec_payload_bits;
      fallback <= rec_fallback;
      table_bits <= rec_table;
      offset <= rec_select_offset;
      width <= rec_select_width;
    end

    clock_gate u_decide_gate (
      .clk         (clk),
      .enable      ((decide_write && decide_index == r) | reset),
      .test_enable (scan_en),
      .gated_clk   (decide_clk)
    );

    always_ff @(posedge decide_clk) begin
      cand <= chosen;
      failed <= !(decide_crc_ok && !decide_truncated);
      truncated <= decide_truncated;
      p2_target <= chosen_p2_count;
      sch_target <= stored - chosen_p2_count;
    end

    assign record_start[r] = start;
    assign record_p2_count[r] = p2_count;
    assign record_tag[r] = tag;
    assign record_payload_bits[r] = payload_bits;
    assign record_fallback[r] = fallback;
    assign record_table[r] = table_bits;
    assign record_offset[r] = offset;
    assign record_width[r] = width;
    assign record_cand[r] = cand;
    assign record_failed[r] = failed;
    assign record_truncated[r] = truncated;
    assign record_p2_target[r] = p2_target;
    assign record_sch_target[r] = sch_target;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      head <= '0;
      record_valid <= '0;
      record_decided <= '0;
      record_p2_finished <= '0;
      record_sch_finished <= '0;
    end else begin
      if (record_push) begin
        tail <= tail + 3'd1;
      end
      if (retire) begin
        head <= head + 3'd1;
      end
      for (int r = 0; r < RECORDS; r++) begin
        if (record_push && tail == r[2:0]) begin
          record_valid[r] <= 1'b1;
          record_decided[r] <= 1'b0;
          record_p2_finished[r] <= 1'b0;
          record_sch_finished[r] <= 1'b0;
        end else begin
          if (retire && head == r[2:0]) begin
            record_valid[r] <= 1'b0;
          end
          if (decide_write && decide_index == r[2:0]) begin
            record_decided[r] <= 1'b1;
          end
          if (p2_job_done && p2_active == r[2:0]) begin
            record_p2_finished[r] <= 1'b1;
          end
          if (sch_job_done && sch_active == r[2:0]) begin
            record_sch_finished[r] <= 1'b1;
          end
        end
      end
    end
  end

  // verdicts
  logic        undecided;
  logic        verdict_accept;
  logic        verdict_busy;
  logic [2:0]  verdict_stage;
  logic [52:0] verdict_payload;
  logic        verdict_crc_ok;
  logic        verdict_truncated;

  assign undecided = record_valid[decide_index] && !record_decided[decide_index];
  assign verdict_busy = |verdict_stage;
  assign dec_ready = undecided && report_space && !verdict_busy;
  assign trunc_ready = dec_ready && !dec_valid;
  assign verdict_accept = (dec_valid || trunc_valid) && dec_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_stage <= '0;
      decide_index <= '0;
    end else begin
      verdict_stage <= {verdict_stage[1:0], verdict_accept};
      if (decide_write) begin
        decide_index <= decide_index + 3'd1;
      end
    end
  end

  logic verdict_clk;

  clock_gate u_verdict_gate (
    .clk         (clk),
    .enable      (verdict_accept | reset),
    .test_enable (scan_en),
    .gated_clk   (verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    verdict_payload <= dec_valid ? dec_payload : '0;
    verdict_crc_ok <= dec_valid && dec_crc_ok;
    verdict_truncated <= !dec_valid;
  end

  // selecting field and candidate
  logic [52:0] payload_mask;
  logic [3:0]  field_bits;
  logic [3:0]  field_value;
  logic [1:0]  field_cand;
  logic [52:0] masked_payload;

  always_comb begin
    for (int i = 0; i < 53; i++) begin
      payload_mask[i] = i < record_payload_bits[decide_index];
    end
  end

  assign field_bits = 4'(verdict_payload >> record_offset[decide_index]);

  // the first payload bit of the field is its most significant bit
  always_comb begin
    case (record_width[decide_index])
      3'd1: field_value = {3'd0, field_bits[0]};
      3'd2: field_value = {2'd0, field_bits[0], field_bits[1]};
      3'd3: field_value = {1'd0, field_bits[0], field_bits[1], field_bits[2]};
      default: field_value = {field_bits[0], field_bits[1], field_bits[2], field_bits[3]};
    endcase
  end

  // the field value is registered before it selects the candidate and the candidate's count, which keeps the shift,
  // the table select and the count select of one record out of one cycle
  logic [3:0] field_value_held;
  logic       field_clk;
  logic       choice_clk;

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (verdict_stage[0] | reset),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_value_held <= field_value;
    masked_payload <= verdict_payload & payload_mask;
    decide_crc_ok <= verdict_crc_ok;
    decide_truncated <= verdict_truncated;
  end

  assign field_cand = (decide_crc_ok && !decide_truncated) ? record_table[decide_index][2*field_value_held +: 2]
                                                           : record_fallback[decide_index];

  clock_gate u_choice_gate (
    .clk         (clk),
    .enable      (verdict_stage[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    chosen <= field_cand;
    chosen_p2_count <= record_p2_count[decide_index][21*field_cand +: 21];
  end

  assign decide_write = verdict_stage[2];

  assign report_push = decide_write;
  assign report_payload = masked_payload;
  assign report_length = record_payload_bits[decide_index];
  assign report_crc_ok = decide_crc_ok;
  assign report_cand = chosen;
  assign report_tag = {decide_truncated, record_tag[decide_index]};

  // prefetch slot
  logic [CANDIDATES-1:0] slot_arrived;
  logic [CANDIDATES-1:0] slot_empty;
  logic [CANDIDATES-1:0][10:0] slot_word;
  logic [CANDIDATES-1:0] slot_word_done;
  logic [CANDIDATES-1:0] slot_map_done;
  logic [CANDIDATES-1:0] slot_next_done;
  logic [CANDIDATES-1:0][2:0] owed;
  logic                  slot_open;
  logic                  slot_decided;
  logic [1:0]            slot_cand;
  logic [CANDIDATES-1:0] slot_cand_select;
  logic [CANDIDATES-1:0] arriving;
  logic                  p2_job_accept;

  assign p2_job_accept = p2_job_valid && p2_job_ready;

  // The slot's flags and candidate are registered from the next values of the record at p2_next, or of the record
  // after it when a job is accepted, so that the record select by p2_next stays out of the prefetch requests.
  // A record that the part-2 compactor has finished is one that the UL-SCH compactor still holds, not the next allocation.
  logic [2:0] slot_index [2];
  logic [1:0] record_renewed;
  logic [1:0] record_kept;
  logic [1:0] record_open_next;
  logic [1:0] record_decided_next;
  logic [1:0] record_cand_next [2];
  logic [1:0] slot_cand_next;

  assign slot_index[0] = p2_next;
  assign slot_index[1] = p2_next + 3'd1;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      record_renewed[i] = record_push && tail == slot_index[i];
      record_kept[i] = record_valid[slot_index[i]] && !(retire && head == slot_index[i])
                       && !record_p2_finished[slot_index[i]] && !(p2_job_done && p2_active == slot_index[i]);
      record_open_next[i] = record_renewed[i] || record_kept[i];
      record_decided_next[i] = !record_renewed[i] && record_kept[i]
                               && (record_decided[slot_index[i]] || (decide_write && decide_index == slot_index[i]));
      record_cand_next[i] = (decide_write && decide_index == slot_index[i]) ? chosen : record_cand[slot_index[i]];
    end
  end

  // every record's candidate loads chosen in a reset
  assign slot_cand_next = reset ? chosen : p2_job_accept ? record_cand_next[1] : record_cand_next[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_open <= 1'b0;
      slot_decided <= 1'b0;
    end else begin
      slot_open <= p2_job_accept ? record_open_next[1] : record_open_next[0];
      slot_decided <= p2_job_accept ? record_decided_next[1] : record_decided_next[0];
    end
    slot_cand <= slot_cand_next;
    for (int c = 0; c < CANDIDATES; c++) begin
      slot_cand_select[c] <= slot_cand_next == c[1:0];
    end
  end

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      first_ready[c] = owed[c] != 3'd0 || (slot_open && !slot_arrived[c]);
      arriving[c] = first_valid[c] && first_ready[c];
    end
  end

  // an allocation handed on before one of its entries arrived owes that entry, which is dropped on arrival
  always_ff @(posedge clk) begin
    for (int c = 0; c < CANDIDATES; c++) begin
      if (reset) begin
        owed[c] <= '0;
        slot_arrived[c] <= 1'b0;
      end else if (p2_job_accept) begin
        owed[c] <= owed[c] - {2'd0, arriving[c] && owed[c] != 3'd0}
                   + {2'd0, !(slot_arrived[c] || (arriving[c] && owed[c] == 3'd0))};
        slot_arrived[c] <= 1'b0;
      end else if (arriving[c]) begin
        if (owed[c] != 3'd0) begin
          owed[c] <= owed[c] - 3'd1;
        end else begin
          slot_arrived[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CANDIDATES; c++) begin
      if (arriving[c] && owed[c] == 3'd0) begin
        slot_word[c] <= first_word[11*c +: 11];
        slot_empty[c] <= first_empty[c];
      end
    end
  end

  // prefetch requests
  // a first word that ends its map row also fetches the next row, so the word after it can be read at once
  logic [CANDIDATES-1:0] word_wanted;
  logic [CANDIDATES-1:0] map_wanted;
  logic [CANDIDATES-1:0] row_wanted;
  logic [CANDIDATES-1:0] next_wanted;
  logic [CANDIDATES-1:0] word_pick;
  logic [CANDIDATES-1:0] word_pending;
  logic [CANDIDATES-1:0] map_pending;
  logic [CANDIDATES-1:0] next_pending;
  logic [CANDIDATES-1:0] row_end;
  logic [CANDIDATES-1:0] word_written;
  logic [8:0]            map_lead [CANDIDATES];
  logic [8:0]            map_row [CANDIDATES];

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      row_end[c] = slot_word[c][1:0] == 2'd3;
      // sb_written - slot_word lies in 1 to 1,024 exactly when bit 10 of sb_written + ~slot_word is clear
      word_written[c] = (sb_written[10] ^ slot_word[c][10]) ^ (sb_written[9:0] > slot_word[c][9:0]);
      map_row[c] = slot_word[c][10:2] + {8'd0, slot_map_done[c]};
      map_lead[c] = map_written[9*c +: 9] - map_row[c];
      word_wanted[c] = slot_arrived[c] && !slot_empty[c] && !slot_word_done[c] && !word_pending[c]
                       && (!slot_decided || slot_cand_select[c]) && word_written[c];
      row_wanted[c] = !slot_map_done[c] || (row_end[c] && !slot_next_done[c]);
      map_wanted[c] = slot_arrived[c] && !slot_empty[c] && row_wanted[c] && !map_pending[c] && !next_pending[c]
                      && (!slot_decided || slot_cand_select[c])
                      && map_lead[c] != 9'd0 && map_lead[c] <= 9'd256;
      next_wanted[c] = map_wanted[c] && slot_map_done[c];
    end
    word_pick[0] = word_wanted[0];
    word_pick[1] = word_wanted[1] && !word_wanted[0];
    word_pick[2] = word_wanted[2] && word_wanted[1:0] == 2'd0;
    word_pick[3] = word_wanted[3] && word_wanted[2:0] == 3'd0;
  end

  always_comb begin
    prefetch_address = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      prefetch_address = prefetch_address | ({10{word_pick[c]}} & slot_word[c][9:0]);
    end
  end

  assign prefetch_read = |word_wanted;

  always_ff @(posedge clk) begin
    if (reset || p2_job_accept) begin
      slot_word_done <= '0;
      slot_map_done <= '0;
      slot_next_done <= '0;
      word_pending <= '0;
      map_pending <= '0;
      next_pending <= '0;
    end else begin
      word_pending <= prefetch_grant ? word_pick : '0;
      map_pending <= map_wanted & ~next_wanted & map_read_ready;
      next_pending <= next_wanted & map_read_ready;
      slot_word_done <= slot_word_done | word_pending;
      slot_map_done <= slot_map_done | map_pending;
      slot_next_done <= slot_next_done | next_pending;
    end
  end

  // map port arbitration
  logic [1:0]            p2_cand;
  logic [1:0]            sch_cand;
  logic [CANDIDATES-1:0] p2_map_wanted;
  logic [CANDIDATES-1:0] sch_map_wanted;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      p2_map_wanted[c] = p2_map_read && p2_cand == c[1:0] && !map_wanted[c];
      sch_map_wanted[c] = sch_map_read && sch_cand == c[1:0] && !map_wanted[c] && !p2_map_wanted[c];
      map_read[c] = map_wanted[c] || p2_map_wanted[c] || sch_map_wanted[c];
      if (map_wanted[c]) begin
        map_address[8*c +: 8] = map_row[c][7:0];
      end else if (p2_map_wanted[c]) begin
        map_address[8*c +: 8] = p2_map_address;
      end else begin
        map_address[8*c +: 8] = sch_map_address;
      end
    end
  end

  assign p2_map_grant = |(p2_map_wanted & map_read_ready);
  assign sch_map_grant = |(sch_map_wanted & map_read_ready);

  // prefetched words and map rows
  logic [255:0] slot_data [CANDIDATES];
  logic [31:0]  slot_classes [CANDIDATES];
  logic [5:0]   slot_first_count [CANDIDATES];
  logic [31:0]  slot_next_classes [CANDIDATES];

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_prefetch
    logic [255:0] word_data;
    logic [31:0]  word_classes;
    logic [31:0]  next_classes;
    logic [127:0] arriving_row;
    logic [1:0]   next_index;

    // the word after the first lies in the same row, or is word 0 of the next row when the first ends its row
    assign arriving_row = map_data[128*c +: 128];
    assign next_index = slot_word[c][1:0] + 2'd1;

    logic word_clk;
    logic classes_clk;
    logic row_clk;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_pending[c] | reset),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    clock_gate u_classes_gate (
      .clk         (clk),
      .enable      (map_pending[c] | reset),
      .test_enable (scan_en),
      .gated_clk   (classes_clk)
    );

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (next_pending[c] | (map_pending[c] & !row_end[c]) | reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= prefetch_data;
    end

    always_ff @(posedge classes_clk) begin
      word_classes <= arriving_row[32*slot_word[c][1:0] +: 32];
    end

    always_ff @(posedge row_clk) begin
      next_classes <= arriving_row[32*next_index +: 32];
    end

    assign slot_data[c] = word_data;
    assign slot_classes[c] = word_classes;
    // The count is taken from the registered class bits, so that the map's read and the 32-bit count are not in
    // one cycle (place-a-5's worst path). It equals the count registered beside the bits before.
    assign slot_first_count[c] = count_ones(word_classes);
    assign slot_next_classes[c] = next_classes;
  end

  // part-2 job
  logic [CANDIDATES-1:0] slot_ready;
  logic                  chosen_ready;
  logic [31:0]           p2_job_next_classes;

  // the compactor takes the next word's class bits from the group of that word, so they are repeated in every group
  assign p2_job_row = {4{p2_job_next_classes}};
  assign p2_job_row_counts = '0;

  // the next row is not waited for when the packet ends in the first word, because it may belong to an allocation not yet sent
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      slot_ready[c] = slot_arrived[c] && (slot_empty[c] || (slot_word_done[c] && slot_map_done[c]
                      && (!row_end[c] || slot_next_done[c] || record_p2_target[p2_next] <= {15'd0, slot_first_count[c]})));
    end
  end

  assign chosen_ready = |(slot_cand_select & slot_ready);

  // The job is offered one cycle after its conditions hold, from fields registered in that cycle, so that the
  // record select by p2_next and the slot readiness stay out of the compactor's accepting cycle. The conditions
  // only rise while p2_next stays, and p2_next moves only on an accept, after which the offer drops for a cycle
  // while the fields are taken from the next record.
  logic                  p2_offer;
  logic [20:0]           p2_target_held;
  logic [11:0]           p2_tag_held;
  logic [1:0]            p2_cand_held;
  logic [CANDIDATES-1:0] p2_select_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      p2_offer <= 1'b0;
    end else begin
      p2_offer <= slot_decided && (record_p2_target[p2_next] == 21'd0 || chosen_ready) && !p2_job_accept;
    end
    p2_target_held <= record_p2_target[p2_next];
    p2_tag_held <= {record_truncated[p2_next], record_failed[p2_next], slot_cand, record_tag[p2_next]};
    p2_select_held <= slot_cand_select;
  end

  // one register for the candidate and the tag's bits 9:8, which synthesis would otherwise merge
  assign p2_cand_held = p2_tag_held[9:8];

  assign p2_job_valid = p2_offer;
  assign p2_job_target = p2_target_held;
  assign p2_job_cand = p2_cand_held;
  assign p2_job_tag = p2_tag_held;
  assign p2_job_preload = p2_target_held != 21'd0;

  always_comb begin
    p2_job_start = '0;
    p2_job_word = '0;
    p2_job_classes = '0;
    p2_job_first_count = '0;
    p2_job_next_classes = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      p2_job_start = p2_job_start | ({11{p2_select_held[c]}} & slot_word[c]);
      p2_job_word = p2_job_word | ({256{p2_select_held[c]}} & slot_data[c]);
      p2_job_classes = p2_job_classes | ({32{p2_select_held[c]}} & slot_classes[c]);
      p2_job_first_count = p2_job_first_count | ({6{p2_select_held[c]}} & slot_first_count[c]);
      p2_job_next_classes = p2_job_next_classes | ({32{p2_select_held[c]}} & slot_next_classes[c]);
    end
  end

  // UL-SCH job
  logic sch_job_accept;

  assign sch_job_valid = record_valid[sch_next] && record_decided[sch_next] && !record_sch_finished[sch_next];
  assign sch_job_start = record_start[sch_next];
  assign sch_job_target = record_sch_target[sch_next];
  assign sch_job_cand = record_cand[sch_next];
  assign sch_job_tag = {record_truncated[sch_next], record_failed[sch_next], record_cand[sch_next], record_tag[sch_next]};
  assign sch_job_accept = sch_job_valid && sch_job_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      p2_next <= '0;
      p2_active <= '0;
      sch_next <= '0;
      sch_active <= '0;
      p2_cand <= '0;
      sch_cand <= '0;
    end else begin
      if (p2_job_accept) begin
        p2_next <= p2_next + 3'd1;
        p2_active <= p2_next;
        p2_cand <= p2_cand_held;
      end
      if (sch_job_accept) begin
        sch_next <= sch_next + 3'd1;
        sch_active <= sch_next;
        sch_cand <= record_cand[sch_next];
      end
    end
  end

  // release
  // every need is a word that a compactor will still read, or a lower bound of it, so none lies behind the release
  // and each lies at most 1,030 words ahead of it, so the distance from the release orders them
  logic [10:0] next_start;
  logic [10:0] start_offset;
  logic [10:0] candidate_need [CANDIDATES];
  logic [10:0] built_word [CANDIDATES];
  logic [10:0] built_offset [CANDIDATES];
  logic [CANDIDATES-1:0][10:0] need_held;
  logic [CANDIDATES-1:0] counts_held;
  logic [10:0] candidate_offset [CANDIDATES];
  logic [CANDIDATES-1:0] candidate_counts;
  logic [10:0] low_pair_need;
  logic [10:0] high_pair_need;
  logic [10:0] low_pair_offset;
  logic [10:0] high_pair_offset;
  logic [10:0] slot_need;
  logic [10:0] p2_need;
  logic [10:0] sch_need;
  logic [10:0] p2_need_held;
  logic [10:0] sch_need_held;
  logic [10:0] p2_offset;
  logic [10:0] sch_offset;
  logic [10:0] written_offset;
  logic        slot_settled;
  logic        p2_job_empty;

  assign next_start = (record_valid[p2_next + 3'd1] && !record_p2_finished[p2_next + 3'd1]) ? record_start[p2_next + 3'd1] : sb_written;
  assign start_offset = record_start[p2_next] - sb_release;

  // an entry that has not arrived lies at or after its allocation's first word and after every map word that its
  // builder has written, since the builder queues an entry as it packs the entry's map word; the builder writes
  // no map word more than 1,020 words ahead of the release, so that bound, at most 1,024 words ahead, is one the release can reach
  // while older entries wait in the builder's queue, this allocation's entry may be among them, so the first word stands in
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      built_word[c] = {map_written[9*c +: 9], 2'b00};
      built_offset[c] = built_word[c] - sb_release;
      if (arriving[c] && owed[c] == 3'd0) begin
        candidate_need[c] = first_empty[c] ? next_start : first_word[11*c +: 11];
      end else if (!slot_arrived[c]) begin
        if (!first_valid[c] && built_offset[c] <= 11'd1024 && built_offset[c] > start_offset) begin
          candidate_need[c] = built_word[c];
        end else begin
          candidate_need[c] = record_start[p2_next];
        end
      end else if (slot_empty[c]) begin
        candidate_need[c] = next_start;
      end else begin
        candidate_need[c] = slot_word[c];
      end
      candidate_counts[c] = !slot_decided || slot_cand_select[c];
    end
  end

  // each candidate's need is registered before the comparison, so it belongs to the slot of the cycle before;
  // for one cycle after the slot opens or changes, the allocation's first word stands in for them
  always_ff @(posedge clk) begin
    if (reset) begin
      counts_held <= '0;
      slot_settled <= 1'b0;
    end else begin
      counts_held <= candidate_counts;
      slot_settled <= slot_open && !p2_job_accept;
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      need_held[c] <= candidate_need[c];
    end
  end

  // an empty part-2 job reads no word, so its start word is no need
  always_ff @(posedge clk) begin
    if (p2_job_accept) begin
      p2_job_empty <= p2_target_held == 21'd0;
    end
  end

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_offset[c] = counts_held[c] ? need_held[c] - sb_release : 11'h7ff;
    end
    if (candidate_offset[1] < candidate_offset[0]) begin
      low_pair_need = need_held[1];
      low_pair_offset = candidate_offset[1];
    end else begin
      low_pair_need = need_held[0];
      low_pair_offset = candidate_offset[0];
    end
    if (candidate_offset[3] < candidate_offset[2]) begin
      high_pair_need = need_held[3];
      high_pair_offset = candidate_offset[3];
    end else begin
      high_pair_need = need_held[2];
      high_pair_offset = candidate_offset[2];
    end
    slot_need = (high_pair_offset < low_pair_offset) ? high_pair_need : low_pair_need;
    if (p2_busy && !p2_job_empty) begin
      p2_need = p2_pointer;
    end else if (!slot_open) begin
      p2_need = sb_written;
    end else if (!slot_settled) begin
      p2_need = record_start[p2_next];
    end else if (slot_decided && record_p2_target[p2_next] == 21'd0) begin
      p2_need = next_start;
    end else begin
      p2_need = slot_need;
    end
    if (sch_busy) begin
      sch_need = sch_pointer;
    end else if (record_valid[sch_next] && !record_sch_finished[sch_next]) begin
      sch_need = record_start[sch_next];
    end else begin
      sch_need = sb_written;
    end
  end

  // the part-2 and UL-SCH needs are registered again, so the release lags by up to three cycles, which only holds words longer
  // an allocation's first word can lie up to 3 words past sb_written, so sb_written bounds the release too
  assign p2_offset = p2_need_held - sb_release;
  assign sch_offset = sch_need_held - sb_release;
  assign written_offset = sb_written - sb_release;

  always_ff @(posedge clk) begin
    if (reset) begin
      p2_need_held <= '0;
      sch_need_held <= '0;
      sb_release <= '0;
    end else begin
      p2_need_held <= p2_need;
      sch_need_held <= sch_need;
      if (written_offset <= p2_offset && written_offset <= sch_offset) begin
        sb_release <= sb_written;
      end else if (p2_offset < sch_offset) begin
        sb_release <= p2_need_held;
      end else begin
        sb_release <= sch_need_held;
      end
    end
  end

  // a word still to be read lies from the release to sb_written, or up to 3 words past it at an allocation's unwritten first word
  // a candidate's first part-2 word can lie up to 1,030 words ahead, in the first map row of an allocation that starts 1,027 ahead
  release_kept: assert property (@(posedge clk) disable iff (reset)
    11'(sb_written - sb_release) <= 11'd1024);
  p2_pointer_kept: assert property (@(posedge clk) disable iff (reset)
    !p2_busy || p2_job_empty || 11'(p2_pointer - sb_release) <= 11'(sb_written - sb_release));
  sch_pointer_kept: assert property (@(posedge clk) disable iff (reset)
    !sch_busy || 11'(sch_pointer - sb_release) <= 11'(sb_written - sb_release)
    || (sch_pointer == record_start[sch_active] && 11'(sch_pointer - sb_release) <= 11'(sb_written - sb_release) + 11'd3));
  sch_start_kept: assert property (@(posedge clk) disable iff (reset)
    sch_busy || !record_valid[sch_next] || record_sch_finished[sch_next]
    || 11'(record_start[sch_next] - sb_release) <= 11'(sb_written - sb_release) + 11'd3);

  for (genvar c = 0; c < CANDIDATES; c++) begin : release_checks
    p2_start_kept: assert property (@(posedge clk) disable iff (reset)
      !slot_arrived[c] || slot_empty[c] || (slot_decided && !slot_cand_select[c])
      || 11'(slot_word[c] - sb_release) <= 11'd1030);
  end

  assign select_idle = record_valid == '0 && !verdict_busy;

endmodule
