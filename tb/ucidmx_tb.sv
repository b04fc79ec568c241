`timescale 1ns/1ps

module ucidmx_tb;

  localparam int DESC_MAX = 4096;
  localparam int LLR_MAX = 16384;
  localparam int RPT_MAX = 256;
  localparam int BEAT_MAX = 16384;
  localparam int ALLOC_MAX = 256;

  localparam real CFG_PERIOD = 4.0;
  localparam real SCAN_PERIOD = 10.0;

  localparam logic [31:0] ID_VALUE = 32'h55434931;

  string port_labels [3] = '{"p2", "sch", "rpt"};

  // must equal the value that the top passes to polar_dec, which the bench cannot read
  localparam int PE_PER_PATH = 4;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic cfg_clk = 0;
  logic cfg_rst_n = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic in_llr_valid = 0;
  logic in_llr_ready;
  logic [127:0] in_llr_data = '0;
  logic in_llr_last = 0;

  logic in_desc_valid = 0;
  logic in_desc_ready;
  logic [63:0] in_desc_data = '0;
  logic in_desc_last = 0;

  logic p2_valid;
  logic p2_ready = 0;
  logic [127:0] p2_data;
  logic [4:0] p2_count;
  logic p2_last;
  logic [11:0] p2_tag;

  logic sch_valid;
  logic sch_ready = 0;
  logic [127:0] sch_data;
  logic [4:0] sch_count;
  logic sch_last;
  logic [11:0] sch_tag;

  logic rpt_valid;
  logic rpt_ready = 0;
  logic [52:0] rpt_payload;
  logic [5:0] rpt_length;
  logic rpt_crc_ok;
  logic [1:0] rpt_cand;
  logic [8:0] rpt_tag;

  logic ring_in_valid = 0;
  logic ring_in_ready;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 0;
  logic [47:0] ring_out_data;

  ucidmx dut (.*);

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period = 1.0;
  real cfg_offset = 0.0;

  // pseudo-random source, own state so that every run repeats from its seed
  int unsigned rng_state = 32'h1234567;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    int unsigned draw;
    draw = rnd();
    return low + int'(draw % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    int unsigned draw;
    if (percent <= 0)
      return 0;
    draw = rnd();
    return int'(draw % 100) < percent;
  endfunction

  // error reporting
  int errors = 0;
  longint cycle = 0;
  longint cfg_cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 30) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // clocks
  initial begin
    if ($value$plusargs("seed=%d", seed))
      rng_state = seed * 32'h9e3779b9 + 32'h2545f491;
    if (rng_state == 0)
      rng_state = 1;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("period_ns=%f", clk_period) || clk_period <= 0.0) begin
      $display("BENCH FAIL no usable +period_ns");
      $finish;
    end
    cfg_offset = 0.11 + 0.02 * real'(rnd() % 90);
  end

  initial begin
    #0.37;
    forever begin
      clk = 1;
      #(clk_period / 2.0);
      clk = 0;
      #(clk_period / 2.0);
    end
  end

  // the ring clock starts at a seed-dependent phase so that runs see different crossings
  initial begin
    #0.01;
    #(cfg_offset);
    forever begin
      cfg_clk = 1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 0;
      #(CFG_PERIOD / 2.0);
    end
  end

  initial begin
    #2.93;
    forever begin
      scan_clk = 1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 0;
      #(SCAN_PERIOD / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge cfg_clk)
    cfg_cycle <= cfg_cycle + 1;

  // reset models
  // a reset takes effect at the nth rising edge at which it is seen low and ends at the nth at which it is seen high,
  // three for rst_n (two synchronizer stages and the unit's tap) and two for cfg_rst_n
  localparam int CORE_RESET_EDGES = 3;
  localparam int CFG_RESET_EDGES = 2;

  logic [CORE_RESET_EDGES-1:0] core_reset_samples = '1;
  logic [CFG_RESET_EDGES-1:0] cfg_reset_samples = '1;

  always @(posedge clk)
    core_reset_samples <= {core_reset_samples[CORE_RESET_EDGES-2:0], rst_n};

  always @(posedge cfg_clk)
    cfg_reset_samples <= {cfg_reset_samples[CFG_RESET_EDGES-2:0], cfg_rst_n};

  wire core_in_reset = !core_reset_samples[CORE_RESET_EDGES-1];
  wire cfg_in_reset = !cfg_reset_samples[CFG_RESET_EDGES-1];

  // case data
  logic [67:0] desc_mem [DESC_MAX];
  logic [131:0] llr_mem [LLR_MAX];
  logic [71:0] rpt_mem [RPT_MAX];
  logic [147:0] p2_mem [BEAT_MAX];
  logic [147:0] sch_mem [BEAT_MAX];
  logic [95:0] alloc_mem [ALLOC_MAX];
  logic [31:0] counts_mem [6];

  string case_name = "";
  int desc_total;
  int llr_total;
  int rpt_total;
  int beat_total [2];
  int alloc_total;

  int desc_use;
  int llr_use;
  int rpt_use;
  int beat_use [2];
  int alloc_use;

  int alloc_last_count [ALLOC_MAX];
  int alloc_llrs [ALLOC_MAX];

  function automatic int alloc_first_beat(int a);
    return int'(alloc_mem[a][95:72]);
  endfunction

  function automatic int alloc_last_part1_beat(int a);
    return int'(alloc_mem[a][71:48]);
  endfunction

  function automatic int alloc_last_beat(int a);
    return int'(alloc_mem[a][47:24]);
  endfunction

  function automatic int alloc_code_log(int a);
    return int'(alloc_mem[a][23:20]);
  endfunction

  function automatic int alloc_payload_bits(int a);
    return int'(alloc_mem[a][19:14]);
  endfunction

  function automatic int alloc_cand(int a);
    return int'(alloc_mem[a][13:12]);
  endfunction

  function automatic bit alloc_truncated(int a);
    return alloc_mem[a][11];
  endfunction

  function automatic logic [147:0] expected_beat(int s, int i);
    return s == 0 ? p2_mem[i] : sch_mem[i];
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // the format keeps the top bits of every line zero, so an all-ones word marks a line the file did not fill
  function automatic bit check_lines(string file, int count, int capacity, int line_bits, logic [147:0] first_unused, logic [147:0] last_used);
    if (count > capacity) begin
      fail($sformatf("%s: %0d lines, the bench holds %0d", file, count, capacity));
      return 0;
    end
    if (count > 0 && last_used[line_bits - 1] !== 1'b0) begin
      fail($sformatf("%s is shorter than counts.hex says", file));
      return 0;
    end
    if (count < capacity && first_unused[line_bits - 1] !== 1'b1) begin
      fail($sformatf("%s is longer than counts.hex says", file));
      return 0;
    end
    return 1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string folder;
    string files [7];
    ok = 1;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    files = '{"counts.hex", "desc.hex", "llr.hex", "rpt.hex", "p2.hex", "sch.hex", "alloc.hex"};
    foreach (files[f])
      if (!file_exists({folder, files[f]})) begin
        fail($sformatf("case file %s%s is missing", folder, files[f]));
        ok = 0;
      end
    if (!ok)
      return;

    foreach (counts_mem[i])
      counts_mem[i] = '1;
    foreach (desc_mem[i])
      desc_mem[i] = '1;
    foreach (llr_mem[i])
      llr_mem[i] = '1;
    foreach (rpt_mem[i])
      rpt_mem[i] = '1;
    foreach (p2_mem[i])
      p2_mem[i] = '1;
    foreach (sch_mem[i])
      sch_mem[i] = '1;
    foreach (alloc_mem[i])
      alloc_mem[i] = '1;

    $readmemh({folder, "counts.hex"}, counts_mem);
    foreach (counts_mem[i])
      if (counts_mem[i] == '1) begin
        fail($sformatf("%scounts.hex has fewer than 6 lines", folder));
        ok = 0;
        return;
      end
    desc_total = int'(counts_mem[0]);
    llr_total = int'(counts_mem[1]);
    rpt_total = int'(counts_mem[2]);
    beat_total[0] = int'(counts_mem[3]);
    beat_total[1] = int'(counts_mem[4]);
    alloc_total = int'(counts_mem[5]);
    if (desc_total > DESC_MAX || llr_total > LLR_MAX || rpt_total > RPT_MAX || beat_total[0] > BEAT_MAX || beat_total[1] > BEAT_MAX || alloc_total > ALLOC_MAX) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      ok = 0;
      return;
    end

    $readmemh({folder, "desc.hex"}, desc_mem);
    $readmemh({folder, "llr.hex"}, llr_mem);
    $readmemh({folder, "rpt.hex"}, rpt_mem);
    $readmemh({folder, "p2.hex"}, p2_mem);
    $readmemh({folder, "sch.hex"}, sch_mem);
    $readmemh({folder, "alloc.hex"}, alloc_mem);

    ok &= check_lines("desc.hex", desc_total, DESC_MAX, 68, 148'(desc_mem[desc_total % DESC_MAX]), 148'(desc_mem[desc_total > 0 ? desc_total - 1 : 0]));
    ok &= check_lines("llr.hex", llr_total, LLR_MAX, 132, 148'(llr_mem[llr_total % LLR_MAX]), 148'(llr_mem[llr_total > 0 ? llr_total - 1 : 0]));
    ok &= check_lines("rpt.hex", rpt_total, RPT_MAX, 72, 148'(rpt_mem[rpt_total % RPT_MAX]), 148'(rpt_mem[rpt_total > 0 ? rpt_total - 1 : 0]));
    ok &= check_lines("p2.hex", beat_total[0], BEAT_MAX, 148, p2_mem[beat_total[0] % BEAT_MAX], p2_mem[beat_total[0] > 0 ? beat_total[0] - 1 : 0]);
    ok &= check_lines("sch.hex", beat_total[1], BEAT_MAX, 148, sch_mem[beat_total[1] % BEAT_MAX], sch_mem[beat_total[1] > 0 ? beat_total[1] - 1 : 0]);
    ok &= check_lines("alloc.hex", alloc_total, ALLOC_MAX, 96, 148'(alloc_mem[alloc_total % ALLOC_MAX]), 148'(alloc_mem[alloc_total > 0 ? alloc_total - 1 : 0]));
    if (!ok)
      return;

    // consistency of the case with the interface's formats
    if (alloc_total == 0 || desc_total != 24 * alloc_total || rpt_total != alloc_total) begin
      fail($sformatf("case %s: %0d descriptor beats, %0d reports, %0d allocations do not agree", name, desc_total, rpt_total, alloc_total));
      ok = 0;
      return;
    end
    for (int a = 0; a < alloc_total; a++) begin
      int r;
      int total;
      int beats;
      r = int'(desc_mem[24 * a][11:8]) * int'(desc_mem[24 * a][14:12]);
      total = 0;
      for (int l = 0; l < 14; l++)
        total += int'(desc_mem[24 * a + 4 + l / 4][16 * (l % 4) +: 12]) * r;
      beats = (total + 15) / 16;
      alloc_llrs[a] = total;
      alloc_last_count[a] = total % 16 == 0 ? 16 : total % 16;
      if (alloc_first_beat(a) != (a == 0 ? 0 : alloc_last_beat(a - 1) + 1) || alloc_last_beat(a) - alloc_first_beat(a) + 1 != beats) begin
        fail($sformatf("case %s allocation %0d: alloc.hex beats do not match the descriptor's %0d LLRs", name, a, total));
        ok = 0;
      end
      if (!llr_mem[alloc_last_beat(a)][128]) begin
        fail($sformatf("case %s allocation %0d: llr.hex has no last flag on beat %0d", name, a, alloc_last_beat(a)));
        ok = 0;
      end
    end
    if (alloc_last_beat(alloc_total - 1) + 1 != llr_total) begin
      fail($sformatf("case %s: llr.hex has %0d beats, alloc.hex ends at %0d", name, llr_total, alloc_last_beat(alloc_total - 1)));
      ok = 0;
    end
    for (int s = 0; s < 2; s++) begin
      int packets;
      packets = 0;
      for (int i = 0; i < beat_total[s]; i++)
        packets += int'(expected_beat(s, i)[133]);
      if (packets != alloc_total) begin
        fail($sformatf("case %s: %s.hex has %0d packets for %0d allocations", name, port_labels[s], packets, alloc_total));
        ok = 0;
      end
    end
    use_allocs(alloc_total);
    $display("case %s: %0d allocations, %0d LLR beats, %0d p2 beats, %0d sch beats", name, alloc_total, llr_total, beat_total[0], beat_total[1]);
  endtask

  // limit the loaded case to its first allocations
  function automatic void use_allocs(int count);
    if (count > alloc_total)
      count = alloc_total;
    alloc_use = count;
    desc_use = 24 * count;
    llr_use = alloc_last_beat(count - 1) + 1;
    rpt_use = count;
    for (int s = 0; s < 2; s++) begin
      int packets;
      packets = 0;
      beat_use[s] = 0;
      while (packets < count) begin
        packets += int'(expected_beat(s, beat_use[s])[133]);
        beat_use[s]++;
      end
    end
  endfunction

  // player settings
  int desc_gap_percent = 0;
  int llr_gap_percent = 0;
  int ready_low_percent [3] = '{0, 0, 0};
  bit stream_held [2] = '{0, 0};
  bit llr_wait_first_desc = 0;
  bit llr_wait_previous_report = 0;
  bit llr_overlap = 0;
  bit count_stalls = 0;
  int play_limit = 200000;

  // player state and per-allocation records
  bit player_abort = 0;
  int players_done = 0;
  bit stream_open [2] = '{0, 0};
  bit rpt_open = 0;
  int desc_beat_now = 0;
  int llr_beat_now = 0;
  int rpt_now = 0;
  int beat_now [2] = '{0, 0};

  longint desc_done_cycle [ALLOC_MAX];
  longint part1_accept_cycle [ALLOC_MAX];
  longint rpt_first_cycle [ALLOC_MAX];
  longint rpt_accept_cycle [ALLOC_MAX];
  logic [71:0] rpt_seen [ALLOC_MAX];
  longint packet_first_cycle [2][ALLOC_MAX];
  longint packet_last_cycle [2][ALLOC_MAX];
  logic [11:0] packet_tag [2][ALLOC_MAX];
  longint last_llr_accept_cycle;
  longint llrs_accepted;
  longint stall_cycles;
  longint measure_start;

  // ingress may hold an allocation's LLRs back while it prepares the descriptor
  localparam int PREPARE_CYCLES = 16;

  // CTRL.enable = 0 must hold back every new descriptor once the crossing has delivered it
  bit enable_off_enforced = 0;

  // figures over a run
  int decode_cycles_max = -1;
  int p2_latency_max = -1;
  int p2_latency_checked = 0;

  // results since the last core reset, for the counters
  int allocs_since_reset = 0;
  int crc_fails_since_reset = 0;
  int truncs_since_reset = 0;
  realtime report_times [$];

  task automatic drive_desc();
    bit hold;
    hold = 0;
    desc_beat_now = 0;
    while (desc_beat_now < desc_use && !player_abort) begin
      if (!hold) begin
        in_desc_valid = !chance(desc_gap_percent);
        {in_desc_last, in_desc_data} = desc_mem[desc_beat_now][64:0];
      end
      if (in_desc_valid && in_desc_ready) begin
        if (desc_beat_now % 24 == 0 && enable_off_enforced)
          fail("a descriptor started while CTRL.enable was 0");
        if (desc_beat_now % 24 == 23)
          desc_done_cycle[desc_beat_now / 24] = cycle;
        desc_beat_now++;
        hold = 0;
      end else begin
        hold = in_desc_valid;
      end
      @(negedge clk);
    end
    in_desc_valid = 0;
  endtask

  task automatic drive_llr();
    bit hold;
    int alloc;
    hold = 0;
    alloc = 0;
    llr_beat_now = 0;
    while (llr_beat_now < llr_use && !player_abort) begin
      if (!hold) begin
        bit allowed;
        allowed = 1;
        if (llr_wait_first_desc && alloc == 0 && !(desc_done_cycle[0] >= 0 && desc_done_cycle[0] + PREPARE_CYCLES < cycle))
          allowed = 0;
        if (llr_wait_previous_report && alloc > 0 && !(rpt_accept_cycle[alloc - 1] >= 0 && rpt_accept_cycle[alloc - 1] < cycle))
          allowed = 0;
        if (llr_overlap && alloc > 0 && !(part1_accept_cycle[alloc - 1] >= 0 && cycle >= overlap_release(alloc)))
          allowed = 0;
        in_llr_valid = allowed && !chance(llr_gap_percent);
        {in_llr_last, in_llr_data} = llr_mem[llr_beat_now][128:0];
      end
      if (in_llr_valid && !in_llr_ready && desc_done_cycle[alloc] >= 0 && cycle > desc_done_cycle[alloc] + PREPARE_CYCLES)
        stall_cycles++;
      if (in_llr_valid && measure_start < 0 && desc_done_cycle[0] >= 0 && cycle > desc_done_cycle[0] + PREPARE_CYCLES)
        measure_start = cycle;
      if (in_llr_valid && in_llr_ready) begin
        if (llr_beat_now == alloc_last_part1_beat(alloc))
          part1_accept_cycle[alloc] = cycle;
        last_llr_accept_cycle = cycle;
        if (llr_beat_now == alloc_last_beat(alloc)) begin
          if (measure_start >= 0)
            llrs_accepted += longint'(alloc_last_count[alloc]);
          alloc++;
        end else if (measure_start >= 0) begin
          llrs_accepted += 16;
        end
        llr_beat_now++;
        hold = 0;
      end else begin
        hold = in_llr_valid;
      end
      @(negedge clk);
    end
    in_llr_valid = 0;
  endtask

  task automatic check_rpt();
    rpt_now = 0;
    rpt_open = 1;
    while (rpt_now < rpt_use && !player_abort) begin
      logic [71:0] seen;
      rpt_ready = !chance(ready_low_percent[2]);
      seen = {1'b0, rpt_tag, rpt_cand, rpt_crc_ok, rpt_length, rpt_payload};
      if (rpt_valid && rpt_first_cycle[rpt_now] < 0)
        rpt_first_cycle[rpt_now] = cycle;
      if (rpt_valid && rpt_ready) begin
        if (seen !== rpt_mem[rpt_now])
          fail($sformatf("%s report %0d: got %h, expected %h", case_name, rpt_now, seen, rpt_mem[rpt_now]));
        rpt_seen[rpt_now] = seen;
        rpt_accept_cycle[rpt_now] = cycle;
        allocs_since_reset++;
        crc_fails_since_reset += int'(!rpt_crc_ok);
        truncs_since_reset += int'(rpt_tag[8]);
        report_times.push_back($realtime);
        rpt_now++;
      end
      @(negedge clk);
    end
    rpt_ready = 0;
    rpt_open = 0;
  endtask

  function automatic logic [147:0] stream_beat(int s);
    if (s == 0)
      return {2'b00, p2_tag, p2_last, p2_count, p2_data};
    return {2'b00, sch_tag, sch_last, sch_count, sch_data};
  endfunction

  function automatic bit stream_valid(int s);
    return s == 0 ? p2_valid : sch_valid;
  endfunction

  function automatic void set_stream_ready(int s, bit value);
    if (s == 0)
      p2_ready = value;
    else
      sch_ready = value;
  endfunction

  function automatic bit stream_ready(int s);
    return s == 0 ? p2_ready : sch_ready;
  endfunction

  function automatic int packet_first_beat(int s, int a);
    int packets;
    int i;
    packets = 0;
    i = 0;
    while (packets < a) begin
      packets += int'(expected_beat(s, i)[133]);
      i++;
    end
    return i;
  endfunction

  task automatic check_stream(int s);
    int packet;
    bit packet_started;
    string label;
    label = port_labels[s];
    packet = 0;
    packet_started = 0;
    beat_now[s] = 0;
    stream_open[s] = 1;
    while (beat_now[s] < beat_use[s] && !player_abort) begin
      logic [147:0] seen;
      set_stream_ready(s, !stream_held[s] && !chance(ready_low_percent[s]));
      seen = stream_beat(s);
      if (stream_valid(s) && packet_first_cycle[s][packet] < 0)
        packet_first_cycle[s][packet] = cycle;
      if (stream_valid(s) && stream_ready(s)) begin
        if (seen !== expected_beat(s, beat_now[s]))
          fail($sformatf("%s %s beat %0d (allocation %0d): got tag %h last %0d count %0d data %h, expected tag %h last %0d count %0d data %h",
                         case_name, label, beat_now[s], packet, seen[145:134], seen[133], seen[132:128], seen[127:0],
                         expected_beat(s, beat_now[s])[145:134], expected_beat(s, beat_now[s])[133],
                         expected_beat(s, beat_now[s])[132:128], expected_beat(s, beat_now[s])[127:0]));
        if (packet_started && seen[145:134] !== packet_tag[s][packet])
          fail($sformatf("%s tag changed inside the packet of allocation %0d", label, packet));
        if (!packet_started)
          packet_tag[s][packet] = seen[145:134];
        packet_started = 1;
        if (seen[133]) begin
          packet_last_cycle[s][packet] = cycle;
          packet++;
          packet_started = 0;
        end
        beat_now[s]++;
      end
      @(negedge clk);
    end
    set_stream_ready(s, 0);
    stream_open[s] = 0;
  endtask

  // documented cycles from the accepted beat that holds the last part-1 LLR to the cycle in which an idle decoder sees its codeword
  function automatic int codeword_cycles(int a);
    int handshake_to_edge;
    int ingress_to_part1;
    int part1_to_codeword;

    // the handshake is counted in the cycle before the edge that accepts the beat, while the unit documents count from edges
    handshake_to_edge = 1;

    // ingress, from the accepting edge to the p1 beat
    ingress_to_part1 = 3;

    part1_to_codeword = 31 + (1 << alloc_code_log(a)) / 4;
    return handshake_to_edge + ingress_to_part1 + part1_to_codeword;
  endfunction

  // documented decoder cycles C, from that cycle to the first cycle of dec_valid
  function automatic int decoder_cycles(int a);
    int n;
    int size;
    int data_leaves;
    int even;
    int decoder;

    // root passes, inner passes, leaf pairs, data leaves, start and verdict
    n = alloc_code_log(a);
    size = 1 << n;
    data_leaves = alloc_payload_bits(a) + (alloc_payload_bits(a) <= 19 ? 6 : 11);
    even = 0;
    for (int i = 0; i < size; i += 2)
      even += int'(desc_mem[24 * a + 8 + i / 64][i % 64]);
    decoder = 2 * (4 * (size / 16 - 1) + (n >= 7 ? 8 : 7) + 8 / PE_PER_PATH);
    for (int s = 2; s <= n - 1; s++) begin
      int pass;
      if (s >= 7)
        pass = ((1 << (s - 4)) - 1) * (PE_PER_PATH == 2 ? 4 : 3) + (PE_PER_PATH == 2 ? 7 : 5) + 1;
      else if (s == 6)
        pass = 3 * (PE_PER_PATH == 2 ? 4 : 2) + 3 + 8 / PE_PER_PATH;
      else
        pass = ((1 << (s - 1)) + PE_PER_PATH - 1) / PE_PER_PATH;
      decoder += (1 << (n - s + 1)) * pass;
    end
    return decoder + size / 2 + even + 3 * data_leaves + 4;
  endfunction

  // the report is first offered 4 cycles after the verdict, and the decoder is idle again 2 cycles after the verdict
  localparam int VERDICT_TO_REPORT = 4;
  localparam int VERDICT_TO_IDLE = 2;

  function automatic int decode_cycles_expected(int a);
    return codeword_cycles(a) + decoder_cycles(a) + VERDICT_TO_REPORT;
  endfunction

  // first cycle of rpt_valid, from the later of the codeword and the idle decoder
  function automatic longint report_expected(int a);
    longint start;
    start = part1_accept_cycle[a] + longint'(codeword_cycles(a));
    if (a > 0 && rpt_first_cycle[a - 1] - VERDICT_TO_REPORT + VERDICT_TO_IDLE > start)
      start = rpt_first_cycle[a - 1] - VERDICT_TO_REPORT + VERDICT_TO_IDLE;
    return start + longint'(decoder_cycles(a) + VERDICT_TO_REPORT);
  endfunction

  // The overlap run completes a codeword a few cycles after the decoder becomes idle, so that its copy into the
  // channel memory runs during the last passes of the previous decode, which must not read the channel memory.
  localparam int OVERLAP_MARGIN = 3;

  function automatic longint overlap_release(int a);
    longint idle;
    idle = part1_accept_cycle[a - 1] + longint'(decode_cycles_expected(a - 1) - VERDICT_TO_REPORT + VERDICT_TO_IDLE);
    return idle + OVERLAP_MARGIN - codeword_cycles(a) - (alloc_last_part1_beat(a) - alloc_first_beat(a));
  endfunction

  function automatic void prepare_player();
    for (int a = 0; a < ALLOC_MAX; a++) begin
      desc_done_cycle[a] = -1;
      part1_accept_cycle[a] = -1;
      rpt_first_cycle[a] = -1;
      rpt_accept_cycle[a] = -1;
      for (int s = 0; s < 2; s++) begin
        packet_first_cycle[s][a] = -1;
        packet_last_cycle[s][a] = -1;
      end
    end
    last_llr_accept_cycle = -1;
    llrs_accepted = 0;
    stall_cycles = 0;
    measure_start = -1;
    player_abort = 0;
    players_done = 0;
    desc_beat_now = 0;
    llr_beat_now = 0;
    rpt_now = 0;
    beat_now = '{0, 0};
  endfunction

  // the player is entered at a falling clk edge
  task automatic play_case(input bit check_decode_cycles, input bit check_p2_latency, output bit completed);
    int waited;
    prepare_player();
    completed = 0;
    waited = 0;
    fork
      begin
        drive_desc();
        players_done++;
      end
      begin
        drive_llr();
        players_done++;
      end
      begin
        check_rpt();
        players_done++;
      end
      begin
        check_stream(0);
        players_done++;
      end
      begin
        check_stream(1);
        players_done++;
      end
      begin
        while (players_done < 5 && !player_abort) begin
          @(negedge clk);
          waited++;
          if (waited > play_limit) begin
            fail($sformatf("case %s timed out after %0d cycles: descriptor beat %0d of %0d, LLR beat %0d of %0d, report %0d of %0d, p2 beat %0d of %0d, sch beat %0d of %0d",
                           case_name, waited, desc_beat_now, desc_use, llr_beat_now, llr_use, rpt_now, rpt_use, beat_now[0], beat_use[0], beat_now[1], beat_use[1]));
            player_abort = 1;
          end
        end
      end
    join
    if (player_abort)
      return;
    completed = 1;
    check_allocations(check_decode_cycles, check_p2_latency);
  endtask

  task automatic check_allocations(input bit check_decode_cycles, input bit check_p2_latency);
    for (int a = 0; a < alloc_use; a++) begin
      logic [71:0] report;
      int decode;
      report = rpt_seen[a];

      // stream tags against the report
      for (int s = 0; s < 2; s++)
        if (packet_tag[s][a] !== {report[59] ? 2'b00 : {report[70], 1'b1}, report[61:60], report[69:62]})
          fail($sformatf("%s allocation %0d: %s tag %h does not agree with report tag %h, cand %0d, crc_ok %0d",
                         case_name, a, port_labels[s], packet_tag[s][a], report[70:62], report[61:60], report[59]));
      if (report[70] && report[59])
        fail($sformatf("%s allocation %0d: truncated with crc_ok high", case_name, a));
      if (report[70] !== alloc_truncated(a) || report[61:60] !== 2'(alloc_cand(a)) || report[58:53] !== 6'(alloc_payload_bits(a)))
        fail($sformatf("%s allocation %0d: report %h does not agree with alloc.hex", case_name, a, report));

      // decode cycles
      decode = int'(rpt_first_cycle[a] - part1_accept_cycle[a]);
      if (!alloc_truncated(a) && part1_accept_cycle[a] >= 0) begin
        if (decode > decode_cycles_max)
          decode_cycles_max = decode;
        if (check_decode_cycles) begin
          int expected;
          expected = int'(report_expected(a) - part1_accept_cycle[a]);
          if (decode != expected)
            fail($sformatf("%s allocation %0d (N %0d, A %0d): %0d cycles from the last part-1 beat to rpt_valid, documented %0d",
                           case_name, a, 1 << alloc_code_log(a), alloc_payload_bits(a), decode, expected));
          else
            $display("allocation %0d: N %0d, A %0d, %0d decode cycles as documented", a, 1 << alloc_code_log(a), alloc_payload_bits(a), decode);
        end
      end

      // first part-2 beat after the verdict, where the port timing rule applies
      if (check_p2_latency && !alloc_truncated(a) && (a == 0 || packet_last_cycle[0][a - 1] < rpt_first_cycle[a])) begin
        int latency;
        latency = int'(packet_first_cycle[0][a] - rpt_first_cycle[a]);
        p2_latency_checked++;
        if (latency > p2_latency_max)
          p2_latency_max = latency;
        if (latency > 8)
          fail($sformatf("%s allocation %0d: first p2 beat %0d cycles after the verdict, more than 8", case_name, a, latency));
      end
    end
  endtask

  // protocol rules of the core ports
  int flow_while_low [3][3];
  logic [2:0] held_valid = '0;
  logic [147:0] held_beat [3];
  bit core_reset_window = 1;
  longint rpt_valid_last = -1;
  bit core_reset_seen = 0;
  bit cfg_reset_seen = 0;

  function automatic void check_packet_beat(string label, logic [147:0] beat);
    int count;
    count = int'(beat[132:128]);
    if (count > 16)
      fail($sformatf("%s count %0d above 16", label, count));
    else if (!beat[133] && count != 16)
      fail($sformatf("%s count %0d on a beat that is not last", label, count));
    else if (count < 16 && (beat[127:0] >> (8 * count)) != '0)
      fail($sformatf("%s lanes at and above count %0d are not zero", label, count));
  endfunction

  always @(negedge clk) begin
    logic [147:0] now [3];
    logic [2:0] valid_now;
    logic [2:0] ready_now;
    now[0] = stream_beat(0);
    now[1] = stream_beat(1);
    now[2] = 148'({rpt_tag, rpt_cand, rpt_crc_ok, rpt_length, rpt_payload});
    valid_now = {rpt_valid, sch_valid, p2_valid};
    ready_now = {rpt_ready, sch_ready, p2_ready};
    if (rpt_valid)
      rpt_valid_last = cycle;
    if (core_in_reset) begin
      if (in_llr_ready || in_desc_ready || p2_valid || sch_valid || rpt_valid)
        fail($sformatf("core port active in reset: in_llr_ready %0d in_desc_ready %0d p2_valid %0d sch_valid %0d rpt_valid %0d",
                       in_llr_ready, in_desc_ready, p2_valid, sch_valid, rpt_valid));
      held_valid = '0;
      core_reset_seen = 1;
    end else if (core_reset_seen) begin
      if ($isunknown({in_llr_ready, in_desc_ready, p2_valid, sch_valid, rpt_valid}))
        fail("unknown value on a core valid or ready output");
      for (int k = 0; k < 3; k++) begin
        if (held_valid[k] && !valid_now[k])
          fail($sformatf("%s valid dropped before ready", port_labels[k]));
        else if (held_valid[k] && now[k] !== held_beat[k])
          fail($sformatf("%s data changed while valid and not ready", port_labels[k]));
      end
      if (p2_valid)
        check_packet_beat("p2", now[0]);
      if (sch_valid)
        check_packet_beat("sch", now[1]);
      if (!core_reset_window) begin
        if (p2_valid && !stream_open[0])
          fail("p2 beat offered when none was expected");
        if (sch_valid && !stream_open[1])
          fail("sch beat offered when none was expected");
        if (rpt_valid && !rpt_open)
          fail("report offered when none was expected");
      end
      for (int low = 0; low < 3; low++)
        for (int k = 0; k < 3; k++)
          if (!ready_now[low] && valid_now[k] && ready_now[k])
            flow_while_low[low][k]++;
      held_valid = valid_now & ~ready_now;
      held_beat = now;
    end
  end

  // register ring
  logic ctrl_model = 1;
  logic [31:0] scratch_model = '0;
  logic [47:0] ring_received [$];
  longint ring_received_cycle [$];
  int ring_ready_low_percent = 0;
  int cfg_resets = 0;
  bit ring_held = 0;
  logic [47:0] ring_held_data;
  logic [111:0] ring_expected_burst [$];
  bit ring_start_now = 0;
  event ring_accepted;

  always @(negedge cfg_clk) begin
    ring_out_ready = !chance(ring_ready_low_percent);
    if (cfg_in_reset) begin
      if (ring_in_ready || ring_out_valid)
        fail($sformatf("ring port active in reset: ring_in_ready %0d ring_out_valid %0d", ring_in_ready, ring_out_valid));
      ring_held = 0;
      cfg_reset_seen = 1;
    end else if (cfg_reset_seen && cfg_rst_n) begin
      if ($isunknown({ring_in_ready, ring_out_valid}))
        fail("unknown value on a ring valid or ready output");
      if (ring_held && !ring_out_valid)
        fail("ring_out_valid dropped before ready");
      else if (ring_held && ring_out_data !== ring_held_data)
        fail("ring_out_data changed while valid and not ready");
      if (!ring_out_valid && !ring_in_ready)
        fail("ring_in_ready low while the output register is empty");
      if (ring_out_valid && ring_out_ready) begin
        ring_received.push_back(ring_out_data);
        ring_received_cycle.push_back(cfg_cycle);
      end
      ring_held = ring_out_valid && !ring_out_ready;
      ring_held_data = ring_out_data;
    end
  end

  function automatic logic [47:0] ring_packet(int kind, int hop, int address, logic [31:0] data);
    return {2'(kind), 6'(hop), 8'(address), data};
  endfunction

  // expected output of the node, with register values from the bench model
  function automatic logic [47:0] ring_expected(logic [47:0] packet, output logic [31:0] mask);
    logic [1:0] kind;
    logic [5:0] hop;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] value;
    {kind, hop, address, data} = packet;
    mask = '1;
    if (kind == 0 || kind == 3)
      return packet;
    if (hop != 0)
      return {kind, hop - 6'd1, address, data};
    value = '0;
    case (address)
      8'h00: value = ID_VALUE;
      8'h01: begin
        if (kind == 1)
          ctrl_model = data[0];
        value = {31'b0, ctrl_model};
      end
      8'h02: begin
        if (kind == 1)
          scratch_model = data;
        value = scratch_model;
      end
      8'h03: mask = 32'hffff_fff6;
      8'h04, 8'h05, 8'h06: mask = '0;
      default: value = '0;
    endcase
    return {2'd3, 6'd0, address, value};
  endfunction

  // one packet in, one packet out; lost is set when a ring reset swallows it
  task automatic ring_access(input logic [47:0] packet, output logic [47:0] response, output bit lost);
    int resets;
    int waited;
    logic [47:0] expected;
    logic [31:0] mask;
    lost = 0;
    response = '0;
    resets = cfg_resets;
    if (ring_received.size() != 0) begin
      fail($sformatf("ring packet %h came out unasked", ring_received[0]));
      ring_received.delete();
      ring_received_cycle.delete();
    end
    if (!ring_start_now)
      @(negedge cfg_clk);
    ring_start_now = 0;
    ring_in_valid = 1;
    ring_in_data = packet;
    waited = 0;
    while (!(ring_in_ready && !cfg_in_reset && cfg_rst_n) && resets == cfg_resets) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("ring packet %h not accepted", packet));
        break;
      end
    end
    if (resets != cfg_resets || waited > 200) begin
      ring_in_valid = 0;
      lost = 1;
      return;
    end
    expected = ring_expected(packet, mask);
    ->ring_accepted;
    @(negedge cfg_clk);
    ring_in_valid = 0;
    waited = 0;
    while (ring_received.size() == 0 && resets == cfg_resets) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("no ring packet out for %h", packet));
        break;
      end
    end
    if (ring_received.size() == 0) begin
      lost = 1;
      return;
    end
    response = ring_received.pop_front();
    void'(ring_received_cycle.pop_front());
    if (resets != cfg_resets) begin
      lost = 1;
      return;
    end
    if (response[47:32] !== expected[47:32] || (response[31:0] & mask) !== (expected[31:0] & mask))
      fail($sformatf("ring packet %h gave %h, expected %h (mask %h)", packet, response, expected, mask));
  endtask

  task automatic ring_read(input int address, output logic [31:0] value);
    logic [47:0] response;
    bit lost;
    ring_access(ring_packet(2, 0, address, '0), response, lost);
    if (lost)
      fail($sformatf("read of register %0h lost", address));
    value = response[31:0];
  endtask

  task automatic ring_write(input int address, input logic [31:0] data);
    logic [47:0] response;
    bit lost;
    ring_access(ring_packet(1, 0, address, data), response, lost);
    if (lost)
      fail($sformatf("write of register %0h lost", address));
  endtask

  task automatic check_status(input bit expect_idle);
    logic [31:0] value;
    ring_read(3, value);
    if (value[3] !== ctrl_model)
      fail($sformatf("STATUS.core_enable %0d, CTRL.enable %0d", value[3], ctrl_model));
    if (value[2:1] !== 2'b00)
      fail($sformatf("STATUS error bits set: %h", value));
    if (expect_idle && !value[0])
      fail("STATUS.idle low with the core empty");
  endtask

  // the samples are at most 40 clk plus 8 cfg_clk cycles old; one cfg_clk cycle more covers the read's own crossing
  function automatic realtime sample_age();
    return 40.0 * clk_period + 9.0 * CFG_PERIOD;
  endfunction

  task automatic wait_sample();
    #(sample_age() + CFG_PERIOD);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    ring_read(4, value);
    if (value != allocs_since_reset)
      fail($sformatf("ALLOCS %0d, expected %0d", value, allocs_since_reset));
    ring_read(5, value);
    if (value != crc_fails_since_reset)
      fail($sformatf("CRC_FAILS %0d, expected %0d", value, crc_fails_since_reset));
    ring_read(6, value);
    if (value != truncs_since_reset)
      fail($sformatf("TRUNCS %0d, expected %0d", value, truncs_since_reset));
    $display("counters: ALLOCS %0d, CRC_FAILS %0d, TRUNCS %0d", allocs_since_reset, crc_fails_since_reset, truncs_since_reset);
  endtask

  // ALLOCS read during traffic lies between the reports sent one sample age ago and those sent by now
  task automatic check_allocs_bounds();
    logic [31:0] value;
    realtime asked;
    int low;
    int high;
    asked = $realtime;
    ring_read(4, value);
    low = 0;
    foreach (report_times[i])
      if (report_times[i] < asked - sample_age())
        low++;
    high = report_times.size() + int'(rpt_valid);
    if (value < low || value > high)
      fail($sformatf("ALLOCS %0d during traffic, expected %0d to %0d", value, low, high));
  endtask

  // resets
  task automatic assert_core_reset();
    realtime offset;
    @(posedge clk);
    offset = clk_period * (0.15 + 0.7 * real'(rnd() % 100) / 100.0);
    #(offset);
    rst_n = 0;
    core_reset_window = 1;
  endtask

  task automatic release_core_reset(int cycles);
    repeat (cycles)
      @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1;
  endtask

  task automatic assert_cfg_reset();
    realtime offset;
    @(posedge cfg_clk);
    offset = CFG_PERIOD * (0.1 + 0.8 * real'(rnd() % 100) / 100.0);
    #(offset);
    cfg_rst_n = 0;
    cfg_resets++;
  endtask

  task automatic release_cfg_reset(int cycles);
    repeat (cycles)
      @(posedge cfg_clk);
    #(CFG_PERIOD * 0.4);
    cfg_rst_n = 1;
    ctrl_model = 1;
    scratch_model = '0;
  endtask

  // inputs after a player stops: junk offered on the core inputs so that a ready during reset would be caught
  task automatic offer_junk();
    in_desc_valid = 1;
    in_desc_data = {rnd(), rnd()};
    in_desc_last = 0;
    in_llr_valid = 1;
    in_llr_data = {rnd(), rnd(), rnd(), rnd()};
    in_llr_last = 0;
    p2_ready = 1;
    sch_ready = 1;
    rpt_ready = 1;
  endtask

  task automatic clear_results_for_reset();
    allocs_since_reset = 0;
    crc_fails_since_reset = 0;
    truncs_since_reset = 0;
    report_times.delete();
  endtask

  // wait for the first falling edge after the synchronized core reset ends
  task automatic wait_core_reset_end();
    @(negedge clk);
    while (core_in_reset || !rst_n)
      @(negedge clk);
  endtask

  task automatic start_up();
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (10)
      @(posedge cfg_clk);
    #0.3;
    rst_n = 1;
    cfg_rst_n = 1;
    wait_core_reset_end();
    while (cfg_in_reset)
      @(negedge clk);
    core_reset_window = 0;
  endtask

  // runs
  task automatic run_case(input string name, input int allocs, input bit check_decode_cycles, input bit check_p2_latency, output bit completed);
    bit ok;
    load_case(name, ok);
    completed = 0;
    if (!ok)
      return;
    if (allocs > 0)
      use_allocs(allocs);
    play_limit = 8000 + 8 * llr_use + 2500 * alloc_use;
    @(negedge clk);
    play_case(check_decode_cycles, check_p2_latency, completed);
  endtask

  task automatic test_workload();
    bit completed;
    llr_wait_first_desc = 1;
    run_case("workload", 0, 0, 1, completed);
    if (!completed)
      return;
    $display("LLR beats stalled while their descriptor was in: %0d cycles", stall_cycles);
    $display("FIGURE ingress_llrs_per_cycle %0.4f", real'(llrs_accepted) / real'(last_llr_accept_cycle - measure_start + 1));
    $display("FIGURE decode_cycles_max %0d", decode_cycles_max);
    $display("FIGURE p2_latency_max %0d", p2_latency_max);
    if (p2_latency_checked == 0)
      fail("no allocation of the workload met the conditions of the p2 latency rule");
  endtask

  task automatic test_sizes();
    bit completed;
    longint idle;
    longint ready;
    llr_wait_first_desc = 1;
    llr_wait_previous_report = 1;
    run_case("sizes", 0, 1, 1, completed);
    $display("FIGURE decode_cycles_max %0d", decode_cycles_max);
    if (!completed)
      return;

    // the second codeword of the overlap case is copied while the first is decoded
    llr_wait_previous_report = 0;
    llr_overlap = 1;
    run_case("overlap", 0, 1, 1, completed);
    llr_overlap = 0;
    if (!completed)
      return;
    idle = rpt_first_cycle[0] - VERDICT_TO_REPORT + VERDICT_TO_IDLE;
    ready = part1_accept_cycle[1] + longint'(codeword_cycles(1));
    $display("overlap: codeword complete %0d cycles after the decoder became idle", ready - idle);
    if (ready < idle || ready > idle + 2 * OVERLAP_MARGIN)
      fail($sformatf("overlap: codeword complete %0d cycles after the decoder became idle, so its copy did not end the previous decode", ready - idle));
  endtask

  task automatic test_ulsch_lead();
    bit completed;
    run_case("ulsch_lead", 0, 0, 1, completed);
    $display("FIGURE p2_latency_max %0d", p2_latency_max);
    if (completed && p2_latency_checked == 0)
      fail("no allocation of ulsch_lead met the conditions of the p2 latency rule");
    if (completed)
      test_stream_rate();
  endtask

  // Stream rate (Back end, section Compactor): when every stored LLR of an allocation leaves on one stream, every half
  // word holds 16 selected lanes, and the compactor sends one beat a cycle while the stream's ready is high. The rule is
  // checked where no other reader can take a slot-buffer bank or a map port from that compactor: on the last allocation
  // of a play, with every LLR of the play accepted before the packet's first beat, the stream's ready always high, and for
  // sch_ the allocation's part-2 packet ended before the first sch_ beat (part-2 reads win over UL-SCH reads).
  // Returns a bit for each stream whose packet met these conditions.
  function automatic bit [1:0] check_stream_rate(int a);
    bit [1:0] checked;
    checked = '0;
    for (int s = 0; s < 2; s++) begin
      int beats;
      logic [147:0] other;
      longint span;
      beats = packet_first_beat(s, a + 1) - packet_first_beat(s, a);
      other = expected_beat(1 - s, packet_first_beat(1 - s, a));
      if (!other[133] || other[132:128] != 0 || beats < 4)
        continue;
      if (a != alloc_use - 1 || ready_low_percent[s] != 0 || stream_held[s] || packet_first_cycle[s][a] < 0
          || last_llr_accept_cycle >= packet_first_cycle[s][a])
        continue;
      if (s == 1 && packet_last_cycle[0][a] >= packet_first_cycle[1][a])
        continue;
      checked[s] = 1;
      span = packet_last_cycle[s][a] - packet_first_cycle[s][a] + 1;
      $display("%s allocation %0d: %0d %s beats in %0d cycles, every stored LLR on that stream", case_name, a, beats,
               port_labels[s], span);
      if (span != beats)
        fail($sformatf("%s allocation %0d: %0d %s beats took %0d cycles with ready high, one a cycle expected when every stored LLR is on that stream",
                       case_name, a, beats, port_labels[s], span));
    end
    return checked;
  endfunction

  // stream_rate allocation 0 sends every stored LLR on sch_, allocation 1 every one on p2_; each is played as the last
  task automatic test_stream_rate();
    bit completed;
    bit [1:0] checked;
    ready_low_percent = '{0, 0, 0};
    run_case("stream_rate", 1, 0, 1, completed);
    if (!completed)
      return;
    checked = check_stream_rate(0);
    run_case("stream_rate", 2, 0, 1, completed);
    if (!completed)
      return;
    checked |= check_stream_rate(1);
    if (checked != 2'b11)
      fail($sformatf("stream_rate: the rate rule applied to the p2 stream %0d times and to the sch stream %0d times, once each expected",
                     checked[0], checked[1]));
  endtask

  task automatic test_short();
    bit completed;
    run_case("short", 0, 0, 1, completed);
    if (!completed)
      return;
    $display("FIGURE short_stall_cycles %0d", stall_cycles);
    if (stall_cycles != 0)
      fail($sformatf("in_llr_ready low for %0d cycles of back-to-back short allocations", stall_cycles));
  endtask

  // one ready at a time is random, and the other two interfaces must transfer while it is low
  task automatic test_backpressure();
    for (int k = 0; k < 3; k++) begin
      bit completed;
      ready_low_percent = '{0, 0, 0};
      ready_low_percent[k] = 50 + 10 * k;
      for (int low = 0; low < 3; low++)
        for (int j = 0; j < 3; j++)
          flow_while_low[low][j] = 0;
      run_case("sizes", 0, 0, 0, completed);
      if (!completed)
        return;
      $display("random %s_ready: %0d %s and %0d %s transfers in cycles with it low", port_labels[k],
               flow_while_low[k][(k + 1) % 3], port_labels[(k + 1) % 3], flow_while_low[k][(k + 2) % 3], port_labels[(k + 2) % 3]);
      if (flow_while_low[k][(k + 1) % 3] == 0 || flow_while_low[k][(k + 2) % 3] == 0)
        fail($sformatf("an interface stood still while %s_ready was low", port_labels[k]));
    end
  endtask

  task automatic test_crc_fail();
    bit completed;
    int failed;
    int empty;
    run_case("crc_fail", 0, 0, 1, completed);
    if (!completed)
      return;
    failed = 0;
    empty = 0;
    for (int a = 0; a < alloc_use; a++) begin
      logic [71:0] report;
      report = rpt_seen[a];
      if (!report[59]) begin
        failed++;
        if (packet_tag[0][a][10] !== 1'b1 || packet_tag[0][a][11] !== report[70] || report[61:60] !== desc_mem[24 * a][51:50])
          fail($sformatf("allocation %0d failed its CRC but tag %h, fallback %0d", a, packet_tag[0][a], desc_mem[24 * a][51:50]));
      end
    end
    for (int i = 0; i < beat_use[0]; i++)
      if (p2_mem[i][132:128] == 0)
        empty++;
    $display("crc_fail: %0d reports with crc_ok low, %0d empty part-2 packets", failed, empty);
    if (failed == 0 || empty == 0)
      fail("the crc_fail case has no CRC failure or no empty part-2 packet to check");
  endtask

  // Allocation 1 has an empty part-2 packet and allocation 2 is longer than the slot buffer, with its part 2 in its
  // first words. The empty packet is left waiting at p2_ while ingress runs on with sch_ready high, and the words of
  // allocation 2's part 2 must stay in the buffer, so ingress has to stall before that allocation's last beat.
  localparam int SLOT_BUFFER_LLRS = 32768;
  localparam int RELEASE_EMPTY = 1;
  localparam int RELEASE_LONG = 2;
  localparam int RELEASE_STALL_CYCLES = 100;

  // margin for beats that ingress has accepted and not yet written to the slot buffer
  localparam int INGRESS_HELD_LLRS = 1024;

  task automatic test_release();
    bit ok;
    bit completed;
    int empty_beat;
    int long_sch_beat;
    int long_stored;
    load_case("release", ok);
    if (!ok)
      return;
    empty_beat = packet_first_beat(0, RELEASE_EMPTY);
    long_sch_beat = packet_first_beat(1, RELEASE_LONG);
    long_stored = alloc_llrs[RELEASE_LONG] - int'(desc_mem[24 * RELEASE_LONG][49:36]);
    if (alloc_use <= RELEASE_LONG || !p2_mem[empty_beat][133] || p2_mem[empty_beat][132:128] != 0
        || long_stored <= SLOT_BUFFER_LLRS + INGRESS_HELD_LLRS) begin
      fail("the release case needs an empty part-2 packet followed by an allocation longer than the slot buffer");
      return;
    end
    play_limit = 8000 + 8 * llr_use + 2500 * alloc_use;
    stream_held[0] = 1;
    @(negedge clk);
    fork
      play_case(0, 0, completed);
      begin
        int stalled;
        int waited;
        int accepted;

        // the part-2 packet before the empty one is sent once the UL-SCH packet of the long allocation has begun
        wait (beat_now[1] > long_sch_beat || players_done >= 5 || player_abort);
        if (packet_last_cycle[1][RELEASE_EMPTY] < 0 || beat_now[0] != 0)
          fail("release: the UL-SCH packet of the empty allocation did not pass the held part-2 packet");
        stream_held[0] = 0;
        wait (beat_now[0] >= empty_beat || players_done >= 5 || player_abort);
        stream_held[0] = 1;

        // p2_ready low until ingress stalls or has taken the whole long allocation
        stalled = 0;
        waited = 0;
        while (stalled < RELEASE_STALL_CYCLES && llr_beat_now <= alloc_last_beat(RELEASE_LONG) && waited < 4 * llr_use
               && players_done < 5 && !player_abort) begin
          @(negedge clk);
          waited++;
          stalled = (in_llr_valid && !in_llr_ready) ? stalled + 1 : 0;
        end
        accepted = 16 * (llr_beat_now - alloc_first_beat(RELEASE_LONG)) - int'(desc_mem[24 * RELEASE_LONG][49:36]);
        if (accepted > long_stored)
          accepted = long_stored;
        $display("release: p2_ready low for %0d cycles, %0d of %0d stored LLRs of allocation %0d accepted", waited, accepted,
                 long_stored, RELEASE_LONG);
        if (!(p2_valid && p2_last && p2_count == 0))
          fail("release: the empty part-2 packet was not waiting at p2_ while p2_ready was low");
        if (llr_beat_now > alloc_last_beat(RELEASE_LONG))
          fail($sformatf("release: ingress took all %0d stored LLRs of allocation %0d while its part-2 packet waited, more than the slot buffer holds",
                         long_stored, RELEASE_LONG));
        else if (stalled < RELEASE_STALL_CYCLES)
          fail("release: ingress neither stalled nor finished while p2_ready was low");
        stream_held[0] = 0;
      end
    join
    stream_held[0] = 0;
    if (errors != 0)
      return;

    // the sign-off allows twelve runs, so these three cases follow in this run
    test_release_long();
    if (errors != 0)
      return;
    test_release_truncate();
    if (errors != 0)
      return;
    test_release_empty();
  endtask

  // Allocation 0 is longer than the slot buffer and ends two words past a multiple of 4, so allocation 1 starts
  // 3 words after its last word. With sch_ready high in 30% of cycles the buffer is full when allocation 0 ends,
  // and allocation 1 then starts more than 1,024 words after the oldest word still needed. Once allocation 0 is in,
  // sch_ready is high in 5% of cycles for a while, so that the release stays at each word long enough for
  // allocation 1's part-2 words to be found there.
  localparam int SCH_READY_LOW_PERCENT = 70;
  localparam int SCH_SLOW_LOW_PERCENT = 95;
  localparam int SCH_SLOW_CYCLES = 400;

  task automatic test_release_long();
    bit ok;
    bit completed;
    int stored;
    int words;
    load_case("release_long", ok);
    if (!ok)
      return;
    stored = alloc_llrs[0] - int'(desc_mem[0][49:36]);
    words = (stored + 31) / 32;
    if (alloc_use < 2 || stored <= SLOT_BUFFER_LLRS || words % 4 != 2) begin
      fail("the release_long case needs an allocation longer than the slot buffer that ends two words past a multiple of 4, and one after it");
      return;
    end
    $display("release_long: allocation 0 stores %0d LLRs in %0d words", stored, words);
    ready_low_percent = '{0, SCH_READY_LOW_PERCENT, 0};
    play_limit = 8000 + 8 * llr_use + 2500 * alloc_use;
    @(negedge clk);
    fork
      play_case(0, 0, completed);
      begin
        wait (llr_beat_now >= alloc_first_beat(1) || players_done >= 5 || player_abort);
        ready_low_percent[1] = SCH_SLOW_LOW_PERCENT;
        repeat (SCH_SLOW_CYCLES)
          @(negedge clk);
        ready_low_percent[1] = SCH_READY_LOW_PERCENT;
      end
    join
    ready_low_percent = '{0, 0, 0};
    if (!completed)
      return;
    $display("release_long: in_llr_ready low for %0d cycles of offered beats", stall_cycles);
    if (stall_cycles == 0)
      fail("release_long: ingress never waited, so the slot buffer did not fill");
  endtask

  // The allocation's part 1 and part 2 lie in its last symbol, behind more UL-SCH LLRs than the slot buffer holds, so
  // part 1 is truncated and the fallback candidate's first part-2 word lies more than 1,024 words after its first word.
  task automatic test_release_truncate();
    bit ok;
    bit completed;
    int ulsch_ahead;
    int first_uci;
    load_case("release_truncate", ok);
    if (!ok)
      return;

    // UL-SCH LLRs ahead of the first symbol that can carry part 2
    ulsch_ahead = 0;
    first_uci = -1;
    for (int l = 0; l < 14 && first_uci < 0; l++) begin
      if (desc_mem[4 + l / 4][16 * (l % 4) + 12])
        first_uci = l;
      else
        ulsch_ahead += int'(desc_mem[4 + l / 4][16 * (l % 4) +: 12]) * int'(desc_mem[0][11:8]) * int'(desc_mem[0][14:12]);
    end
    if (!alloc_truncated(0) || ulsch_ahead < SLOT_BUFFER_LLRS + 32) begin
      fail("the release_truncate case needs a truncated allocation whose part 2 starts more than 1,024 words after its first word");
      return;
    end
    $display("release_truncate: %0d UL-SCH LLRs ahead of the part-2 symbols", ulsch_ahead);
    play_limit = 8000 + 8 * llr_use + 2500 * alloc_use;
    @(negedge clk);
    play_case(0, 0, completed);
  endtask

  // Every resource element of allocation 1 is part 1, so it stores no LLR, and allocation 0's stored words do not end
  // on a multiple of 4. Allocation 1's first word then lies up to 3 words past the next word to be written, and the UL-SCH
  // compactor can take its job before that word is ever written. Its report must still be followed by two empty packets.
  localparam int RELEASE_NO_STORE = 1;

  task automatic test_release_empty();
    bit ok;
    bit completed;
    int stored [2];
    int words;
    bit shaped;
    load_case("release_empty", ok);
    if (!ok)
      return;

    shaped = alloc_use >= 2;
    for (int a = 0; a < 2 && shaped; a++)
      stored[a] = alloc_llrs[a] - int'(desc_mem[24 * a][49:36]);
    words = shaped ? (stored[0] + 31) / 32 : 0;
    for (int s = 0; s < 2 && shaped; s++) begin
      int beat;
      beat = packet_first_beat(s, RELEASE_NO_STORE);
      shaped &= expected_beat(s, beat)[133] && expected_beat(s, beat)[132:128] == 0;
    end
    if (!shaped || words % 4 == 0 || stored[RELEASE_NO_STORE] != 0) begin
      fail("the release_empty case needs an allocation whose stored words do not end on a multiple of 4, then one that stores no LLR and has two empty packets");
      return;
    end
    $display("release_empty: allocation 0 stores %0d LLRs, word count %0d, and allocation 1 stores none", stored[0], words);
    play_limit = 8000 + 8 * llr_use + 2500 * alloc_use;
    @(negedge clk);
    play_case(0, 0, completed);
    if (!completed)
      return;

    // the streams matched p2.hex and sch.hex, so these are the empty packets
    for (int s = 0; s < 2; s++)
      if (rpt_accept_cycle[RELEASE_NO_STORE] < 0 || packet_last_cycle[s][RELEASE_NO_STORE] < 0)
        fail($sformatf("release_empty: allocation %0d has no report or no %s packet", RELEASE_NO_STORE, port_labels[s]));
    $display("release_empty: allocation %0d report at cycle %0d, empty p2 packet at %0d, empty sch packet at %0d", RELEASE_NO_STORE,
             rpt_accept_cycle[RELEASE_NO_STORE], packet_last_cycle[0][RELEASE_NO_STORE], packet_last_cycle[1][RELEASE_NO_STORE]);
  endtask

  task automatic test_full_truncate();
    bit completed;
    int truncated;
    run_case("full", 0, 0, 1, completed);
    if (!completed)
      return;
    wait_sample();
    check_status(1);
    run_case("truncate", 0, 0, 1, completed);
    if (!completed)
      return;
    truncated = 0;
    for (int a = 0; a < alloc_use; a++)
      truncated += int'(alloc_truncated(a));
    if (truncated == 0)
      fail("the truncate case truncates nothing");
    wait_sample();
    check_counters();
  endtask

  // rst_n alone at several points of traffic, each followed by a fresh case
  task automatic test_reset_core();
    string points [5] = '{"mid part-1 accumulation", "during decoding", "during output", "mid descriptor", "random"};
    bit ok;
    bit completed;
    for (int point = 0; point < 5; point++) begin
      int target;
      int decode_point;
      longint decode_start;
      int hold_cycles;
      longint reset_start;
      longint released;
      longint first_desc_ready;
      logic [31:0] value;

      load_case("short", ok);
      if (!ok)
        return;
      if (decoder_cycles(0) < CORE_RESET_EDGES + 2) begin
        fail("the first allocation of the short case decodes too fast for a reset during decoding");
        return;
      end
      ready_low_percent = point == 2 ? '{60, 60, 0} : '{0, 0, 0};
      play_limit = 8000 + 8 * llr_use + 2500 * alloc_use;
      target = 0;

      // the target is kept CORE_RESET_EDGES beats before the end of the part 1, because that many more beats
      // can be accepted before the reset takes effect
      if (point == 0) begin
        target = -1;
        for (int a = 0; a < alloc_use && target < 0; a++) begin
          int middle;
          middle = (alloc_first_beat(a) + alloc_last_part1_beat(a) + 1) / 2;
          if (middle > alloc_last_part1_beat(a) + 1 - CORE_RESET_EDGES)
            middle = alloc_last_part1_beat(a) + 1 - CORE_RESET_EDGES;
          if (middle > alloc_first_beat(a))
            target = middle;
        end
        if (target < 0) begin
          fail($sformatf("the short case has no part 1 of more than %0d beats, so no reset in mid accumulation", CORE_RESET_EDGES));
          return;
        end
      end
      @(negedge clk);
      prepare_player();
      fork
        play_case(0, 0, completed);
        begin
          case (point)
            0: wait (llr_beat_now >= target || players_done >= 5);
            1: begin
              wait (part1_accept_cycle[0] >= 0 || players_done >= 5);
              decode_start = part1_accept_cycle[0] + longint'(codeword_cycles(0));
              decode_point = rnd_range(0, decoder_cycles(0) - CORE_RESET_EDGES - 2);
              $display("decoder busy from cycle %0d for %0d cycles, reset at its cycle %0d", decode_start, decoder_cycles(0), decode_point);
              while (cycle < decode_start + longint'(decode_point) && players_done < 5)
                @(negedge clk);
              if (rpt_first_cycle[0] >= 0)
                fail("the decoder answered before the reset point in the decode");
            end
            2: wait (beat_now[0] + beat_now[1] >= 3 || players_done >= 5);
            3: wait (desc_beat_now >= (desc_use > 30 ? 30 : desc_use - 1) || players_done >= 5);
            default: repeat (rnd_range(20, 1500))
              @(negedge clk);
          endcase
          if (players_done >= 5)
            fail($sformatf("the short case ended before the reset point %s", points[point]));
          $display("core reset %s at cycle %0d, LLR beat %0d", points[point], cycle, llr_beat_now);
          hold_cycles = rnd_range(8, 14);
          assert_core_reset();
          player_abort = 1;
        end
      join
      offer_junk();
      reset_start = cycle;
      clear_results_for_reset();

      // the ring runs on during the core reset, which is held until the ring accesses are done
      ring_write(2, rnd());
      ring_read(2, value);
      if (value !== scratch_model)
        fail("SCRATCH read back wrong during the core reset");
      if (!core_in_reset)
        fail("the ring accesses did not fall inside the core reset");
      if (point == 1 && rpt_valid_last >= decode_start)
        fail("the decoder answered before the core reset took effect");
      release_core_reset(hold_cycles);

      // an access in the first cycle after the reset ends
      wait_core_reset_end();
      core_reset_window = 0;
      released = cycle;
      ready_low_percent = '{0, 0, 0};
      use_allocs(point == 4 ? alloc_total : 2);
      first_desc_ready = -1;
      fork
        play_case(0, 0, completed);
        begin
          while (first_desc_ready < 0 && !player_abort) begin
            if (in_desc_ready)
              first_desc_ready = cycle;
            @(negedge clk);
          end
        end
      join
      if (!completed)
        return;
      if (first_desc_ready - released > longint'(12 + int'($ceil(6.0 * CFG_PERIOD / clk_period))))
        fail($sformatf("in_desc_ready rose %0d cycles after the core reset ended", first_desc_ready - released));
      $display("in_desc_ready %0d cycles after the core reset ended, fresh case passed", first_desc_ready - released);
    end
    wait_sample();
    check_counters();
  endtask

  // cfg_rst_n alone while the core carries traffic
  task automatic test_reset_cfg();
    bit ok;
    bit completed;
    load_case("short", ok);
    if (!ok)
      return;
    play_limit = 12000 + 8 * llr_use + 2500 * alloc_use;
    @(negedge clk);
    fork
      play_case(0, 1, completed);
      begin
        logic [31:0] value;
        logic [47:0] response;
        bit lost;
        for (int round = 0; round < 3; round++) begin
          repeat (rnd_range(10, 60))
            @(posedge cfg_clk);
          ring_write(2, rnd() | 1);

          // the second round stops the core first, so the reset must start it again
          if (round == 1)
            ring_write(1, 0);
          assert_cfg_reset();
          ring_ready_low_percent = 50;
          release_cfg_reset(rnd_range(8, 12));
          @(negedge cfg_clk);
          while (cfg_in_reset || !cfg_rst_n)
            @(negedge cfg_clk);
          ring_ready_low_percent = 0;

          // an access in the first cycle after the reset ends
          ring_start_now = 1;
          ring_access(ring_packet(2, 0, 2, '0), response, lost);
          if (lost || response[31:0] !== 32'h0)
            fail($sformatf("SCRATCH after the ring reset: %h", response));
          ring_read(1, value);
          ring_read(0, value);
          $display("ring reset %0d done at cycle %0d", round, cycle);
        end
      end
    join
  endtask

  // both resets at their minimum length, from random start states and across a CTRL crossing
  task automatic pulse_resets(int kind);
    fork
      if (kind != 1) begin
        assert_core_reset();
        release_core_reset(8);
      end
      if (kind != 0) begin
        assert_cfg_reset();
        release_cfg_reset(8);
      end
    join
  endtask

  bit ring_activity_stop = 0;

  task automatic ring_activity();
    while (!ring_activity_stop) begin
      logic [47:0] response;
      bit lost;
      int choice;
      choice = rnd_range(0, 3);
      case (choice)
        0: ring_access(ring_packet(1, 0, 2, rnd()), response, lost);
        1: ring_access(ring_packet(2, 0, rnd_range(0, 7), '0), response, lost);
        2: ring_access(ring_packet(rnd_range(1, 2), rnd_range(1, 63), rnd_range(0, 255), rnd()), response, lost);
        default: ring_access(ring_packet(rnd_range(0, 1) * 3, rnd_range(0, 63), rnd_range(0, 255), rnd()), response, lost);
      endcase
      repeat (rnd_range(0, 5))
        @(negedge cfg_clk);
    end
  endtask

  task automatic fresh_short_case(input string label, input int allocs);
    bit ok;
    bit completed;
    load_case("short", ok);
    if (!ok)
      return;
    use_allocs(allocs);
    ready_low_percent = '{0, 0, 0};
    play_limit = 8000 + 8 * llr_use + 2500 * alloc_use;
    @(negedge clk);
    play_case(0, 0, completed);
    if (completed)
      return;
    fail($sformatf("short case after %s did not complete", label));

    // long resets of both domains, so that the next round starts from a clean block
    offer_junk();
    core_reset_window = 1;
    fork
      begin
        assert_core_reset();
        release_core_reset(64);
        wait_core_reset_end();
        in_desc_valid = 0;
        in_llr_valid = 0;
      end
      begin
        assert_cfg_reset();
        release_cfg_reset(64);
      end
    join
    settle_after_resets(2);
    clear_results_for_reset();
  endtask

  // junk only while the core reset is in effect, because the core may accept beats as soon as its reset ends
  task automatic settle_after_resets(int kind);
    if (kind != 1) begin
      if (core_in_reset || !rst_n)
        offer_junk();
      clear_results_for_reset();
    end
    wait_core_reset_end();
    in_desc_valid = 0;
    in_llr_valid = 0;
    while (cfg_in_reset || !cfg_rst_n)
      @(negedge clk);
    core_reset_window = 0;
    p2_ready = 0;
    sch_ready = 0;
    rpt_ready = 0;
  endtask

  task automatic test_reset_both();
    string kinds [3] = '{"core", "ring", "both"};

    // random start states
    for (int round = 0; round < 6; round++) begin
      bit ok;
      bit completed;
      int kind;
      kind = round % 3;
      load_case("short", ok);
      if (!ok)
        return;
      for (int k = 0; k < 3; k++)
        ready_low_percent[k] = rnd_range(0, 60);
      desc_gap_percent = rnd_range(0, 30);
      llr_gap_percent = rnd_range(0, 30);
      ring_ready_low_percent = rnd_range(0, 50);
      ring_activity_stop = 0;
      play_limit = 8000 + 8 * llr_use + 2500 * alloc_use;
      @(negedge clk);
      fork
        play_case(0, 0, completed);
        ring_activity();
        begin
          repeat (rnd_range(30, 1200))
            @(negedge clk);
          $display("%s reset from a random state at cycle %0d", kinds[kind], cycle);
          ring_activity_stop = 1;
          if (kind != 1)
            core_reset_window = 1;
          fork
            pulse_resets(kind);
            if (kind != 1) begin
              wait (!rst_n);
              player_abort = 1;
            end
          join
        end
      join
      if (kind == 1 && !completed)
        fail("traffic did not complete across a ring reset");
      desc_gap_percent = 0;
      llr_gap_percent = 0;
      ring_ready_low_percent = 0;
      settle_after_resets(kind);
      fresh_short_case({kinds[kind], " reset from a random state"}, 2);
    end

    // reset asserted at each offset across the crossing of a CTRL write
    for (int kind = 0; kind < 3; kind++) begin
      int offsets;
      offsets = kind == 0 ? 12 + int'($ceil(6.0 * CFG_PERIOD / clk_period)) + 8 : 10;
      for (int offset = 0; offset < offsets; offset++) begin
        logic [31:0] value;
        logic [47:0] response;
        bit lost;
        fork
          ring_access(ring_packet(1, 0, 1, 0), response, lost);
          begin
            @(ring_accepted);
            if (kind == 0) begin
              repeat (offset)
                @(posedge clk);
            end else begin
              repeat (offset)
                @(posedge cfg_clk);
            end
            pulse_resets(kind);
          end
        join
        if (kind == 0 && lost)
          fail("CTRL write lost across a core reset");
        settle_after_resets(kind);

        // a core reset alone leaves CTRL at 0, which the core must take up once the crossing has delivered it
        if (kind == 0) begin
          int accepted;
          repeat (int'($ceil(sample_age() / clk_period)))
            @(negedge clk);
          in_desc_valid = 1;
          {in_desc_last, in_desc_data} = desc_mem[0][64:0];
          accepted = 0;
          repeat (100) begin
            accepted += int'(in_desc_ready);
            @(negedge clk);
          end
          in_desc_valid = 0;
          if (accepted != 0)
            fail($sformatf("core reset at offset %0d of a CTRL write: in_desc_ready high with CTRL.enable 0", offset));
          ring_write(1, 1);
        end else begin
          ring_read(1, value);
          if (value !== 32'h1)
            fail($sformatf("CTRL %h after a ring reset", value));
        end
        fresh_short_case($sformatf("%s reset at offset %0d of a CTRL write", kinds[kind], offset), 1);
      end
      $display("%s reset swept over %0d offsets of a CTRL write", kinds[kind], offsets);
    end
  endtask

  // register ring during traffic
  task automatic test_ring();
    bit ok;
    bit completed;
    logic [31:0] value;
    logic [47:0] response;
    bit lost;

    // registers at rest
    wait_sample();
    ring_read(0, value);
    ring_read(1, value);
    ring_read(2, value);
    check_status(1);
    ring_write(0, 32'hffff_ffff);
    ring_write(3, 32'hffff_ffff);
    ring_write(4, 32'hffff_ffff);
    ring_write(9, 32'hffff_ffff);
    ring_read(9, value);
    ring_read(255, value);

    // one packet a cycle when the downstream node takes every packet
    begin
      int sent;
      int received;
      sent = 0;
      @(negedge cfg_clk);
      ring_in_valid = 1;
      while (sent < 16) begin
        ring_in_data = ring_packet(rnd_range(0, 3) == 0 ? 0 : 3, rnd_range(0, 63), rnd_range(0, 255), rnd());
        if (!ring_in_ready)
          fail("ring_in_ready low in a burst with ring_out_ready high");
        ring_expected_burst.push_back({cfg_cycle, ring_in_data});
        sent++;
        @(negedge cfg_clk);
      end
      ring_in_valid = 0;
      repeat (4)
        @(negedge cfg_clk);
      received = 0;
      while (ring_received.size() > 0 && ring_expected_burst.size() > 0) begin
        logic [47:0] packet;
        longint accepted_cycle;
        longint out_cycle;
        {accepted_cycle, packet} = ring_expected_burst.pop_front();
        out_cycle = ring_received_cycle.pop_front();
        if (ring_received.pop_front() !== packet)
          fail($sformatf("burst packet %0d changed on its way through", received));
        if (out_cycle != accepted_cycle + 1)
          fail($sformatf("burst packet %0d left %0d cycles after it was accepted", received, out_cycle - accepted_cycle));
        received++;
      end
      if (received != 16 || ring_received.size() != 0)
        fail($sformatf("burst of 16 packets gave %0d", received + ring_received.size()));
      ring_expected_burst.delete();
      ring_received.delete();
      ring_received_cycle.delete();
    end

    // traffic with ring accesses, and enable cleared between descriptors
    load_case("short", ok);
    if (!ok)
      return;
    desc_gap_percent = 60;
    ring_ready_low_percent = 30;
    play_limit = 12000 + 8 * llr_use + 2500 * alloc_use;
    @(negedge clk);
    fork
      play_case(0, 0, completed);
      begin
        int left;
        repeat (5) begin
          ring_write(2, rnd());
          ring_read(2, value);
          ring_read(0, value);
          ring_access(ring_packet(rnd_range(1, 2), rnd_range(1, 63), rnd_range(0, 7), rnd()), response, lost);
          ring_access(ring_packet(3, rnd_range(0, 63), rnd_range(0, 7), rnd()), response, lost);
          ring_access(ring_packet(0, rnd_range(0, 63), rnd_range(0, 7), rnd()), response, lost);
          ring_read(2, value);
          ring_read(1, value);
          check_status(0);
          check_allocs_bounds();
        end

        ring_write(1, 0);
        wait_sample();
        enable_off_enforced = 1;
        left = desc_use - desc_beat_now;
        check_status(0);
        repeat (300)
          @(negedge clk);
        if (left < 24)
          fail("no descriptor was left to hold back while CTRL.enable was 0");
        $display("CTRL.enable 0 held back %0d descriptor beats for 300 cycles", left);
        enable_off_enforced = 0;
        ring_write(1, 1);
        repeat (10)
          check_allocs_bounds();
      end
    join
    desc_gap_percent = 0;
    ring_ready_low_percent = 0;
    if (!completed)
      return;

    // counters once traffic has ended
    run_case("crc_fail", 0, 0, 1, completed);
    wait_sample();
    check_counters();
    check_status(1);
    if (!completed)
      return;

    // a report held at the port keeps the core from idle
    // ulsch_lead has three allocations, so their reports fit the report queue
    // and both streams can finish while every report waits.
    ready_low_percent[2] = 100;
    fork
      run_case("ulsch_lead", 0, 0, 0, completed);
      begin
        logic [31:0] value;
        wait (rpt_valid === 1'b1);
        wait (beat_now[0] == beat_use[0] && beat_now[1] == beat_use[1]);
        wait_sample();
        ring_read(3, value);
        if (value[0])
          fail("STATUS.idle high while a report waits on rpt_");
        ready_low_percent[2] = 0;
      end
    join
    wait_sample();
    check_status(1);
  endtask

  // watchdog and run selection
  initial begin
    #1;
    fork
      begin
        #(2_000_000.0 * clk_period);
        fail("watchdog expired");
        finish_run();
      end
    join_none
    start_up();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    case (test_name)
      "workload": test_workload();
      "sizes": test_sizes();
      "ulsch_lead": test_ulsch_lead();
      "short": test_short();
      "backpressure": test_backpressure();
      "crc_fail": test_crc_fail();
      "full_truncate": test_full_truncate();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "ring": test_ring();
      "release": test_release();
      "release_long": test_release_long();
      "release_truncate": test_release_truncate();
      "release_empty": test_release_empty();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20)
      @(negedge clk);
    if (ring_received.size() != 0)
      fail("ring packets left over at the end of the run");
    finish_run();
  end

endmodule
