module p1_bank #(
  parameter int DEPTH = 11,
  parameter int PORTS = 5
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [2:0]   write_count,
  input  logic [4:0]   write_address [PORTS],
  input  logic [7:0]   write_value [PORTS],
  input  logic [1:0]   write_gen,
  input  logic [1:0]   close_add,
  input  logic [3:0]   close_drop,
  input  logic         save_allowed,

  output logic [1:0]   generation,
  output logic         saved,
  output logic [255:0] snapshot
);

  // update queue, each entry clocked only when written
  logic [4:0]       entry_address [DEPTH];
  logic [7:0]       entry_value [DEPTH];
  logic [1:0]       entry_gen [DEPTH];
  logic [PORTS-1:0] entry_port [DEPTH];
  logic             entry_write [DEPTH];
  logic             entry_clk [DEPTH];
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [4:0]       occupancy;
  logic             pop;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int port = 0; port < PORTS; port++) begin
        entry_port[entry][port] = tail[(entry + DEPTH - port) % DEPTH] && 3'(port) < write_count;
      end
      entry_write[entry] = |entry_port[entry];
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [4:0] stored_address;
    logic [7:0] stored_value;
    logic [1:0] stored_gen;
    logic [4:0] selected_address;
    logic [7:0] selected_value;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[entry] || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_comb begin
      selected_address = 5'd0;
      selected_value = 8'd0;
      for (int port = 0; port < PORTS; port++) begin
        if (entry_port[entry][port]) begin
          selected_address = selected_address | write_address[port];
          selected_value = selected_value | write_value[port];
        end
      end
    end

    always_ff @(posedge entry_clk[entry]) begin
      stored_address <= selected_address;
      stored_value <= selected_value;
      stored_gen <= write_gen;
    end

    assign entry_address[entry] = stored_address;
    assign entry_value[entry] = stored_value;
    assign entry_gen[entry] = stored_gen;
  end

  logic       fetch_valid;
  logic [4:0] fetch_address;
  logic [7:0] fetch_value;
  logic [1:0] fetch_gen;
  logic [4:0] occupancy_next;
  logic [4:0] head_address;
  logic [7:0] head_value;
  logic [1:0] head_gen;
  logic [1:0] head_gen_next;
  logic [DEPTH-1:0] head_next;
  logic [DEPTH-1:0] tail_next;

  // the fetch and add stages never wait, so the queue gives up one update every cycle
  assign pop = occupancy != 5'd0;
  assign occupancy_next = occupancy + {2'd0, write_count} - {4'd0, pop};

  always_comb begin
    head_address = 5'd0;
    head_value = 8'd0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (head[entry]) begin
        head_address = head_address | entry_address[entry];
        head_value = head_value | entry_value[entry];
      end
    end
    if (reset) begin
      head_next = DEPTH'(1);
    end else if (pop) begin
      head_next = {head[DEPTH-2:0], head[DEPTH-1]};
    end else begin
      head_next = head;
    end
    head_gen_next = 2'd0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (head_next[entry]) begin
        head_gen_next = head_gen_next | ((entry_write[entry] || reset) ? write_gen : entry_gen[entry]);
      end
    end
    tail_next = tail;
    for (int count = 1; count <= PORTS; count++) begin
      if (write_count == 3'(count)) begin
        tail_next = (tail << count) | (tail >> (DEPTH - count));
      end
    end
  end

  // the head entry's generation has its own register, which follows the entry writes, so the close does not wait for the entry select
  always_ff @(posedge clk) begin
    head <= head_next;
    head_gen <= head_gen_next;
    if (reset) begin
      tail <= DEPTH'(1);
      occupancy <= 5'd0;
      fetch_valid <= 1'b0;
    end else begin
      tail <= tail_next;
      occupancy <= occupancy_next;
      fetch_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    fetch_address <= head_address;
    fetch_value <= head_value;
    fetch_gen <= head_gen;
  end

  queue_bound: assert property (@(posedge clk) disable iff (reset) occupancy_next <= 5'(DEPTH));

  // an entry reads as 0 without its valid bit or when it belongs to an older generation
  logic [7:0]  accumulator [32];
  logic [31:0] accumulator_valid;
  logic [1:0]  generation_next;

  logic        add_valid;
  logic [4:0]  add_address;
  logic [7:0]  add_value;
  logic [7:0]  add_operand;
  logic [1:0]  add_gen;
  logic [8:0]  total;
  logic [7:0]  limited;
  logic [7:0]  stored_operand;
  logic [31:0] update;
  logic        accumulator_clk [32];

  always_comb begin
    total = {add_operand[7], add_operand} + {add_value[7], add_value};
    if (!total[8] && total[7]) begin
      limited = 8'd127;
    end else if (total[8] && (!total[7] || total[6:0] == 7'd0)) begin
      limited = 8'h81;
    end else begin
      limited = total[7:0];
    end
    for (int address = 0; address < 32; address++) begin
      update[address] = add_valid && add_address == 5'(address);
    end
  end

  // read for the fetched update, with the sum one cycle ahead forwarded
  always_comb begin
    stored_operand = 8'd0;
    for (int address = 0; address < 32; address++) begin
      if (fetch_address == 5'(address) && accumulator_valid[address]) begin
        stored_operand = stored_operand | accumulator[address];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_address <= fetch_address;
    add_value <= fetch_value;
    add_gen <= fetch_gen;
    if (add_valid && add_address == fetch_address && add_gen == fetch_gen) begin
      add_operand <= limited;
    end else if (fetch_gen == generation) begin
      add_operand <= stored_operand;
    end else begin
      add_operand <= 8'd0;
    end
  end

  for (genvar address = 0; address < 32; address++) begin : g_accumulator
    logic [7:0] stored;

    clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (update[address] || reset),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk[address])
    );

    always_ff @(posedge accumulator_clk[address]) begin
      stored <= limited;
    end

    assign accumulator[address] = stored;
  end

  // close of the bank's generation once its last update has been written
  logic [1:0] closes_pending;
  logic       items_left;
  logic       close;
  logic       close_is_drop;

  assign items_left = (add_valid && add_gen == generation) || (fetch_valid && fetch_gen == generation) || (occupancy != 5'd0 && head_gen == generation);
  assign close_is_drop = close_drop[generation];
  assign close = closes_pending != 2'd0 && !items_left && (close_is_drop || save_allowed);
  assign saved = close && !close_is_drop;
  assign generation_next = close ? generation + 2'd1 : generation;

  always_ff @(posedge clk) begin
    if (reset) begin
      generation <= 2'd0;
      closes_pending <= 2'd0;
      accumulator_valid <= 32'd0;
    end else begin
      generation <= generation_next;
      closes_pending <= closes_pending + close_add - {1'b0, close};
      if (close) begin
        accumulator_valid <= update;
      end else begin
        accumulator_valid <= accumulator_valid | update;
      end
    end
  end

  // an update of the next generation is written only in the cycle of the close, never over unsaved sums
  no_overwrite: assert property (@(posedge clk) disable iff (reset) !add_valid || add_gen == generation || (add_gen == generation + 2'd1 && close));

  // snapshot of this bank
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (saved || reset),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int address = 0; address < 32; address++) begin
      snapshot[8 * address +: 8] <= accumulator[address];
    end
  end

endmodule
