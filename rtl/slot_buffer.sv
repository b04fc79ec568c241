module slot_buffer (
  input  logic         clk,
  input  logic         reset,

  input  logic         sb_write,
  input  logic [9:0]   sb_address,
  input  logic [255:0] sb_data,

  input  logic         prefetch_read,
  input  logic [9:0]   prefetch_address,
  output logic         prefetch_grant,
  output logic [255:0] prefetch_data,

  input  logic         p2_read,
  input  logic [9:0]   p2_address,
  output logic         p2_grant,
  output logic [255:0] p2_data,

  input  logic         sch_read,
  input  logic [9:0]   sch_address,
  output logic         sch_grant,
  output logic [255:0] sch_data
);

  localparam int BANKS = 4;

  logic [BANKS-1:0] write_bank;
  logic [BANKS-1:0] prefetch_bank;
  logic [BANKS-1:0] p2_bank;
  logic [BANKS-1:0] sch_bank;
  logic [BANKS-1:0] prefetch_win;
  logic [BANKS-1:0] p2_win;
  logic [BANKS-1:0] sch_win;
  logic [BANKS-1:0] prefetch_source;
  logic [BANKS-1:0] p2_source;
  logic [BANKS-1:0] sch_source;
  logic [255:0]     bank_data [BANKS];
  logic [7:0]       bank_row [BANKS];

  // bank requests
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_bank[b] = sb_write && sb_address[1:0] == b[1:0];
      prefetch_bank[b] = prefetch_read && prefetch_address[1:0] == b[1:0];
      p2_bank[b] = p2_read && p2_address[1:0] == b[1:0];
      sch_bank[b] = sch_read && sch_address[1:0] == b[1:0];
    end
  end

  // the ingress write wins its bank, then part 2, prefetch and UL-SCH in that order
  assign p2_win = p2_bank & ~write_bank;
  assign prefetch_win = prefetch_bank & ~write_bank & ~p2_bank;
  assign sch_win = sch_bank & ~write_bank & ~p2_bank & ~prefetch_bank;

  assign prefetch_grant = |prefetch_win;
  assign p2_grant = |p2_win;
  assign sch_grant = |sch_win;

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    // Below the write, each request's own bank match stands for its win, which it equals there, so that the
    // prefetch request, the latest of the four (place-a-5), passes one gate fewer on its way to the address.
    always_comb begin
      if (write_bank[b]) begin
        bank_row[b] = sb_address[9:2];
      end else if (p2_bank[b]) begin
        bank_row[b] = p2_address[9:2];
      end else if (prefetch_bank[b]) begin
        bank_row[b] = prefetch_address[9:2];
      end else begin
        bank_row[b] = sch_address[9:2];
      end
    end

    sram_256x256 u_bank (
      .clk        (clk),
      .enable     (write_bank[b] | p2_bank[b] | prefetch_bank[b] | sch_bank[b]),
      .write      (write_bank[b]),
      .address    (bank_row[b]),
      .write_data (sb_data),
      .read_data  (bank_data[b])
    );
  end

  // read data follows the bank that served each reader one cycle earlier
  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_source <= '0;
      p2_source <= '0;
      sch_source <= '0;
    end else begin
      prefetch_source <= prefetch_win;
      p2_source <= p2_win;
      sch_source <= sch_win;
    end
  end

  always_comb begin
    prefetch_data = '0;
    p2_data = '0;
    sch_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      prefetch_data = prefetch_data | ({256{prefetch_source[b]}} & bank_data[b]);
      p2_data = p2_data | ({256{p2_source[b]}} & bank_data[b]);
      sch_data = sch_data | ({256{sch_source[b]}} & bank_data[b]);
    end
  end

endmodule
