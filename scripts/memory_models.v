// Read data are valid only in the cycle after an access and unknown
// otherwise, as in the kit's models. A write replaces the word, where the
// kit's models OR it into the old one.
module memory_model #(parameter WORDS = 256, parameter BITS = 256, parameter ADDRESS_BITS = 8) (
  input                     clk,
  input                     ce_in,
  input                     we_in,
  input  [ADDRESS_BITS-1:0] addr_in,
  input  [BITS-1:0]         wd_in,
  output reg [BITS-1:0]     rd_out
);
  reg [BITS-1:0] words [0:WORDS-1];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) words[addr_in] <= wd_in;
      rd_out <= words[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end
endmodule

module fakeram7_256x256 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [255:0] wd_in, output [255:0] rd_out);
  memory_model #(256, 256, 8) u_memory (clk, ce_in, we_in, addr_in, wd_in, rd_out);
endmodule

module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in, output [127:0] rd_out);
  memory_model #(256, 128, 8) u_memory (clk, ce_in, we_in, addr_in, wd_in, rd_out);
endmodule

module fakeram7_256x32 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [31:0] wd_in, output [31:0] rd_out);
  memory_model #(256, 32, 8) u_memory (clk, ce_in, we_in, addr_in, wd_in, rd_out);
endmodule

module fakeram7_128x64 (input clk, input ce_in, input we_in, input [6:0] addr_in, input [63:0] wd_in, output [63:0] rd_out);
  memory_model #(128, 64, 7) u_memory (clk, ce_in, we_in, addr_in, wd_in, rd_out);
endmodule
