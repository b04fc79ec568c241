module ring_node (
  input  logic        clk,
  input  logic        reset,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [47:0] ring_out_data,

  output logic        ctrl_enable,
  input  logic [3:0]  status,
  input  logic [31:0] allocs,
  input  logic [31:0] crc_fails,
  input  logic [31:0] truncs
);

  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_ALLOCS = 8'h04;
  localparam logic [7:0] ADDRESS_CRC_FAILS = 8'h05;
  localparam logic [7:0] ADDRESS_TRUNCS = 8'h06;

  localparam logic [31:0] ID_VALUE = 32'h55434931;

  logic [1:0]  kind;
  logic [5:0]  hop_count;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic        accept;
  logic        access;
  logic        write_access;
  logic [31:0] scratch;
  logic [31:0] read_value;
  logic [47:0] packet_out;

  logic        output_full;
  logic        spare_full;
  logic [47:0] spare_data;
  logic        output_taken;

  assign kind = ring_in_data[47:46];
  assign hop_count = ring_in_data[45:40];
  assign address = ring_in_data[39:32];
  assign write_data = ring_in_data[31:0];

  assign accept = ring_in_valid && ring_in_ready;
  assign access = (kind == KIND_WRITE || kind == KIND_READ) && hop_count == 6'd0;
  assign write_access = accept && access && kind == KIND_WRITE;

  // registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_enable <= 1'b1;
      scratch <= '0;
    end else if (write_access) begin
      if (address == ADDRESS_CTRL) begin
        ctrl_enable <= write_data[0];
      end
      if (address == ADDRESS_SCRATCH) begin
        scratch <= write_data;
      end
    end
  end

  // value after the access
  always_comb begin
    read_value = '0;
    case (address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value = {31'd0, (kind == KIND_WRITE) ? write_data[0] : ctrl_enable};
      ADDRESS_SCRATCH: read_value = (kind == KIND_WRITE) ? write_data : scratch;
      ADDRESS_STATUS: read_value = {28'd0, status};
      ADDRESS_ALLOCS: read_value = allocs;
      ADDRESS_CRC_FAILS: read_value = crc_fails;
      ADDRESS_TRUNCS: read_value = truncs;
      default: read_value = '0;
    endcase
  end

  always_comb begin
    if (access) begin
      packet_out = {KIND_RESPONSE, 6'd0, address, read_value};
    end else if (kind == KIND_WRITE || kind == KIND_READ) begin
      packet_out = {kind, hop_count - 6'd1, address, write_data};
    end else begin
      packet_out = ring_in_data;
    end
  end

  // output register with a spare entry, so ring_in_ready comes from a register
  assign output_taken = output_full && ring_out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_full <= 1'b0;
      spare_full <= 1'b0;
    end else begin
      if (!output_full || output_taken) begin
        output_full <= spare_full || accept;
      end
      if (spare_full) begin
        spare_full <= !output_taken || accept;
      end else begin
        spare_full <= accept && output_full && !output_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!output_full || output_taken) begin
      ring_out_data <= spare_full ? spare_data : packet_out;
    end
    if (accept && (spare_full || (output_full && !output_taken))) begin
      spare_data <= packet_out;
    end
  end

  assign ring_in_ready = !spare_full;
  assign ring_out_valid = output_full;

endmodule
