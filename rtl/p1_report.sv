module p1_report (
  input  logic        clk,
  input  logic        reset,
  // a copy of reset from a tap beside the counters, for the step registers and counters
  input  logic        counter_reset,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [52:0] push_payload,
  input  logic [5:0]  push_length,
  input  logic        push_crc_ok,
  input  logic [1:0]  push_cand,
  input  logic [8:0]  push_tag,
  output logic        push_space,
  output logic        queue_empty,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [52:0] rpt_payload,
  output logic [5:0]  rpt_length,
  output logic        rpt_crc_ok,
  output logic [1:0]  rpt_cand,
  output logic [8:0]  rpt_tag,

  output logic [31:0] allocs,
  output logic [31:0] crc_fails,
  output logic [31:0] truncs
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = 71;

  logic [ENTRY_BITS-1:0] entries [DEPTH];
  logic [DEPTH-1:0]      filled;
  logic [ENTRY_BITS-1:0] push_entry;
  logic                  pop;
  logic [DEPTH-1:0]      filled_after_pop;

  assign push_entry = {push_tag, push_cand, push_crc_ok, push_length, push_payload};
  assign pop = filled[0] && rpt_ready;
  assign filled_after_pop = pop ? (filled >> 1) : filled;

  // shift queue, head in entry 0
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  push_here;
    logic                  shift_here;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    if (i == 0) begin : g_head
      assign push_here = push_valid && !filled_after_pop[0];
    end else begin : g_rest
      assign push_here = push_valid && !filled_after_pop[i] && filled_after_pop[i-1];
    end

    if (i == DEPTH - 1) begin : g_last
      assign shift_here = 1'b0;
    end else begin : g_inner
      assign shift_here = pop;
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_here | shift_here | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push_here) begin
        entry <= push_entry;
      end else begin
        entry <= entries[(i + 1) % DEPTH];
      end
    end

    assign entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
    end else if (push_valid) begin
      filled <= {filled_after_pop[DEPTH-2:0], 1'b1};
    end else begin
      filled <= filled_after_pop;
    end
  end

  assign push_space = !filled[DEPTH-1];
  assign queue_empty = !filled[0];

  assign rpt_valid = filled[0];
  assign rpt_payload = entries[0][52:0];
  assign rpt_length = entries[0][58:53];
  assign rpt_crc_ok = entries[0][59];
  assign rpt_cand = entries[0][61:60];
  assign rpt_tag = entries[0][70:62];

  // counters
  // The pop is registered first: rpt_ready arrives late in the cycle and
  // would otherwise run straight into three 32-bit increments.
  logic counted;
  logic counted_fail;
  logic counted_truncation;

  always_ff @(posedge clk) begin
    if (reset) begin
      counted <= 1'b0;
    end else begin
      counted <= pop;
    end
  end

  always_ff @(posedge clk) begin
    counted_fail <= !rpt_crc_ok;
    counted_truncation <= rpt_tag[8];
  end

  // Each counter has its own step register, with its condition folded in, so
  // that it can sit beside that counter: the pop's register sits by the report
  // ports, and one step register could not reach all three carries in a cycle.
  logic step_alloc;
  logic step_fail;
  logic step_truncation;

  always_ff @(posedge clk) begin
    if (counter_reset) begin
      step_alloc <= 1'b0;
      step_fail <= 1'b0;
      step_truncation <= 1'b0;
    end else begin
      step_alloc <= counted;
      step_fail <= counted && counted_fail;
      step_truncation <= counted && counted_truncation;
    end
  end

  // A count steps by bytes. Byte k steps when the count steps and every byte below it is all ones, which a register
  // beside each byte holds, so no carry runs through more than one byte in a cycle. The count stays exact in every
  // cycle, since the status sample can take it in any cycle.
  logic [2:0]  count_step;
  logic [31:0] count [3];

  assign count_step = {step_truncation, step_fail, step_alloc};

  for (genvar i = 0; i < 3; i++) begin : g_count
    logic [31:0] value;
    logic [2:0]  byte_full;
    logic [3:0]  byte_step;

    always_comb begin
      byte_step[0] = count_step[i];
      for (int k = 1; k < 4; k++) begin
        byte_step[k] = byte_step[k-1] && byte_full[k-1];
      end
    end

    always_ff @(posedge clk) begin
      if (counter_reset) begin
        value <= '0;
        byte_full <= '0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (byte_step[k]) begin
            value[8*k +: 8] <= value[8*k +: 8] + 8'd1;
          end
        end
        for (int k = 0; k < 3; k++) begin
          byte_full[k] <= byte_step[k] ? value[8*k +: 8] == 8'hfe : value[8*k +: 8] == 8'hff;
        end
      end
    end

    assign count[i] = value;
  end

  assign allocs = count[0];
  assign crc_fails = count[1];
  assign truncs = count[2];

endmodule
