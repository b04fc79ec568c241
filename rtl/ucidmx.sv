module ucidmx #(
  parameter int PE_PER_PATH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  // scan_in reaches the chains only when they are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  input  logic         in_llr_valid,
  output logic         in_llr_ready,
  input  logic [127:0] in_llr_data,
  input  logic         in_llr_last,

  input  logic         in_desc_valid,
  output logic         in_desc_ready,
  input  logic [63:0]  in_desc_data,
  input  logic         in_desc_last,

  output logic         p2_valid,
  input  logic         p2_ready,
  output logic [127:0] p2_data,
  output logic [4:0]   p2_count,
  output logic         p2_last,
  output logic [11:0]  p2_tag,

  output logic         sch_valid,
  input  logic         sch_ready,
  output logic [127:0] sch_data,
  output logic [4:0]   sch_count,
  output logic         sch_last,
  output logic [11:0]  sch_tag,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [52:0]  rpt_payload,
  output logic [5:0]   rpt_length,
  output logic         rpt_crc_ok,
  output logic [1:0]   rpt_cand,
  output logic [8:0]   rpt_tag,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [47:0]  ring_out_data
);

  // clocks and resets
  logic core_clk;
  logic ring_clk;
  logic synced_reset;
  logic ring_reset;
  logic ring_reset_core;

  clock_mux u_core_clock_mux (
    .functional_clk (clk),
    .test_clk       (scan_clk),
    .select         (test_mode),
    .clk_out        (core_clk)
  );

  clock_mux u_ring_clock_mux (
    .functional_clk (cfg_clk),
    .test_clk       (scan_clk),
    .select         (test_mode),
    .clk_out        (ring_clk)
  );

  reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .reset_n_in   (rst_n),
    .test_mode    (test_mode),
    .synced_reset (synced_reset),
    .reset        ()
  );

  // core reset taps
  // The synchronized reset is registered once more beside each unit, so no
  // single register drives the reset of the whole die. The port gating has
  // taps of its own, one an edge, which the placer keeps beside the pins.
  // The report's counters have a tap of their own: the report's queue sits by
  // the east ports and its counters by the status crossing, and one tap could
  // not reach both in a cycle.
  localparam int TAPS = 17;
  localparam int TAP_INGRESS = 0;
  localparam int TAP_MAP = 1;
  localparam int TAP_RECOVER = 5;
  localparam int TAP_DECODER = 6;
  localparam int TAP_SLOT_BUFFER = 7;
  localparam int TAP_SELECT = 8;
  localparam int TAP_P2 = 9;
  localparam int TAP_SCH = 10;
  localparam int TAP_REPORT = 11;
  localparam int TAP_STATUS = 12;
  localparam int TAP_WEST_PORTS = 13;
  localparam int TAP_SOUTH_PORTS = 14;
  localparam int TAP_EAST_PORTS = 15;
  localparam int TAP_COUNTERS = 16;
  logic [TAPS-1:0] unit_reset;

  for (genvar t = 0; t < TAPS; t++) begin : g_reset_tap
    reset_tap u_reset_tap (
      .clk          (core_clk),
      .synced_reset (synced_reset),
      .reset_n_in   (rst_n),
      .test_mode    (test_mode),
      .reset        (unit_reset[t])
    );
  end

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (cfg_rst_n),
    .test_mode  (test_mode),
    .reset      (ring_reset)
  );

  // the ring reset also clears the core side of the status crossing, so a core reset never touches that handshake
  reset_sync u_ring_reset_core_sync (
    .clk        (core_clk),
    .reset_n_in (cfg_rst_n),
    .test_mode  (test_mode),
    .reset      (ring_reset_core)
  );

  // scan chains are stitched later in the flow
  assign scan_out = '0;

  // ingress
  logic         core_enable;
  logic         ingress_llr_ready;
  logic         ingress_desc_ready;
  logic         desc_error;
  logic         llr_error;
  logic         ingress_idle;

  logic         p1_valid;
  logic         p1_ready;
  logic [4:0]   p1_count;
  logic [127:0] p1_data;
  logic         p1_first;
  logic         p1_last;
  logic [13:0]  p1_e;
  logic [3:0]   p1_code_log;
  logic [1:0]   p1_rm_mode;
  logic         p1_abort;

  logic         code_valid;
  logic [3:0]   code_log;
  logic [5:0]   code_payload_bits;
  logic [511:0] code_info_mask;
  logic [511:0] code_pc_mask;
  logic         code_pop;

  logic         sb_write;
  logic [9:0]   sb_address;
  logic [255:0] sb_data;
  logic [10:0]  sb_written;
  logic [10:0]  sb_release;

  logic         rec_valid;
  logic         rec_ready;
  logic [10:0]  rec_start;
  logic [20:0]  rec_stored;
  logic [83:0]  rec_p2_count;
  logic [7:0]   rec_tag;
  logic [5:0]   rec_payload_bits;
  logic [1:0]   rec_fallback;
  logic [31:0]  rec_table;
  logic [5:0]   rec_select_offset;
  logic [2:0]   rec_select_width;
  logic         trunc_valid;
  logic         trunc_ready;

  logic         plan_valid;
  logic [167:0] plan_counts;
  logic [13:0]  plan_uci;
  logic [3:0]   plan_hop_symbol;
  logic [4:0]   plan_chunk_elements;
  logic [5:0]   plan_llrs;
  logic [127:0] plan_shares;
  logic [3:0]   plan_done;
  logic         plan_ack;

  logic         chunk_push;
  logic [3:0]   chunk_symbol;
  logic         chunk_hop;
  logic [11:0]  chunk_start;
  logic [4:0]   chunk_count;
  logic         chunk_last;
  logic [3:0]   chunk_space;

  ingress u_ingress (
    .clk                 (core_clk),
    .reset               (unit_reset[TAP_INGRESS]),
    .scan_en             (scan_en),
    .enable              (core_enable),
    .in_desc_valid       (in_desc_valid),
    .in_desc_ready       (ingress_desc_ready),
    .in_desc_data        (in_desc_data),
    .in_desc_last        (in_desc_last),
    .in_llr_valid        (in_llr_valid),
    .in_llr_ready        (ingress_llr_ready),
    .in_llr_data         (in_llr_data),
    .in_llr_last         (in_llr_last),
    .p1_valid            (p1_valid),
    .p1_ready            (p1_ready),
    .p1_count            (p1_count),
    .p1_data             (p1_data),
    .p1_first            (p1_first),
    .p1_last             (p1_last),
    .p1_e                (p1_e),
    .p1_code_log         (p1_code_log),
    .p1_rm_mode          (p1_rm_mode),
    .p1_abort            (p1_abort),
    .code_valid          (code_valid),
    .code_log            (code_log),
    .code_payload_bits   (code_payload_bits),
    .code_info_mask      (code_info_mask),
    .code_pc_mask        (code_pc_mask),
    .code_pop            (code_pop),
    .sb_write            (sb_write),
    .sb_address          (sb_address),
    .sb_data             (sb_data),
    .sb_written          (sb_written),
    .sb_release          (sb_release),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_start           (rec_start),
    .rec_stored          (rec_stored),
    .rec_p2_count        (rec_p2_count),
    .rec_tag             (rec_tag),
    .rec_payload_bits    (rec_payload_bits),
    .rec_fallback        (rec_fallback),
    .rec_table           (rec_table),
    .rec_select_offset   (rec_select_offset),
    .rec_select_width    (rec_select_width),
    .trunc_valid         (trunc_valid),
    .trunc_ready         (trunc_ready),
    .plan_valid          (plan_valid),
    .plan_counts         (plan_counts),
    .plan_uci            (plan_uci),
    .plan_hop_symbol     (plan_hop_symbol),
    .plan_chunk_elements (plan_chunk_elements),
    .plan_llrs           (plan_llrs),
    .plan_shares         (plan_shares),
    .plan_done           (plan_done),
    .plan_ack            (plan_ack),
    .chunk_push          (chunk_push),
    .chunk_symbol        (chunk_symbol),
    .chunk_hop           (chunk_hop),
    .chunk_start         (chunk_start),
    .chunk_count         (chunk_count),
    .chunk_last          (chunk_last),
    .chunk_space         (chunk_space),
    .desc_error          (desc_error),
    .llr_error           (llr_error),
    .ingress_idle        (ingress_idle)
  );

  // map builders
  logic [3:0]   first_valid;
  logic [3:0]   first_ready;
  logic [43:0]  first_word;
  logic [3:0]   first_empty;
  logic [35:0]  map_written;
  logic [3:0]   map_read;
  logic [3:0]   map_read_ready;
  logic [31:0]  map_address;
  logic [511:0] map_data;

  for (genvar c = 0; c < 4; c++) begin : g_map
    map_builder #(.CANDIDATE(c)) u_map_builder (
      .clk                 (core_clk),
      .reset               (unit_reset[TAP_MAP + c]),
      .plan_valid          (plan_valid),
      .plan_counts         (plan_counts),
      .plan_uci            (plan_uci),
      .plan_hop_symbol     (plan_hop_symbol),
      .plan_chunk_elements (plan_chunk_elements),
      .plan_llrs           (plan_llrs),
      .plan_shares         (plan_shares),
      .plan_done           (plan_done[c]),
      .plan_ack            (plan_ack),
      .chunk_push          (chunk_push),
      .chunk_symbol        (chunk_symbol),
      .chunk_hop           (chunk_hop),
      .chunk_start         (chunk_start),
      .chunk_count         (chunk_count),
      .chunk_last          (chunk_last),
      .chunk_space         (chunk_space[c]),
      .sb_release          (sb_release),
      .first_valid         (first_valid[c]),
      .first_ready         (first_ready[c]),
      .first_word          (first_word[11*c +: 11]),
      .first_empty         (first_empty[c]),
      .map_written         (map_written[9*c +: 9]),
      .map_read            (map_read[c]),
      .map_read_ready      (map_read_ready[c]),
      .map_address         (map_address[8*c +: 8]),
      .map_data            (map_data[128*c +: 128])
    );
  end

  // part-1 recovery and decoder
  logic         cw_valid;
  logic         cw_half;
  logic         cw_done;
  logic         ch_read;
  logic [7:0]   ch_address;
  logic [31:0]  ch_data;
  logic         dec_valid;
  logic         dec_ready;
  logic [52:0]  dec_payload;
  logic         dec_crc_ok;

  p1_recover u_p1_recover (
    .clk         (core_clk),
    .reset       (unit_reset[TAP_RECOVER]),
    .scan_en     (scan_en),
    .p1_valid    (p1_valid),
    .p1_ready    (p1_ready),
    .p1_count    (p1_count),
    .p1_data     (p1_data),
    .p1_first    (p1_first),
    .p1_last     (p1_last),
    .p1_e        (p1_e),
    .p1_code_log (p1_code_log),
    .p1_rm_mode  (p1_rm_mode),
    .p1_abort    (p1_abort),
    .cw_valid    (cw_valid),
    .cw_half     (cw_half),
    .cw_done     (cw_done),
    .ch_read     (ch_read),
    .ch_address  (ch_address),
    .ch_data     (ch_data)
  );

  polar_dec #(.PE_PER_PATH(PE_PER_PATH)) u_polar_dec (
    .clk               (core_clk),
    .reset             (unit_reset[TAP_DECODER]),
    .scan_en           (scan_en),
    .cw_valid          (cw_valid),
    .cw_half           (cw_half),
    .cw_done           (cw_done),
    .ch_read           (ch_read),
    .ch_address        (ch_address),
    .ch_data           (ch_data),
    .code_valid        (code_valid),
    .code_log          (code_log),
    .code_payload_bits (code_payload_bits),
    .code_info_mask    (code_info_mask),
    .code_pc_mask      (code_pc_mask),
    .code_pop          (code_pop),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_payload       (dec_payload),
    .dec_crc_ok        (dec_crc_ok)
  );

  // slot buffer
  logic         prefetch_read;
  logic [9:0]   prefetch_address;
  logic         prefetch_grant;
  logic [255:0] prefetch_data;
  logic         p2_sb_read;
  logic [9:0]   p2_sb_address;
  logic         p2_sb_grant;
  logic [255:0] p2_sb_data;
  logic         sch_sb_read;
  logic [9:0]   sch_sb_address;
  logic         sch_sb_grant;
  logic [255:0] sch_sb_data;

  slot_buffer u_slot_buffer (
    .clk              (core_clk),
    .reset            (unit_reset[TAP_SLOT_BUFFER]),
    .sb_write         (sb_write),
    .sb_address       (sb_address),
    .sb_data          (sb_data),
    .prefetch_read    (prefetch_read),
    .prefetch_address (prefetch_address),
    .prefetch_grant   (prefetch_grant),
    .prefetch_data    (prefetch_data),
    .p2_read          (p2_sb_read),
    .p2_address       (p2_sb_address),
    .p2_grant         (p2_sb_grant),
    .p2_data          (p2_sb_data),
    .sch_read         (sch_sb_read),
    .sch_address      (sch_sb_address),
    .sch_grant        (sch_sb_grant),
    .sch_data         (sch_sb_data)
  );

  // selector
  logic         report_push;
  logic [52:0]  report_payload;
  logic [5:0]   report_length;
  logic         report_crc_ok;
  logic [1:0]   report_cand;
  logic [8:0]   report_tag;
  logic         report_space;
  logic         report_empty;
  logic         select_idle;

  logic         p2_job_valid;
  logic         p2_job_ready;
  logic [10:0]  p2_job_start;
  logic [20:0]  p2_job_target;
  logic [1:0]   p2_job_cand;
  logic [11:0]  p2_job_tag;
  logic         p2_job_preload;
  logic [255:0] p2_job_word;
  logic [31:0]  p2_job_classes;
  logic [5:0]   p2_job_first_count;
  logic [127:0] p2_job_row;
  logic [23:0]  p2_job_row_counts;
  logic         p2_job_done;
  logic         p2_busy;
  logic [10:0]  p2_pointer;
  logic         p2_map_read;
  logic [7:0]   p2_map_address;
  logic         p2_map_grant;

  logic         sch_job_valid;
  logic         sch_job_ready;
  logic [10:0]  sch_job_start;
  logic [20:0]  sch_job_target;
  logic [1:0]   sch_job_cand;
  logic [11:0]  sch_job_tag;
  logic         sch_job_done;
  logic         sch_busy;
  logic [10:0]  sch_pointer;
  logic         sch_map_read;
  logic [7:0]   sch_map_address;
  logic         sch_map_grant;

  cand_select u_cand_select (
    .clk               (core_clk),
    .reset             (unit_reset[TAP_SELECT]),
    .scan_en           (scan_en),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_start         (rec_start),
    .rec_stored        (rec_stored),
    .rec_p2_count      (rec_p2_count),
    .rec_tag           (rec_tag),
    .rec_payload_bits  (rec_payload_bits),
    .rec_fallback      (rec_fallback),
    .rec_table         (rec_table),
    .rec_select_offset (rec_select_offset),
    .rec_select_width  (rec_select_width),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_payload       (dec_payload),
    .dec_crc_ok        (dec_crc_ok),
    .trunc_valid       (trunc_valid),
    .trunc_ready       (trunc_ready),
    .report_push       (report_push),
    .report_payload    (report_payload),
    .report_length     (report_length),
    .report_crc_ok     (report_crc_ok),
    .report_cand       (report_cand),
    .report_tag        (report_tag),
    .report_space      (report_space),
    .sb_written        (sb_written),
    .sb_release        (sb_release),
    .first_valid       (first_valid),
    .first_ready       (first_ready),
    .first_word        (first_word),
    .first_empty       (first_empty),
    .map_written       (map_written),
    .map_read          (map_read),
    .map_read_ready    (map_read_ready),
    .map_address       (map_address),
    .map_data          (map_data),
    .prefetch_read     (prefetch_read),
    .prefetch_address  (prefetch_address),
    .prefetch_grant    (prefetch_grant),
    .prefetch_data     (prefetch_data),
    .p2_job_valid      (p2_job_valid),
    .p2_job_ready      (p2_job_ready),
    .p2_job_start      (p2_job_start),
    .p2_job_target     (p2_job_target),
    .p2_job_cand       (p2_job_cand),
    .p2_job_tag        (p2_job_tag),
    .p2_job_preload    (p2_job_preload),
    .p2_job_word       (p2_job_word),
    .p2_job_classes    (p2_job_classes),
    .p2_job_first_count (p2_job_first_count),
    .p2_job_row        (p2_job_row),
    .p2_job_row_counts (p2_job_row_counts),
    .p2_job_done       (p2_job_done),
    .p2_busy           (p2_busy),
    .p2_pointer        (p2_pointer),
    .p2_map_read       (p2_map_read),
    .p2_map_address    (p2_map_address),
    .p2_map_grant      (p2_map_grant),
    .sch_job_valid     (sch_job_valid),
    .sch_job_ready     (sch_job_ready),
    .sch_job_start     (sch_job_start),
    .sch_job_target    (sch_job_target),
    .sch_job_cand      (sch_job_cand),
    .sch_job_tag       (sch_job_tag),
    .sch_job_done      (sch_job_done),
    .sch_busy          (sch_busy),
    .sch_pointer       (sch_pointer),
    .sch_map_read      (sch_map_read),
    .sch_map_address   (sch_map_address),
    .sch_map_grant     (sch_map_grant),
    .select_idle       (select_idle)
  );

  // compactors
  logic p2_beat_valid;
  logic sch_beat_valid;

  compactor #(.SELECT_CLASS(1'b1)) u_p2_compactor (
    .clk             (core_clk),
    .reset           (unit_reset[TAP_P2]),
    .scan_en         (scan_en),
    .job_valid       (p2_job_valid),
    .job_ready       (p2_job_ready),
    .job_start       (p2_job_start),
    .job_target      (p2_job_target),
    .job_cand        (p2_job_cand),
    .job_tag         (p2_job_tag),
    .job_preload     (p2_job_preload),
    .job_word        (p2_job_word),
    .job_classes     (p2_job_classes),
    .job_first_count (p2_job_first_count),
    .job_row         (p2_job_row),
    .job_row_counts  (p2_job_row_counts),
    .job_done        (p2_job_done),
    .busy            (p2_busy),
    .read_pointer    (p2_pointer),
    .sb_written      (sb_written),
    .sb_read         (p2_sb_read),
    .sb_read_address (p2_sb_address),
    .sb_read_grant   (p2_sb_grant),
    .sb_read_data    (p2_sb_data),
    .map_written     (map_written),
    .map_read        (p2_map_read),
    .map_address     (p2_map_address),
    .map_grant       (p2_map_grant),
    .map_data        (map_data),
    .out_valid       (p2_beat_valid),
    .out_ready       (p2_ready),
    .out_data        (p2_data),
    .out_count       (p2_count),
    .out_last        (p2_last),
    .out_tag         (p2_tag)
  );

  compactor #(.SELECT_CLASS(1'b0)) u_sch_compactor (
    .clk             (core_clk),
    .reset           (unit_reset[TAP_SCH]),
    .scan_en         (scan_en),
    .job_valid       (sch_job_valid),
    .job_ready       (sch_job_ready),
    .job_start       (sch_job_start),
    .job_target      (sch_job_target),
    .job_cand        (sch_job_cand),
    .job_tag         (sch_job_tag),
    .job_preload     (1'b0),
    .job_word        ('0),
    .job_classes     ('0),
    .job_first_count ('0),
    .job_row         ('0),
    .job_row_counts  ('0),
    .job_done        (sch_job_done),
    .busy            (sch_busy),
    .read_pointer    (sch_pointer),
    .sb_written      (sb_written),
    .sb_read         (sch_sb_read),
    .sb_read_address (sch_sb_address),
    .sb_read_grant   (sch_sb_grant),
    .sb_read_data    (sch_sb_data),
    .map_written     (map_written),
    .map_read        (sch_map_read),
    .map_address     (sch_map_address),
    .map_grant       (sch_map_grant),
    .map_data        (map_data),
    .out_valid       (sch_beat_valid),
    .out_ready       (sch_ready),
    .out_data        (sch_data),
    .out_count       (sch_count),
    .out_last        (sch_last),
    .out_tag         (sch_tag)
  );

  // report
  logic        report_valid;
  logic [31:0] allocs;
  logic [31:0] crc_fails;
  logic [31:0] truncs;

  p1_report u_p1_report (
    .clk          (core_clk),
    .reset        (unit_reset[TAP_REPORT]),
    .counter_reset (unit_reset[TAP_COUNTERS]),
    .scan_en      (scan_en),
    .push_valid   (report_push),
    .push_payload (report_payload),
    .push_length  (report_length),
    .push_crc_ok  (report_crc_ok),
    .push_cand    (report_cand),
    .push_tag     (report_tag),
    .push_space   (report_space),
    .queue_empty  (report_empty),
    .rpt_valid    (report_valid),
    .rpt_ready    (rpt_ready),
    .rpt_payload  (rpt_payload),
    .rpt_length   (rpt_length),
    .rpt_crc_ok   (rpt_crc_ok),
    .rpt_cand     (rpt_cand),
    .rpt_tag      (rpt_tag),
    .allocs       (allocs),
    .crc_fails    (crc_fails),
    .truncs       (truncs)
  );

  // every valid and ready output is low while its domain is in reset
  assign in_llr_ready = ingress_llr_ready && !unit_reset[TAP_WEST_PORTS];
  assign in_desc_ready = ingress_desc_ready && !unit_reset[TAP_WEST_PORTS];
  assign p2_valid = p2_beat_valid && !unit_reset[TAP_SOUTH_PORTS];
  assign sch_valid = sch_beat_valid && !unit_reset[TAP_SOUTH_PORTS];
  assign rpt_valid = report_valid && !unit_reset[TAP_EAST_PORTS];

  // status sample
  logic [3:0] status;

  always_ff @(posedge core_clk) begin
    if (unit_reset[TAP_STATUS]) begin
      status <= '0;
    end else begin
      status[0] <= ingress_idle && select_idle && report_empty && !p2_beat_valid && !sch_beat_valid;
      status[1] <= desc_error;
      status[2] <= llr_error;
      status[3] <= core_enable;
    end
  end

  // crossings
  logic         ctrl_enable;
  logic [99:0]  status_sample;
  logic [3:0]   ring_status;
  logic [31:0]  ring_allocs;
  logic [31:0]  ring_crc_fails;
  logic [31:0]  ring_truncs;

  cdc_handshake #(.WIDTH(1)) u_ctrl_crossing (
    .source_clk   (ring_clk),
    .source_reset (ring_reset),
    .source_data  (ctrl_enable),
    .target_clk   (core_clk),
    .target_reset (unit_reset[TAP_STATUS]),
    .target_data  (core_enable)
  );

  cdc_handshake #(.WIDTH(100)) u_status_crossing (
    .source_clk   (core_clk),
    .source_reset (ring_reset_core),
    .source_data  ({truncs, crc_fails, allocs, status}),
    .target_clk   (ring_clk),
    .target_reset (ring_reset),
    .target_data  (status_sample)
  );

  assign {ring_truncs, ring_crc_fails, ring_allocs, ring_status} = status_sample;

  // register ring
  logic ring_node_in_ready;
  logic ring_node_out_valid;

  ring_node u_ring_node (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_node_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_node_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .ctrl_enable    (ctrl_enable),
    .status         (ring_status),
    .allocs         (ring_allocs),
    .crc_fails      (ring_crc_fails),
    .truncs         (ring_truncs)
  );

  assign ring_in_ready = ring_node_in_ready && !ring_reset;
  assign ring_out_valid = ring_node_out_valid && !ring_reset;

endmodule
