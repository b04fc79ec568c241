`timescale 1ns/1ps
module reset_unknowns_bench;
  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg ring_in_valid = 1'b0;
  reg [47:0] ring_in_data = 48'd0;

  wire in_llr_ready;
  wire in_desc_ready;
  wire p2_valid;
  wire [4:0] p2_count;
  wire p2_last;
  wire [11:0] p2_tag;
  wire sch_valid;
  wire [4:0] sch_count;
  wire sch_last;
  wire [11:0] sch_tag;
  wire rpt_valid;
  wire rpt_crc_ok;
  wire [8:0] rpt_tag;
  wire ring_in_ready;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [15:0] scan_out;

  ucidmx dut (
    .clk (clk), .rst_n (rst_n), .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n),
    .scan_clk (1'b0), .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out),
    .in_llr_valid (1'b0), .in_llr_ready (in_llr_ready), .in_llr_data (128'd0), .in_llr_last (1'b0),
    .in_desc_valid (1'b0), .in_desc_ready (in_desc_ready), .in_desc_data (64'd0), .in_desc_last (1'b0),
    .p2_valid (p2_valid), .p2_ready (1'b1), .p2_data (), .p2_count (p2_count), .p2_last (p2_last), .p2_tag (p2_tag),
    .sch_valid (sch_valid), .sch_ready (1'b1), .sch_data (), .sch_count (sch_count), .sch_last (sch_last), .sch_tag (sch_tag),
    .rpt_valid (rpt_valid), .rpt_ready (1'b1), .rpt_payload (), .rpt_length (), .rpt_crc_ok (rpt_crc_ok), .rpt_cand (), .rpt_tag (rpt_tag),
    .ring_in_valid (ring_in_valid), .ring_in_ready (ring_in_ready), .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid), .ring_out_ready (1'b1), .ring_out_data (ring_out_data)
  );

  always #0.5 clk = ~clk;
  always #2 cfg_clk = ~cfg_clk;

  // control outputs
  // Handshakes must be known in every cycle. The fields that a beat carries
  // (count, last, tags, crc_ok, ring data) need only be known while their
  // valid is high, because a receiver ignores them otherwise.
  wire [6:0] handshake = {in_llr_ready, in_desc_ready, p2_valid, sch_valid, rpt_valid, ring_in_ready, ring_out_valid};
  wire [17:0] p2_fields = p2_valid ? {p2_count, p2_last, p2_tag} : 18'd0;
  wire [17:0] sch_fields = sch_valid ? {sch_count, sch_last, sch_tag} : 18'd0;
  wire [9:0] rpt_fields = rpt_valid ? {rpt_crc_ok, rpt_tag} : 10'd0;
  wire [47:0] ring_fields = ring_out_valid ? ring_out_data : 48'd0;
  wire [116:0] control = {handshake, p2_fields, sch_fields, rpt_fields, ring_fields, scan_out};

  integer errors = 0;
  integer samples = 0;
  reg checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      if (^control === 1'bx) begin
        if (errors < 10) $display("%0t ps: unknown control output %b", $time, control);
        errors = errors + 1;
      end
    end
  end

  initial begin
    // both resets for 16 ring cycles, then checked from the release on
    #64;
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;

    // one read of ID through the ring
    #100;
    @(negedge cfg_clk);
    ring_in_data = {2'd2, 6'd0, 8'h00, 32'd0};
    ring_in_valid = 1'b1;
    @(posedge cfg_clk);
    while (!ring_in_ready) @(posedge cfg_clk);
    @(negedge cfg_clk);
    ring_in_valid = 1'b0;

    #400;
    if (samples > 0 && errors == 0) $display("RESET UNKNOWNS PASS %0d cycles checked", samples);
    else $display("RESET UNKNOWNS FAIL %0d of %0d cycles with an unknown control output", errors, samples);
    $finish;
  end
endmodule
