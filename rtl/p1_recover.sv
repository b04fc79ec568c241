module p1_recover (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         p1_valid,
  output logic         p1_ready,
  input  logic [4:0]   p1_count,
  input  logic [127:0] p1_data,
  input  logic         p1_first,
  input  logic         p1_last,
  input  logic [13:0]  p1_e,
  input  logic [3:0]   p1_code_log,
  input  logic [1:0]   p1_rm_mode,
  input  logic         p1_abort,

  output logic         cw_valid,
  output logic         cw_half,
  input  logic         cw_done,
  input  logic         ch_read,
  input  logic [7:0]   ch_address,
  output logic [31:0]  ch_data
);

  // both figures come from model/p1_sweep.py, which reads them from this file
  localparam int QUEUE_DEPTH = 11;
  localparam int BANK_PORTS = 5;

  // queue write of a last beat to the latest possible bank save, so every copy starts a fixed time after its last beat
  localparam int SETTLE_CYCLES = QUEUE_DEPTH + 4;

  // allocation bookkeeping at the input
  logic        open;
  logic [1:0]  input_gen;
  logic [12:0] next_position;
  logic        new_allowed;
  logic        accept;
  logic        dropping;
  logic        stray;
  logic        closing;

  logic [1:0]  pending_count;
  logic [1:0][1:0] pending_gen;
  logic [1:0]      pending_drop;
  logic        pending_done;
  logic [1:0]  pending_count_next;
  logic [1:0][1:0] pending_gen_next;
  logic [1:0]      pending_drop_next;

  logic [15:0] bank_moved;
  logic [1:0]  bank_generation [16];

  logic [15:0] saved_mask;
  logic [15:0] saved_pulse;
  logic [15:0] saved_mask_next;
  logic        snapshot_full;
  logic        copying;
  logic        copying_next;
  logic        accepting;
  logic        accepting_next;

  assign p1_ready = !reset && (open ? !p1_abort : new_allowed);
  assign accept = p1_valid && p1_ready;
  assign dropping = p1_abort && open;
  assign stray = accept && !open && !p1_first;
  assign closing = accept && !stray && p1_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      input_gen <= 2'd0;
    end else begin
      if (dropping) begin
        open <= 1'b0;
      end else if (accept && !stray) begin
        open <= !p1_last;
      end
      if (dropping || closing) begin
        input_gen <= input_gen + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !stray) begin
      next_position <= (p1_first ? 13'd0 : next_position) + {8'd0, p1_count};
    end
  end

  // closed allocations not yet left by every bank
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      bank_moved[bank] = bank_generation[bank] != pending_gen[0];
    end
  end

  assign pending_done = pending_count != 2'd0 && (&bank_moved);

  always_comb begin
    pending_gen_next = pending_gen;
    pending_drop_next = pending_drop;
    if (pending_done) begin
      pending_gen_next[0] = pending_gen[1];
      pending_drop_next[0] = pending_drop[1];
    end
    if (dropping || closing) begin
      if (pending_count - {1'b0, pending_done} == 2'd0) begin
        pending_gen_next[0] = input_gen;
        pending_drop_next[0] = dropping;
      end else begin
        pending_gen_next[1] = input_gen;
        pending_drop_next[1] = dropping;
      end
    end
    pending_count_next = pending_count + {1'b0, dropping || closing} - {1'b0, pending_done};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_count <= 2'd0;
    end else begin
      pending_count <= pending_count_next;
      pending_gen <= pending_gen_next;
      pending_drop <= pending_drop_next;
    end
  end

  // decided a cycle ahead from the next state, so the bank saves stay off the path to ingress
  assign accepting_next = !copying_next && !(&saved_mask_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      accepting <= 1'b1;
      new_allowed <= 1'b1;
    end else begin
      accepting <= accepting_next;
      new_allowed <= pending_count_next == 2'd0 || (pending_count_next == 2'd1 && !pending_drop_next[0] && accepting_next);
    end
  end

  // input stage
  logic         beat_slot;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_count;
  logic         beat_last;
  logic         beat_drop;
  logic [1:0]   beat_gen;
  logic [13:0]  beat_e;
  logic [3:0]   beat_code_log;
  logic [1:0]   beat_mode;
  logic [12:0]  beat_position;
  logic         beat_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_slot <= 1'b0;
      beat_valid <= 1'b0;
      beat_drop <= 1'b0;
    end else begin
      beat_slot <= (accept && !stray) || dropping;
      beat_valid <= accept && !stray;
      beat_drop <= dropping;
    end
  end

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      ((accept && !stray) || dropping || reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      beat_data[8 * lane +: 8] <= (p1_data[8 * lane +: 8] == 8'h80) ? 8'h81 : p1_data[8 * lane +: 8];
    end
    beat_count <= p1_count;
    beat_first <= p1_first;
    beat_last <= p1_last;
    beat_gen <= input_gen;
    beat_e <= p1_e;
    beat_code_log <= p1_code_log;
    beat_mode <= p1_rm_mode;
    beat_position <= p1_first ? 13'd0 : next_position;
  end

  // index pipeline
  logic [3:0]        lane_bank_low [16];
  logic [3:0]        lane_bank_high [16];
  logic [4:0]        lane_address [16];
  logic [7:0]        lane_value [16];
  logic              group_slot;
  logic              group_last;
  logic              group_drop;
  logic [1:0]        group_gen;
  logic [3:0]        group_code_log;
  logic [1:0]        group_mode;
  logic [13:0]       group_e;

  p1_deinterleave u_deinterleave (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .beat_slot       (beat_slot),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_count      (beat_count),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_drop       (beat_drop),
    .beat_gen        (beat_gen),
    .beat_e          (beat_e),
    .beat_code_log   (beat_code_log),
    .beat_mode       (beat_mode),
    .beat_position   (beat_position),
    .lane_bank_low   (lane_bank_low),
    .lane_bank_high  (lane_bank_high),
    .lane_address    (lane_address),
    .lane_value      (lane_value),
    .group_slot      (group_slot),
    .group_last      (group_last),
    .group_drop      (group_drop),
    .group_gen       (group_gen),
    .group_code_log  (group_code_log),
    .group_mode      (group_mode),
    .group_e         (group_e)
  );

  // rank and bank ports
  logic [2:0]  write_count [16];
  logic [4:0]  write_address [16][BANK_PORTS];
  logic [7:0]  write_value [16][BANK_PORTS];
  logic [1:0]  write_gen;
  logic        write_save;
  logic        write_drop;
  logic [3:0]  write_code_log;
  logic [1:0]  write_mode;
  logic [13:0] write_e;

  p1_route #(
    .PORTS (BANK_PORTS)
  ) u_route (
    .clk             (clk),
    .reset           (reset),
    .lane_bank_low   (lane_bank_low),
    .lane_bank_high  (lane_bank_high),
    .lane_address    (lane_address),
    .lane_value      (lane_value),
    .group_slot      (group_slot),
    .group_last      (group_last),
    .group_drop      (group_drop),
    .group_gen       (group_gen),
    .group_code_log  (group_code_log),
    .group_mode      (group_mode),
    .group_e         (group_e),
    .write_count     (write_count),
    .write_address   (write_address),
    .write_value     (write_value),
    .write_gen       (write_gen),
    .write_save      (write_save),
    .write_drop      (write_drop),
    .write_code_log  (write_code_log),
    .write_mode      (write_mode),
    .write_e         (write_e)
  );

  // close type of each generation, written when its close passes the write stage
  logic [3:0] close_drop;
  logic [1:0] close_add;

  assign close_add = {1'b0, write_save} + {1'b0, write_drop};

  always_ff @(posedge clk) begin
    if (write_save || write_drop) begin
      close_drop[write_gen] <= write_drop;
    end
  end

  // banks
  logic [255:0]  bank_snapshot [16];
  logic [4095:0] snapshot;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    p1_bank #(
      .DEPTH (QUEUE_DEPTH),
      .PORTS (BANK_PORTS)
    ) u_bank (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .write_count    (write_count[bank]),
      .write_address  (write_address[bank]),
      .write_value    (write_value[bank]),
      .write_gen      (write_gen),
      .close_add      (close_add),
      .close_drop     (close_drop),
      .save_allowed   (accepting && !saved_mask[bank]),
      .generation     (bank_generation[bank]),
      .saved          (saved_pulse[bank]),
      .snapshot       (bank_snapshot[bank])
    );

    for (genvar address = 0; address < 32; address++) begin : g_entry
      assign snapshot[8 * (16 * address + bank) +: 8] = bank_snapshot[bank][8 * address +: 8];
    end
  end

  // snapshot and copy start
  logic [1:0][3:0] settle;
  logic [1:0]  settle_count;
  logic        copy_start;
  logic        copy_due;
  logic        copy_ready;
  logic        copy_released;

  // the start is registered to keep its wide fanout out of the decision path
  assign snapshot_full = &saved_mask;
  assign copy_due = snapshot_full && !copying && !copy_start && copy_ready && settle_count != 2'd0 && settle[0] == 4'd0;

  assign saved_mask_next = copy_start ? 16'd0 : saved_mask | saved_pulse;
  assign copying_next = copy_start || (copying && !copy_released);

  always_ff @(posedge clk) begin
    if (reset) begin
      saved_mask <= 16'd0;
      copying <= 1'b0;
      copy_start <= 1'b0;
    end else begin
      copy_start <= copy_due;
      saved_mask <= saved_mask_next;
      copying <= copying_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= 2'd0;
    end else begin
      settle_count <= settle_count + {1'b0, write_save} - {1'b0, copy_start};
    end
    for (int entry = 0; entry < 2; entry++) begin
      if (settle[entry] != 4'd0) begin
        settle[entry] <= settle[entry] - 4'd1;
      end
    end
    if (copy_start) begin
      settle[0] <= (settle[1] == 4'd0) ? 4'd0 : settle[1] - 4'd1;
    end
    if (write_save) begin
      if (settle_count - {1'b0, copy_start} == 2'd0) begin
        settle[0] <= 4'(SETTLE_CYCLES);
      end else begin
        settle[1] <= 4'(SETTLE_CYCLES);
      end
    end
  end

  // code parameters of the saved allocations, in save order
  logic [1:0][3:0]  save_code_log;
  logic [1:0][1:0]  save_mode;
  logic [1:0][13:0] save_e;

  always_ff @(posedge clk) begin
    if (copy_start) begin
      save_code_log[0] <= save_code_log[1];
      save_mode[0] <= save_mode[1];
      save_e[0] <= save_e[1];
    end
    if (write_save) begin
      if (settle_count - {1'b0, copy_start} == 2'd0) begin
        save_code_log[0] <= write_code_log;
        save_mode[0] <= write_mode;
        save_e[0] <= write_e;
      end else begin
        save_code_log[1] <= write_code_log;
        save_mode[1] <= write_mode;
        save_e[1] <= write_e;
      end
    end
  end

  p1_copy u_copy (
    .clk          (clk),
    .reset        (reset),
    .start        (copy_start),
    .code_log     (save_code_log[0]),
    .mode         (save_mode[0]),
    .e_total      (save_e[0]),
    .snapshot     (snapshot),
    .ready        (copy_ready),
    .released     (copy_released),
    .cw_valid     (cw_valid),
    .cw_half      (cw_half),
    .cw_done      (cw_done),
    .ch_read      (ch_read),
    .ch_address   (ch_address),
    .ch_data      (ch_data)
  );

endmodule
