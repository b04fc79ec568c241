module polar_dec #(
  parameter int PE_PER_PATH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         cw_valid,
  input  logic         cw_half,
  output logic         cw_done,
  output logic         ch_read,
  output logic [7:0]   ch_address,
  input  logic [31:0]  ch_data,
  input  logic         code_valid,
  input  logic [3:0]   code_log,
  input  logic [5:0]   code_payload_bits,
  input  logic [511:0] code_info_mask,
  input  logic [511:0] code_pc_mask,
  output logic         code_pop,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [52:0]  dec_payload,
  output logic         dec_crc_ok
);

  localparam int LANES = PE_PER_PATH;
  localparam int COMPUTE = 8 / LANES;
  localparam int MEMORY_PERIOD = (LANES == 2) ? 4 : 3;
  localparam int MEMORY_WRITE = (LANES == 2) ? 7 : 5;
  localparam int SPLIT_PERIOD = (LANES == 2) ? 4 : 2;
  localparam int ROOT_COMPUTE = 7;
  localparam int ROOT_WRITE = ROOT_COMPUTE + COMPUTE;
  localparam int WINDOWS = 256 / LANES;
  localparam int WRITE_WINDOWS = 32 / LANES;
  localparam int LANE_LOG = (LANES == 2) ? 1 : (LANES == 4) ? 2 : 3;

  if (!(PE_PER_PATH == 2 || PE_PER_PATH == 4 || PE_PER_PATH == 8)) begin : unsupported_lanes
    $fatal(1, "PE_PER_PATH must be 2, 4 or 8");
  end

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_PASS,
    PHASE_NODE,
    PHASE_COMPARE,
    PHASE_RANK,
    PHASE_SELECT,
    PHASE_RIGHT,
    PHASE_SETTLE,
    PHASE_ORDER,
    PHASE_CHOOSE,
    PHASE_OFFER,
    PHASE_POP
  } phase_t;

  typedef enum logic [1:0] {
    SORT_LEFT,
    SORT_COMBINED,
    SORT_RIGHT
  } sort_t;

  phase_t      phase;
  sort_t       sort_kind;
  logic [3:0]  size_log;
  logic [5:0]  payload_bits;
  logic        long_crc;
  logic        half;
  logic [7:0]  node;
  logic [3:0]  stage;
  logic        g_pass;
  logic [7:0]  count;
  logic [5:0]  issue_group;
  logic [1:0]  issue_slot;
  logic [11:1] token;
  logic [1:0]  compute_count;
  logic [4:0]  write_group;
  logic [6:0]  data_index;
  logic [3:0]  node_type;
  logic        channel_pending;
  logic [31:0] channel_word;

  logic [3:0]            active;
  logic [3:0][15:0]      metric;
  logic [3:0][6:0]       penalty_left;
  logic [3:0][6:0]       penalty_right;
  logic                  penalty_valid;
  logic [3:0][4:0]       parity;
  logic [3:0][10:0]      crc;
  logic [3:0][52:0]      payload;
  logic [3:0][8:1][1:0]  pointer;

  logic [3:0][7:0]       sort_extra;
  logic [3:0][6:0]       sort_magnitude;
  logic [3:0]            sort_hard;

  // pass kind and length, registered when the pass begins
  logic       root_pass;
  logic       memory_pass;
  logic       group_pass;
  logic       register_pass;
  logic       memory_destination;
  logic [5:0] groups;
  logic [1:0] period_last;
  logic [7:0] last_count;
  logic [9:2] stage_hot;
  logic [3:0][3:0] source_hot;
  logic [3:0][3:0] pointer_hot;
  logic [5:2] next_hot;
  logic       pass_last;

  logic       decode_start;
  logic       pass_begin;
  logic       node_done;
  logic       last_node;
  logic [3:0] next_stage;
  logic [3:0] begin_stage;
  logic [3:0] begin_size_log;
  logic       begin_root;
  logic       begin_memory;
  logic       begin_split;
  logic [5:0] begin_groups;
  logic [1:0] begin_period_last;
  logic [7:0] begin_length;

  assign decode_start = phase == PHASE_IDLE && cw_valid && code_valid;
  assign pass_last = count == last_count;
  assign pass_begin = decode_start || (phase == PHASE_PASS && pass_last && stage != 4'd2) || (node_done && !last_node);

  always_comb begin
    if (phase == PHASE_IDLE) begin
      begin_stage = code_log;
      begin_size_log = code_log;
    end else if (phase == PHASE_PASS) begin
      begin_stage = stage - 4'd1;
      begin_size_log = size_log;
    end else begin
      begin_stage = next_stage;
      begin_size_log = size_log;
    end
    begin_root = begin_stage == begin_size_log;
    begin_memory = !begin_root && begin_stage >= 4'd7;
    begin_split = !begin_root && begin_stage == 4'd6;
    if (begin_root) begin
      begin_groups = 6'd1 << (begin_size_log - 4'd4);
      begin_period_last = 2'd3;
      begin_length = 8'(4 * (int'(begin_groups) - 1) + ROOT_WRITE + int'(begin_size_log >= 4'd7));
    end else if (begin_memory) begin
      begin_groups = 6'd1 << (begin_stage - 4'd4);
      begin_period_last = 2'(MEMORY_PERIOD - 1);
      begin_length = 8'((int'(begin_groups) - 1) * MEMORY_PERIOD + MEMORY_WRITE + 1);
    end else if (begin_split) begin
      begin_groups = 6'd4;
      begin_period_last = 2'(SPLIT_PERIOD - 1);
      begin_length = 8'(3 * SPLIT_PERIOD + 3 + COMPUTE);
    end else begin
      begin_groups = 6'd0;
      begin_period_last = 2'd0;
      begin_length = 8'((((1 << (int'(begin_stage) - 1)) + LANES - 1) / LANES));
    end
  end

  always_ff @(posedge clk) begin
    if (pass_begin) begin
      root_pass <= begin_root;
      memory_pass <= begin_memory;
      group_pass <= begin_root || begin_stage >= 4'd6;
      register_pass <= !begin_root && begin_stage < 4'd6;
      memory_destination <= begin_memory || (begin_root && begin_size_log >= 4'd7);
      groups <= begin_groups;
      period_last <= begin_period_last;
      last_count <= begin_length - 8'd1;
      for (int level = 2; level <= 9; level++) begin
        stage_hot[level] <= begin_stage == 4'(level);
      end
    end
  end

  // group issue and its delayed events
  logic       issuing;
  logic       token_start;
  logic       compute_active;
  logic       compute_last;
  logic       memory_write;
  logic       memory_read;
  logic       hold_event;
  logic       pair_event;
  logic [WINDOWS-1:0] fetch_hot;
  logic [WRITE_WINDOWS-1:0] write_hot;

  assign issuing = phase == PHASE_PASS && group_pass && {1'b0, issue_group} < {1'b0, groups};
  assign token_start = issuing && issue_slot == 2'd0;
  assign memory_read = issuing && !root_pass && issue_slot <= 2'd1;
  assign hold_event = !root_pass && token[1];
  assign pair_event = root_pass ? token[6] : token[2];
  assign compute_active = root_pass ? |token[ROOT_COMPUTE +: COMPUTE] : |token[3 +: COMPUTE];
  assign compute_last = compute_active && compute_count == 2'(COMPUTE - 1);
  assign memory_write = root_pass ? (memory_destination && token[ROOT_WRITE]) : (memory_pass && token[MEMORY_WRITE]);

  // operand fetch events
  localparam int FETCH_WINDOWS = 16 / LANES;
  logic                     register_fetch;
  logic                     group_fetch;
  logic [FETCH_WINDOWS-1:0] fetch_window;
  logic                     fetch_leaf;
  logic                     fetch_chain;
  logic                     leaf_next;
  logic                     chain_next;

  assign register_fetch = phase == PHASE_PASS && register_pass && !pass_last;
  assign group_fetch = phase == PHASE_PASS && group_pass && (pair_event || (compute_active && !compute_last));
  assign fetch_window = fetch_hot[FETCH_WINDOWS-1:0];

  // fetch selects, registered a cycle ahead
  assign leaf_next = !pass_begin && !(phase == PHASE_PASS && !pass_last);
  assign chain_next = pass_begin ? (begin_length == 8'd1) : (phase == PHASE_PASS && !pass_last && count + 8'd1 == last_count);

  logic       fetch_stage;
  logic [5:2] fetch_level;
  logic [9:2] stage_next_hot;
  logic       register_next;

  always_comb begin
    for (int level = 2; level <= 9; level++) begin
      stage_next_hot[level] = pass_begin ? begin_stage == 4'(level) : stage_hot[level];
    end
    register_next = pass_begin ? (!begin_root && begin_stage < 4'd6) : register_pass;
  end

  always_ff @(posedge clk) begin
    fetch_leaf <= leaf_next;
    fetch_chain <= chain_next;
    fetch_stage <= leaf_next || chain_next || register_next;
    for (int level = 2; level <= 5; level++) begin
      if (leaf_next) begin
        fetch_level[level] <= next_stage == 4'(level);
      end else if (chain_next) begin
        fetch_level[level] <= stage_next_hot[level + 1];
      end else begin
        fetch_level[level] <= stage_next_hot[level];
      end
    end
  end

  // leaf decisions
  logic [3:0][7:0] leaf_a;
  logic [3:0][7:0] leaf_b;
  logic [3:0]      hard_left;
  logic [3:0]      hard_right;
  logic [3:0][6:0] magnitude_left;
  logic [3:0][6:0] magnitude_right;
  logic [3:0]      beta_zero;
  logic            left_parity;
  logic            left_data;
  logic            right_parity;
  logic            right_data;

  assign left_parity = node_type[0] && node_type[1];
  assign left_data = node_type[0] && !node_type[1];
  assign right_parity = node_type[2] && node_type[3];
  assign right_data = node_type[2] && !node_type[3];

  // path state update
  logic            state_update;
  logic            update_left;
  logic            update_right;
  logic            update_data;
  logic [3:0]      bit_left;
  logic [3:0]      bit_right;
  logic [3:0]      parent [4];
  logic [3:0][6:0] decide_left;
  logic [3:0][6:0] decide_right;
  logic            sort_start;
  logic [3:0][7:0] select;
  logic [7:0]      select_row [4];
  logic [3:0][15:0] survivor_metric;

  always_comb begin
    state_update = 1'b0;
    update_left = 1'b0;
    update_right = 1'b0;
    update_data = 1'b0;
    node_done = 1'b0;
    sort_start = 1'b0;
    for (int path = 0; path < 4; path++) begin
      bit_left[path] = 1'b0;
      bit_right[path] = 1'b0;
      decide_left[path] = 7'd0;
      decide_right[path] = 7'd0;
      for (int other = 0; other < 4; other++) begin
        parent[path][other] = path == other;
      end
    end

    case (phase)
      PHASE_NODE: begin
        if (left_data) begin
          sort_start = 1'b1;
        end else if (left_parity) begin
          state_update = 1'b1;
          update_left = 1'b1;
          for (int path = 0; path < 4; path++) begin
            bit_left[path] = parity[path][1];
            decide_left[path] = (parity[path][1] != hard_left[path]) ? magnitude_left[path] : 7'd0;
          end
        end else if (right_data) begin
          sort_start = 1'b1;
        end else begin
          state_update = 1'b1;
          update_left = 1'b1;
          update_right = 1'b1;
          node_done = 1'b1;
          for (int path = 0; path < 4; path++) begin
            bit_right[path] = right_parity && parity[path][2];
            decide_left[path] = hard_left[path] ? magnitude_left[path] : 7'd0;
            decide_right[path] = (bit_right[path] != hard_right[path]) ? magnitude_right[path] : 7'd0;
          end
        end
      end

      PHASE_RIGHT: begin
        if (right_data) begin
          sort_start = 1'b1;
        end else begin
          state_update = 1'b1;
          update_right = 1'b1;
          node_done = 1'b1;
          for (int path = 0; path < 4; path++) begin
            bit_right[path] = right_parity && parity[path][1];
            decide_right[path] = (bit_right[path] != hard_right[path]) ? magnitude_right[path] : 7'd0;
          end
        end
      end

      PHASE_SELECT: begin
        state_update = 1'b1;
        update_data = 1'b1;
        update_left = sort_kind != SORT_RIGHT;
        update_right = sort_kind != SORT_LEFT;
        node_done = sort_kind != SORT_LEFT;
        for (int path = 0; path < 4; path++) begin
          for (int other = 0; other < 4; other++) begin
            parent[path][other] = select_row[path][2 * other] | select_row[path][2 * other + 1];
          end
          if (sort_kind == SORT_LEFT) begin
            bit_left[path] = select_row[path][1] | select_row[path][3] | select_row[path][5] | select_row[path][7];
          end else begin
            bit_right[path] = select_row[path][1] | select_row[path][3] | select_row[path][5] | select_row[path][7];
          end
        end
      end

      default: begin
      end
    endcase
  end

  // control
  logic [7:0] next_node;

  assign last_node = node == 8'((1 << (int'(size_log) - 1)) - 1);
  assign next_node = node + 8'd1;

  always_comb begin
    next_stage = 4'd9;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (next_node[bit_index]) begin
        next_stage = 4'(bit_index + 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      token <= '0;
      channel_pending <= 1'b0;
      ch_read <= 1'b0;
      cw_done <= 1'b0;
      code_pop <= 1'b0;
      dec_valid <= 1'b0;
      penalty_valid <= 1'b0;
    end else begin
      ch_read <= issuing && root_pass;
      channel_pending <= ch_read;
      cw_done <= phase == PHASE_PASS && root_pass && g_pass && pass_last;
      code_pop <= 1'b0;
      penalty_valid <= state_update && !update_data;

      if (phase == PHASE_PASS) begin
        count <= count + 8'd1;
        token <= {token[10:1], token_start};
        if (issuing) begin
          if (issue_slot == period_last) begin
            issue_slot <= 2'd0;
            issue_group <= issue_group + 6'd1;
          end else begin
            issue_slot <= issue_slot + 2'd1;
          end
        end
        if (compute_active) begin
          if (compute_last) begin
            compute_count <= 2'd0;
          end else begin
            compute_count <= compute_count + 2'd1;
          end
        end
        if (memory_write) begin
          write_group <= write_group + 5'd1;
        end
        if (register_pass || compute_active) begin
          write_hot <= {write_hot[WRITE_WINDOWS-2:0], 1'b0};
        end
        if (leaf_next || chain_next) begin
          fetch_hot <= WINDOWS'(1);
        end else if (register_fetch || group_fetch) begin
          fetch_hot <= {fetch_hot[WINDOWS-2:0], 1'b0};
        end
      end

      case (phase)
        PHASE_IDLE: begin
          if (cw_valid && code_valid) begin
            phase <= PHASE_PASS;
            size_log <= code_log;
            payload_bits <= code_payload_bits;
            long_crc <= code_payload_bits >= 6'd20;
            half <= cw_half;
            node <= 8'd0;
            stage <= code_log;
            g_pass <= 1'b0;
            data_index <= 7'd0;
          end
        end

        PHASE_PASS: begin
          if (pass_last) begin
            if (stage == 4'd2) begin
              phase <= PHASE_NODE;
            end else begin
              stage <= stage - 4'd1;
              g_pass <= 1'b0;
            end
          end
        end

        PHASE_NODE: begin
          if (sort_start) begin
            phase <= PHASE_COMPARE;
            if (left_data) begin
              sort_kind <= SORT_LEFT;
            end else begin
              sort_kind <= SORT_COMBINED;
            end
          end else if (!node_done) begin
            phase <= PHASE_RIGHT;
          end
        end

        PHASE_RIGHT: begin
          if (sort_start) begin
            phase <= PHASE_COMPARE;
            sort_kind <= SORT_RIGHT;
          end
        end

        PHASE_COMPARE: begin
          phase <= PHASE_RANK;
        end

        PHASE_RANK: begin
          phase <= PHASE_SELECT;
        end

        PHASE_SELECT: begin
          data_index <= data_index + 7'd1;
          if (!node_done) begin
            phase <= PHASE_RIGHT;
          end
        end

        PHASE_SETTLE: begin
          phase <= PHASE_ORDER;
        end

        PHASE_ORDER: begin
          phase <= PHASE_CHOOSE;
        end

        PHASE_CHOOSE: begin
          phase <= PHASE_OFFER;
          dec_valid <= 1'b1;
        end

        PHASE_OFFER: begin
          if (dec_ready) begin
            phase <= PHASE_POP;
            dec_valid <= 1'b0;
            code_pop <= 1'b1;
          end
        end

        PHASE_POP: begin
          phase <= PHASE_IDLE;
        end

        default: begin
        end
      endcase

      if (node_done) begin
        if (last_node) begin
          phase <= PHASE_SETTLE;
        end else begin
          phase <= PHASE_PASS;
          node <= next_node;
          stage <= next_stage;
          g_pass <= 1'b1;
        end
      end

      // a new pass starts with empty counters
      if (pass_begin) begin
        count <= 8'd0;
        issue_slot <= 2'd0;
        issue_group <= 6'd0;
        token <= '0;
        compute_count <= 2'd0;
        write_group <= 5'd0;
        write_hot <= WRITE_WINDOWS'(1);
        if (!chain_next) begin
          fetch_hot <= (begin_root || begin_stage >= 4'd6) ? WINDOWS'(1) : WINDOWS'(2);
        end
      end
    end
  end

  // leaf pair types, one cycle behind the node number
  always_ff @(posedge clk) begin
    node_type <= {code_pc_mask[{node, 1'b1}], code_info_mask[{node, 1'b1}], code_pc_mask[{node, 1'b0}], code_info_mask[{node, 1'b0}]};
  end

  // channel memory
  always_ff @(posedge clk) begin
    ch_address <= {half, 7'(2 * int'(issue_group) + int'(issue_slot[0]) + (issue_slot[1] ? (1 << (int'(size_log) - 3)) : 0))};
    if (channel_pending) begin
      channel_word <= ch_data;
    end
  end

  // path memories
  logic [6:0]       memory_address;
  logic [6:0]       read_base;
  logic [6:0]       write_base;
  logic [6:0]       half_words;
  logic [63:0]      read_data [4];
  logic [63:0]      out_word [4];

  always_comb begin
    case (stage)
      4'd9: read_base = 7'd0;
      4'd8: read_base = 7'd0;
      4'd7: read_base = 7'd32;
      default: read_base = 7'd48;
    endcase
    case (stage)
      4'd9: write_base = 7'd0;
      4'd8: write_base = 7'd32;
      default: write_base = 7'd48;
    endcase
    half_words = 7'd1 << (stage - 4'd4);
    if (memory_write) begin
      memory_address = write_base + 7'(write_group);
    end else begin
      memory_address = read_base + 7'(issue_group) + (issue_slot[0] ? half_words : 7'd0);
    end
  end

  for (genvar memory = 0; memory < 4; memory++) begin : path_memory
    sram_128x64 u_memory (
      .clk        (clk),
      .enable     ((memory_read || memory_write) && active[memory]),
      .write      (memory_write),
      .address    (memory_address),
      .write_data (out_word[memory]),
      .read_data  (read_data[memory])
    );
  end

  // pair registers, one set for each path memory, set 0 also for the channel
  logic [3:0][63:0] hold_word;
  logic [63:0]      group_a [4];
  logic [63:0]      group_b [4];
  logic [95:0]      root_words;
  logic             hold_clk;
  logic             root_clk;
  logic             pair_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((phase == PHASE_PASS && hold_event) | reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      ((phase == PHASE_PASS && root_pass && |token[5:3]) | reset),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      ((phase == PHASE_PASS && pair_event) | reset),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int memory = 0; memory < 4; memory++) begin
      hold_word[memory] <= read_data[memory];
    end
  end

  // the first three channel words of a group
  always_ff @(posedge root_clk) begin
    root_words <= {channel_word, root_words[95:32]};
  end

  always_comb begin
    group_a[0] = root_pass ? root_words[63:0] : hold_word[0];
    group_b[0] = root_pass ? {channel_word, root_words[95:64]} : read_data[0];
    for (int memory = 1; memory < 4; memory++) begin
      group_a[memory] = hold_word[memory];
      group_b[memory] = read_data[memory];
    end
  end

  // lanes after the first P wait in the pair registers
  logic [LANES-1:0][7:0] later_a [4];
  logic [LANES-1:0][7:0] later_b [4];

  if (LANES < 8) begin : pair_registers
    logic [3:0][63:LANES*8] pair_a;
    logic [3:0][63:LANES*8] pair_b;

    always_ff @(posedge pair_clk) begin
      for (int memory = 0; memory < 4; memory++) begin
        pair_a[memory] <= group_a[memory][63:LANES*8];
        pair_b[memory] <= group_b[memory][63:LANES*8];
      end
    end

    always_comb begin
      for (int memory = 0; memory < 4; memory++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          later_a[memory][lane] = 8'd0;
          later_b[memory][lane] = 8'd0;
          for (int step = 1; step < COMPUTE; step++) begin
            later_a[memory][lane] = later_a[memory][lane] | ({8{compute_count == 2'(step - 1)}} & pair_a[memory][(step * LANES + lane) * 8 +: 8]);
            later_b[memory][lane] = later_b[memory][lane] | ({8{compute_count == 2'(step - 1)}} & pair_b[memory][(step * LANES + lane) * 8 +: 8]);
          end
        end
      end
    end
  end else begin : no_pair_registers
    always_comb begin
      for (int memory = 0; memory < 4; memory++) begin
        later_a[memory] = '0;
        later_b[memory] = '0;
      end
    end
  end

  // stage registers of 2 to 32 LLRs
  logic [LANES-1:0][7:0] lane_result [4];
  logic [LANES-1:0][7:0] window_a [5:2][4];
  logic [LANES-1:0][7:0] window_b [5:2][4];

  for (genvar level = 1; level <= 5; level++) begin : stage_registers
    localparam int SIZE = 1 << level;
    logic [SIZE-1:0][7:0]      llr [4];
    logic                      write_stage;

    assign write_stage = phase == PHASE_PASS && stage_hot[level + 1] && (register_pass || compute_active);

    // one gate for each window of lanes, so the registers need no hold path
    for (genvar step = 0; step < (SIZE + LANES - 1) / LANES; step++) begin : window_registers
      localparam int WIDTH = (SIZE < LANES) ? SIZE : LANES;
      logic [3:0][WIDTH-1:0][7:0] value;
      logic                       gated_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((write_stage && write_hot[step]) | reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        for (int path = 0; path < 4; path++) begin
          for (int lane = 0; lane < WIDTH; lane++) begin
            value[path][lane] <= lane_result[path][lane];
          end
        end
      end

      for (genvar path = 0; path < 4; path++) begin : path_values
        for (genvar lane = 0; lane < WIDTH; lane++) begin : lane_values
          assign llr[path][step * LANES + lane] = value[path][lane];
        end
      end
    end

    if (level == 1) begin : leaf_source
      always_comb begin
        for (int path = 0; path < 4; path++) begin
          leaf_a[path] = llr[pointer[path][1]][0];
          leaf_b[path] = llr[pointer[path][1]][1];
        end
      end
    end else begin : pass_source
      always_comb begin
        for (int memory = 0; memory < 4; memory++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            window_a[level][memory][lane] = 8'd0;
            window_b[level][memory][lane] = 8'd0;
            for (int step = 0; step < (SIZE / 2 + LANES - 1) / LANES; step++) begin
              if (step * LANES + lane < SIZE / 2) begin
                window_a[level][memory][lane] = window_a[level][memory][lane] | ({8{fetch_window[step]}} & llr[memory][step * LANES + lane]);
                window_b[level][memory][lane] = window_b[level][memory][lane] | ({8{fetch_window[step]}} & llr[memory][step * LANES + lane + SIZE / 2]);
              end
            end
          end
        end
      end
    end
  end

  // partial sums of stages 0 to 8
  logic [LANES-1:0]          beta_window [8:1][4];
  logic [LANES-1:0]          beta_first [4:1][4];
  logic                       state_clk;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_update | decode_start | reset),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  for (genvar level = 0; level <= 8; level++) begin : partial_sums
    localparam int SIZE = 1 << level;
    logic [3:0][SIZE-1:0] beta;
    logic [SIZE-1:0]      inherited [4];
    logic [SIZE-1:0]      beta_next [4];
    logic [SIZE-1:0]      left_row;
    logic [SIZE-1:0]      right_row;
    logic                 fresh;
    logic                 clear;
    logic [7:0]           leaf;

    assign leaf = 8'(int'(node) * 2 % SIZE);
    assign clear = update_left && fresh;

    // generator rows of the leaf pair, registered because a pass always
    // separates a new node number from its first decision
    always_ff @(posedge clk) begin
      fresh <= leaf == 8'd0;
      for (int column = 0; column < SIZE; column++) begin
        left_row[column] <= (leaf & 8'(column)) == 8'(column);
      end
    end

    always_comb begin
      for (int column = 0; column < SIZE; column++) begin
        right_row[column] = left_row[column - column % 2];
      end
      for (int path = 0; path < 4; path++) begin
        inherited[path] = '0;
        for (int other = 0; other < 4; other++) begin
          inherited[path] = inherited[path] | ({SIZE{parent[path][other]}} & beta[other]);
        end
      end
    end

    always_comb begin
      for (int path = 0; path < 4; path++) begin
        if (level == 0) begin
          beta_next[path] = update_left ? SIZE'(bit_left[path]) : inherited[path];
        end else begin
          beta_next[path] = (clear ? '0 : inherited[path]) ^ ({SIZE{update_left & bit_left[path]}} & left_row) ^ ({SIZE{update_right & bit_right[path]}} & right_row);
        end
      end
    end

    always_ff @(posedge state_clk) begin
      for (int path = 0; path < 4; path++) begin
        beta[path] <= beta_next[path];
      end
    end

    // the first window of a g pass is fetched in the cycle of the decision that completes it
    if (level >= 1 && level <= 4) begin : first_window
      for (genvar path = 0; path < 4; path++) begin : path_window
        for (genvar lane = 0; lane < LANES; lane++) begin : lane_bit
          if (lane < SIZE) begin : used
            assign beta_first[level][path][lane] = beta_next[path][lane];
          end else begin : unused
            assign beta_first[level][path][lane] = 1'b0;
          end
        end
      end
    end

    if (level == 0) begin : left_bit
      for (genvar path = 0; path < 4; path++) begin : path_bit
        assign beta_zero[path] = beta[path][0];
      end
    end else begin : pass_bits
      always_comb begin
        for (int path = 0; path < 4; path++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            beta_window[level][path][lane] = 1'b0;
            for (int step = 0; step < (SIZE + LANES - 1) / LANES; step++) begin
              if (step * LANES + lane < SIZE) begin
                beta_window[level][path][lane] = beta_window[level][path][lane] | (fetch_hot[step] & beta[path][step * LANES + lane]);
              end
            end
          end
        end
      end
    end
  end

  // operand sources of each memory
  logic [LANES-1:0][7:0] fetch_a [4];
  logic [LANES-1:0][7:0] fetch_b [4];
  logic [3:0]            fetch_source [4];
  logic [3:0]            leaf_source [4];
  logic                  forward_half;
  logic                  forward_whole;

  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        fetch_a[memory][lane] = 8'd0;
        fetch_b[memory][lane] = 8'd0;
        if (fetch_stage) begin
          for (int level = 2; level <= 5; level++) begin
            fetch_a[memory][lane] = fetch_a[memory][lane] | ({8{fetch_level[level]}} & window_a[level][memory][lane]);
            fetch_b[memory][lane] = fetch_b[memory][lane] | ({8{fetch_level[level]}} & window_b[level][memory][lane]);
          end
        end else if (pair_event) begin
          fetch_a[memory][lane] = group_a[memory][lane * 8 +: 8];
          fetch_b[memory][lane] = group_b[memory][lane * 8 +: 8];
        end else begin
          fetch_a[memory][lane] = later_a[memory][lane];
          fetch_b[memory][lane] = later_b[memory][lane];
        end
      end
    end
  end

  // after a decision the g pass reads through the parent's pointer
  always_comb begin
    for (int path = 0; path < 4; path++) begin
      leaf_source[path] = 4'd0;
      for (int other = 0; other < 4; other++) begin
        leaf_source[path] = leaf_source[path] | ({4{parent[path][other]}} & pointer_hot[other]);
      end
      if (fetch_leaf) begin
        fetch_source[path] = leaf_source[path];
      end else if (fetch_chain) begin
        fetch_source[path] = 4'b0001 << path;
      end else begin
        fetch_source[path] = source_hot[path];
      end
    end
  end

  // forwarding into the next pass
  assign forward_half = phase == PHASE_PASS && pass_last && stage_hot[LANE_LOG + 2];

  always_comb begin
    forward_whole = 1'b0;
    for (int level = 3; level <= LANE_LOG + 1; level++) begin
      forward_whole = forward_whole | (phase == PHASE_PASS && pass_last && stage_hot[level]);
    end
  end

  // processing elements
  for (genvar path = 0; path < 4; path++) begin : path_lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_pe
      logic [7:0] a;
      logic [7:0] b;
      logic       partial;
      logic [7:0] fetched_a;
      logic [7:0] fetched_b;
      logic [7:0] shifted_b;
      logic       fetched_partial;

      always_comb begin
        fetched_a = 8'd0;
        fetched_b = 8'd0;
        for (int memory = 0; memory < 4; memory++) begin
          fetched_a = fetched_a | ({8{fetch_source[path][memory]}} & fetch_a[memory][lane]);
          fetched_b = fetched_b | ({8{fetch_source[path][memory]}} & fetch_b[memory][lane]);
        end
        shifted_b = 8'd0;
        for (int level = 3; level <= LANE_LOG + 1; level++) begin
          if (lane + (1 << (level - 2)) < LANES) begin
            shifted_b = shifted_b | ({8{stage_hot[level]}} & lane_result[path][lane + (1 << (level - 2))]);
          end
        end
        fetched_partial = 1'b0;
        if (fetch_leaf) begin
          for (int level = 1; level <= 4; level++) begin
            fetched_partial = fetched_partial | (next_hot[level + 1] & beta_first[level][path][lane]);
          end
        end else begin
          for (int level = 1; level <= 8; level++) begin
            fetched_partial = fetched_partial | (stage_hot[level + 1] & beta_window[level][path][lane]);
          end
        end
      end

      always_ff @(posedge clk) begin
        a <= forward_whole ? lane_result[path][lane] : fetched_a;
        if (forward_half) begin
          b <= lane_result[path][lane];
        end else if (forward_whole) begin
          b <= shifted_b;
        end else begin
          b <= fetched_b;
        end
        partial <= fetched_partial;
      end

      polar_pe u_pe (
        .a          (a),
        .b          (b),
        .partial    (partial),
        .g_function (g_pass),
        .result     (lane_result[path][lane]),
        .magnitude  (),
        .negative   ()
      );
    end

    polar_pe u_leaf_left (
      .a          (leaf_a[path]),
      .b          (leaf_b[path]),
      .partial    (1'b0),
      .g_function (1'b0),
      .result     (),
      .magnitude  (magnitude_left[path]),
      .negative   (hard_left[path])
    );

    polar_pe u_leaf_right (
      .a          (leaf_a[path]),
      .b          (leaf_b[path]),
      .partial    (phase == PHASE_RIGHT && beta_zero[path]),
      .g_function (1'b1),
      .result     (),
      .magnitude  (magnitude_right[path]),
      .negative   (hard_right[path])
    );

  end

  // result words for the path memories
  for (genvar step = 0; step < COMPUTE; step++) begin : result_words
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((phase == PHASE_PASS && compute_active && memory_destination && compute_count == 2'(step)) | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [3:0][LANES-1:0][7:0] value;

    always_ff @(posedge gated_clk) begin
      for (int path = 0; path < 4; path++) begin
        value[path] <= lane_result[path];
      end
    end

    for (genvar path = 0; path < 4; path++) begin : path_values
      assign out_word[path][step * LANES * 8 +: LANES * 8] = value[path];
    end
  end

  // sorter
  always_ff @(posedge clk) begin
    if (sort_start) begin
      for (int path = 0; path < 4; path++) begin
        if (phase == PHASE_NODE && left_data) begin
          sort_extra[path] <= 8'd0;
          sort_magnitude[path] <= magnitude_left[path];
          sort_hard[path] <= hard_left[path];
        end else begin
          sort_extra[path] <= (phase == PHASE_NODE && hard_left[path]) ? {1'b0, magnitude_left[path]} : 8'd0;
          sort_magnitude[path] <= magnitude_right[path];
          sort_hard[path] <= hard_right[path];
        end
      end
    end
  end

  polar_sorter u_sorter (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .compare         (phase == PHASE_COMPARE),
    .rank_enable     (phase == PHASE_RANK),
    .active          (active),
    .metric          (metric),
    .extra           (sort_extra),
    .magnitude       (sort_magnitude),
    .hard            (sort_hard),
    .select          (select),
    .survivor_metric (survivor_metric)
  );

  for (genvar path = 0; path < 4; path++) begin : select_rows
    assign select_row[path] = select[path];
  end

  // path state
  logic [4:0]       parity_inherited [4];
  logic [4:0]       parity_left [4];
  logic [4:0]       parity_next [4];
  logic [10:0]      crc_inherited [4];
  logic [10:0]      crc_next [4];
  logic [52:0]      payload_inherited [4];
  logic [8:1][1:0]  pointer_inherited [4];

  always_comb begin
    for (int path = 0; path < 4; path++) begin
      parity_inherited[path] = '0;
      crc_inherited[path] = '0;
      payload_inherited[path] = '0;
      pointer_inherited[path] = '0;
      for (int other = 0; other < 4; other++) begin
        parity_inherited[path] = parity_inherited[path] | ({5{parent[path][other]}} & parity[other]);
        crc_inherited[path] = crc_inherited[path] | ({11{parent[path][other]}} & crc[other]);
        payload_inherited[path] = payload_inherited[path] | ({53{parent[path][other]}} & payload[other]);
        pointer_inherited[path] = pointer_inherited[path] | ({16{parent[path][other]}} & pointer[other]);
      end

      // the register turns once for every leaf, and only a data bit enters it
      parity_left[path] = parity_inherited[path];
      if (update_left) begin
        parity_left[path] = {parity_inherited[path][0], parity_inherited[path][4:1]};
        parity_left[path][0] = parity_left[path][0] ^ (left_data & bit_left[path]);
      end
      parity_next[path] = parity_left[path];
      if (update_right) begin
        parity_next[path] = {parity_left[path][0], parity_left[path][4:1]};
        parity_next[path][0] = parity_next[path][0] ^ (right_data & bit_right[path]);
      end
    end
  end

  for (genvar path = 0; path < 4; path++) begin : path_crc
    polar_crc u_crc (
      .remainder (crc_inherited[path]),
      .bit_in    (bit_left[path] | bit_right[path]),
      .long_crc  (long_crc),
      .next      (crc_next[path])
    );
  end

  always_ff @(posedge state_clk) begin
    if (decode_start) begin
      for (int path = 0; path < 4; path++) begin
        parity[path] <= 5'd0;
        crc[path] <= 11'd0;
        payload[path] <= 53'd0;
      end
    end else if (state_update) begin
      for (int path = 0; path < 4; path++) begin
        parity[path] <= parity_next[path];
        crc[path] <= update_data ? crc_next[path] : crc_inherited[path];
        payload[path] <= payload_inherited[path];
        if (update_data && data_index < 7'(payload_bits)) begin
          payload[path][data_index[5:0]] <= bit_left[path] | bit_right[path];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 4'd0;
    end else if (decode_start) begin
      active <= 4'b0001;
    end else if (phase == PHASE_SELECT) begin
      for (int path = 0; path < 4; path++) begin
        active[path] <= |select[path];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int path = 0; path < 4; path++) begin
      if (decode_start) begin
        metric[path] <= 16'd0;
      end else if (phase == PHASE_SELECT) begin
        metric[path] <= survivor_metric[path];
      end else if (penalty_valid) begin
        metric[path] <= metric[path] + 16'(penalty_left[path]) + 16'(penalty_right[path]);
      end
    end
  end

  always_ff @(posedge clk) begin
    penalty_left <= decide_left;
    penalty_right <= decide_right;
  end

  // a pass reads the memory of its source pointer, which an f pass always finds in the own path
  always_ff @(posedge clk) begin
    if (pass_begin) begin
      for (int path = 0; path < 4; path++) begin
        if (begin_root) begin
          source_hot[path] <= 4'b0001;
        end else if (phase == PHASE_PASS) begin
          source_hot[path] <= 4'b0001 << path;
        end else begin
          source_hot[path] <= leaf_source[path];
        end
      end
    end
  end

  // pointers follow the parent at a fork and the own path after a pass writes the stage
  logic [8:1][1:0] pointer_next [4];

  always_comb begin
    for (int path = 0; path < 4; path++) begin
      pointer_next[path] = pointer[path];
      if (phase == PHASE_SELECT) begin
        pointer_next[path] = pointer_inherited[path];
      end else if (phase == PHASE_PASS && count == 8'd0) begin
        pointer_next[path][stage - 4'd1] = 2'(path);
      end
    end
  end

  // the node number changes at least two cycles before the next decision, so the
  // pointer of the next g pass's stage and that stage can be registered ahead
  always_ff @(posedge clk) begin
    for (int path = 0; path < 4; path++) begin
      pointer[path] <= pointer_next[path];
      pointer_hot[path] <= 4'b0001 << pointer_next[path][next_stage[3] ? 4'd8 : next_stage];
    end
    for (int level = 2; level <= 5; level++) begin
      next_hot[level] <= next_stage == 4'(level);
    end
  end

  // verdict
  logic [3:0]  chosen;
  logic [3:0]  passed;
  logic        crc_ok;
  logic [52:0] chosen_payload;

  always_comb begin
    for (int path = 0; path < 4; path++) begin
      passed[path] = crc[path] == 11'd0;
    end
  end

  polar_verdict u_verdict (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .order   (phase == PHASE_ORDER),
    .active  (active),
    .metric  (metric),
    .passed  (passed),
    .chosen  (chosen),
    .crc_ok  (crc_ok)
  );

  always_comb begin
    chosen_payload = '0;
    for (int path = 0; path < 4; path++) begin
      chosen_payload = chosen_payload | ({53{chosen[path]}} & payload[path]);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_CHOOSE) begin
      dec_crc_ok <= crc_ok;
      dec_payload <= chosen_payload;
    end
  end

endmodule
