module p1_route #(
  parameter int PORTS = 5
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        lane_valid [16],
  input  logic [3:0]  lane_bank [16],
  input  logic [4:0]  lane_address [16],
  input  logic [7:0]  lane_value [16],
  input  logic        group_slot,
  input  logic        group_last,
  input  logic        group_drop,
  input  logic [1:0]  group_gen,
  input  logic [3:0]  group_code_log,
  input  logic [1:0]  group_mode,
  input  logic [13:0] group_e,

  output logic [2:0]  write_count [16],
  output logic [4:0]  write_address [16][PORTS],
  output logic [7:0]  write_value [16][PORTS],
  output logic [1:0]  write_gen,
  output logic        write_save,
  output logic        write_drop,
  output logic [3:0]  write_code_log,
  output logic [1:0]  write_mode,
  output logic [13:0] write_e
);

  // rank of each lane among the earlier lanes of its bank
  logic [15:0] bank_hot [16];
  logic [3:0]  rank [16];
  logic [4:0]  bank_load [16];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      bank_hot[lane] = (group_slot && lane_valid[lane]) ? (16'd1 << lane_bank[lane]) : 16'd0;
    end
    for (int lane = 0; lane < 16; lane++) begin
      rank[lane] = 4'd0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        rank[lane] = rank[lane] + {3'd0, bank_hot[earlier][lane_bank[lane]]};
      end
    end
    for (int bank = 0; bank < 16; bank++) begin
      bank_load[bank] = 5'd0;
      for (int lane = 0; lane < 16; lane++) begin
        bank_load[bank] = bank_load[bank] + {4'd0, bank_hot[lane][bank]};
      end
    end
  end

  logic [15:0][15:0] routed_hot;
  logic [15:0][2:0]  routed_rank;
  logic [15:0][4:0]  routed_address;
  logic [15:0][7:0]  routed_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int lane = 0; lane < 16; lane++) begin
        routed_hot[lane] <= 16'd0;
      end
      for (int bank = 0; bank < 16; bank++) begin
        write_count[bank] <= 3'd0;
      end
      write_save <= 1'b0;
      write_drop <= 1'b0;
    end else begin
      for (int lane = 0; lane < 16; lane++) begin
        routed_hot[lane] <= bank_hot[lane];
      end
      for (int bank = 0; bank < 16; bank++) begin
        write_count[bank] <= 3'(bank_load[bank]);
      end
      write_save <= group_slot && group_last;
      write_drop <= group_slot && group_drop;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      routed_rank[lane] <= 3'(rank[lane]);
      routed_address[lane] <= lane_address[lane];
      routed_value[lane] <= lane_value[lane];
    end
    if (group_slot) begin
      write_gen <= group_gen;
      write_code_log <= group_code_log;
      write_mode <= group_mode;
      write_e <= group_e;
    end
  end

  // port p of bank b takes the lane of rank p in that bank, as a flat AND-OR select
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      for (int port = 0; port < PORTS; port++) begin
        write_address[bank][port] = 5'd0;
        write_value[bank][port] = 8'd0;
        for (int lane = port; lane < 16; lane++) begin
          if (routed_hot[lane][bank] && routed_rank[lane] == 3'(port)) begin
            write_address[bank][port] = write_address[bank][port] | routed_address[lane];
            write_value[bank][port] = write_value[bank][port] | routed_value[lane];
          end
        end
      end
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_port_check
    port_bound: assert property (@(posedge clk) disable iff (reset) bank_load[bank] <= 5'(PORTS));
  end

endmodule
