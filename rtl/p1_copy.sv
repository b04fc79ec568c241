module p1_copy (
  input  logic          clk,
  input  logic          reset,

  input  logic          start,
  input  logic [3:0]    code_log,
  input  logic [1:0]    mode,
  input  logic [13:0]   e_total,
  input  logic [4095:0] snapshot,
  output logic          ready,
  output logic          released,

  output logic          cw_valid,
  output logic          cw_half,
  input  logic          cw_done,
  input  logic          ch_read,
  input  logic [7:0]    ch_address,
  output logic [31:0]   ch_data
);

  localparam logic [1:0] MODE_PUNCTURING = 2'd1;
  localparam logic [1:0] MODE_SHORTENING = 2'd2;

  // sub-block interleaver pattern P of TS 38.212, section 5.4.1.1, inverted
  localparam logic [4:0] PATTERN_INVERSE [32] = '{
    5'd0, 5'd1, 5'd2, 5'd4, 5'd3, 5'd5, 5'd6, 5'd7,
    5'd8, 5'd10, 5'd12, 5'd14, 5'd16, 5'd18, 5'd20, 5'd22,
    5'd9, 5'd11, 5'd13, 5'd15, 5'd17, 5'd19, 5'd21, 5'd23,
    5'd24, 5'd25, 5'd26, 5'd28, 5'd27, 5'd29, 5'd30, 5'd31
  };

  logic       stall;
  logic       write_now;

  // word counter in codeword order
  logic       active;
  logic [6:0] word;
  logic [6:0] last_word;
  logic       half;
  logic [3:0] shift;
  logic       short_mode;
  logic [13:0] short_from;
  logic       puncture_mode;
  logic [8:0] puncture_below;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      half <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (active && !stall && word == last_word) begin
      active <= 1'b0;
      half <= !half;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word <= 7'd0;
      last_word <= 7'((10'd1 << code_log) / 10'd4 - 10'd1);
      shift <= code_log - 4'd5;
      short_mode <= mode == MODE_SHORTENING;
      short_from <= e_total;
      puncture_mode <= mode == MODE_PUNCTURING;
      puncture_below <= 9'((10'd1 << code_log) - 10'(e_total));
    end else if (active && !stall) begin
      word <= word + 7'd1;
    end
  end

  // buffer position of d(4w + q): n = P^-1(m / B) B + m mod B, with B = N/32
  logic [8:0] lane_position [4];
  logic       lane_short [4];
  logic       lane_empty [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [8:0] codeword_index;
      codeword_index = {word, 2'(lane)};
      lane_position[lane] = 9'({4'd0, PATTERN_INVERSE[5'(codeword_index >> shift)]} << shift) | (codeword_index & 9'((10'd1 << shift) - 10'd1));
      lane_short[lane] = short_mode && {5'd0, lane_position[lane]} >= short_from;
      lane_empty[lane] = puncture_mode && lane_position[lane] < puncture_below;
    end
  end

  logic        read_valid;
  logic        read_last;
  logic [7:0]  read_address;
  logic [3:0][15:0] read_bank;
  logic [3:0][31:0] read_row;
  logic [3:0]       read_short;
  logic [3:0]       read_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (!stall) begin
      read_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      read_last <= word == last_word;
      read_address <= {half, word};
      for (int lane = 0; lane < 4; lane++) begin
        read_bank[lane] <= 16'd1 << lane_position[lane][3:0];
        read_row[lane] <= 32'd1 << lane_position[lane][8:4];
        read_short[lane] <= lane_short[lane];
        read_empty[lane] <= lane_empty[lane];
      end
    end
  end

  // lane q reaches n = q mod 4 for N of 128 and more, n = q mod 2 for N of 64, and any n for N of 32
  logic [31:0] gathered;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0] value;
      value = 8'd0;
      for (int entry = 0; entry < 512; entry++) begin
        if (entry % 4 == lane || (entry < 64 && entry % 2 == lane % 2) || entry < 32) begin
          if (read_bank[lane][entry % 16] && read_row[lane][entry / 16]) begin
            value = value | snapshot[8 * entry +: 8];
          end
        end
      end
      if (read_short[lane]) begin
        gathered[8 * lane +: 8] = 8'd127;
      end else if (read_empty[lane]) begin
        gathered[8 * lane +: 8] = 8'd0;
      end else begin
        gathered[8 * lane +: 8] = value;
      end
    end
  end

  logic        write_valid;
  logic        write_last;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else if (!stall) begin
      write_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      write_last <= read_last;
      write_address <= read_address;
      write_data <= gathered;
    end
  end

  // the decoder's read always wins the port
  assign stall = write_valid && ch_read;
  assign write_now = write_valid && !ch_read;
  assign released = read_valid && read_last && !stall;

  sram_256x32 u_channel_memory (
    .clk         (clk),
    .enable      (ch_read || write_now),
    .write       (write_now),
    .address     (ch_read ? ch_address : write_address),
    .write_data  (write_data),
    .read_data   (ch_data)
  );

  // complete halves, oldest first
  logic [1:0] complete;

  always_ff @(posedge clk) begin
    if (reset) begin
      complete <= 2'd0;
      cw_half <= 1'b0;
    end else begin
      complete <= complete + {1'b0, write_now && write_last} - {1'b0, cw_done};
      if (cw_done) begin
        cw_half <= !cw_half;
      end
    end
  end

  assign cw_valid = complete != 2'd0;
  assign ready = !active && !read_valid && !write_valid && complete != 2'd2;

endmodule
