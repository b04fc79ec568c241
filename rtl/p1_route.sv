module p1_route #(
  parameter int PORTS = 5
) (
  input  logic        clk,
  input  logic        reset,

  input  logic [3:0]  lane_bank_low [16],
  input  logic [3:0]  lane_bank_high [16],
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

  // rank of each lane among the earlier lanes of its bank, and the load of each bank
  logic [3:0]  rank [16];
  logic [4:0]  bank_load [16];
  logic [1:0]  in_half [16];
  logic        same_bank;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      rank[lane] = 4'd0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        same_bank = (|(lane_bank_low[earlier] & lane_bank_low[lane])) && (|(lane_bank_high[earlier] & lane_bank_high[lane]));
        rank[lane] = rank[lane] + {3'd0, same_bank};
      end
      in_half[lane] = {|lane_bank_high[lane][3:2], |lane_bank_high[lane][1:0]};
    end
    for (int bank = 0; bank < 16; bank++) begin
      bank_load[bank] = 5'd0;
      for (int lane = 0; lane < 16; lane++) begin
        bank_load[bank] = bank_load[bank] + {4'd0, lane_bank_low[lane][bank % 4] && lane_bank_high[lane][bank / 4]};
      end
    end
  end

  // the slot is applied last, because it reaches every lane and bank
  logic [15:0][3:0] routed_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int lane = 0; lane < 16; lane++) begin
        routed_low[lane] <= 4'd0;
      end
      for (int bank = 0; bank < 16; bank++) begin
        write_count[bank] <= 3'd0;
      end
      write_save <= 1'b0;
      write_drop <= 1'b0;
    end else begin
      for (int lane = 0; lane < 16; lane++) begin
        routed_low[lane] <= group_slot ? lane_bank_low[lane] : 4'd0;
      end
      for (int bank = 0; bank < 16; bank++) begin
        write_count[bank] <= group_slot ? 3'(bank_load[bank]) : 3'd0;
      end
      write_save <= group_slot && group_last;
      write_drop <= group_slot && group_drop;
    end
  end

  // Each quarter of the banks reads its own copy of the ranks, and each half its own copy of the lane fields,
  // so that no register drives all 16 banks. A copy holds rank 7, which no port takes, for lanes of other
  // quarters and zero for lanes of the other half, which also keeps synthesis from merging the copies.
  logic [15:0][2:0] quarter_rank [4];
  logic [15:0][4:0] half_address [2];
  logic [15:0][7:0] half_value [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        quarter_rank[quarter][lane] <= lane_bank_high[lane][quarter] ? 3'(rank[lane]) : 3'd7;
      end
      for (int half = 0; half < 2; half++) begin
        half_address[half][lane] <= in_half[lane][half] ? lane_address[lane] : 5'd0;
        half_value[half][lane] <= in_half[lane][half] ? lane_value[lane] : 8'd0;
      end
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
          if (routed_low[lane][bank % 4] && quarter_rank[bank / 4][lane] == 3'(port)) begin
            write_address[bank][port] = write_address[bank][port] | half_address[bank / 8][lane];
            write_value[bank][port] = write_value[bank][port] | half_value[bank / 8][lane];
          end
        end
      end
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_port_check
    port_bound: assert property (@(posedge clk) disable iff (reset) !group_slot || bank_load[bank] <= 5'(PORTS));
  end

endmodule
