module chunk_classifier #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 chunk_valid,
  output logic                 chunk_ready,
  input  logic [3:0]           chunk_symbol,
  input  logic                 chunk_hop,
  input  logic [11:0]          chunk_start,
  input  logic [4:0]           chunk_count,
  input  logic                 chunk_last,
  input  logic [TAG_WIDTH-1:0] chunk_tag,
  input  logic [13:0]          full,
  input  logic [13:0]          partial,
  input  logic [1:0][11:0]     spacing,
  input  logic [1:0][11:0]     last_element,
  input  logic [1:0][15:1]     pattern,
  input  logic [1:0][4:0]      step,
  input  logic [5:0]           llrs_per_element,
  output logic                 class_valid,
  input  logic                 class_ready,
  output logic [31:0]          class_bits,
  output logic [5:0]           class_count,
  output logic                 class_last,
  output logic [TAG_WIDTH-1:0] class_tag
);

  logic move;

  assign move = !class_valid || class_ready;
  assign chunk_ready = move;

  // placement of the chunk
  logic                 picked_valid;
  logic                 picked_first;
  logic [4:0]           picked_count;
  logic                 picked_last;
  logic [TAG_WIDTH-1:0] picked_tag;
  logic                 picked_full;
  logic                 picked_partial;
  logic [11:0]          picked_spacing;
  logic [4:0]           picked_step;
  logic [15:1]          picked_pattern;
  logic [12:0]          picked_reach;
  logic [5:0]           picked_llrs;

  always_ff @(posedge clk) begin
    if (move) begin
      picked_first <= (chunk_start == 12'd0);
      picked_count <= chunk_count;
      picked_last <= chunk_last;
      picked_tag <= chunk_tag;
      picked_full <= full[chunk_symbol];
      picked_partial <= partial[chunk_symbol];
      picked_spacing <= spacing[chunk_hop];
      picked_step <= step[chunk_hop];
      picked_pattern <= pattern[chunk_hop];
      picked_reach <= {1'b0, last_element[chunk_hop]} - {1'b0, chunk_start};
      picked_llrs <= llrs_per_element;
    end
  end

  // offset to the next mark
  logic [11:0] offset;
  logic [11:0] offset_now;
  logic [11:0] offset_next;

  assign offset_now = picked_first ? 12'd0 : offset;
  assign offset_next = (offset_now >= {7'd0, picked_step}) ? offset_now - {7'd0, picked_step} : offset_now + picked_spacing - {7'd0, picked_step};

  // element classes of the chunk
  logic [15:0] marks;
  logic [15:0] before_last;
  logic [15:0] in_chunk;
  logic [15:0] elements;

  // the pattern comes without its bit 0, which is always set
  always_comb begin
    marks = (offset_now < 12'd16) ? ({picked_pattern, 1'b1} << offset_now[3:0]) : 16'd0;
    for (int k = 0; k < 16; k++) begin
      before_last[k] = !picked_reach[12] && (picked_reach >= 13'(k));
      in_chunk[k] = (5'(k) < picked_count);
    end
    if (picked_full) begin
      elements = in_chunk;
    end else if (picked_partial) begin
      elements = marks & before_last & in_chunk;
    end else begin
      elements = 16'd0;
    end
  end

  logic                 staged_valid;
  logic [15:0]          staged_elements;
  logic [4:0]           staged_count;
  logic [5:0]           staged_llrs;
  logic                 staged_last;
  logic [TAG_WIDTH-1:0] staged_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      picked_valid <= 1'b0;
      staged_valid <= 1'b0;
      class_valid <= 1'b0;
    end else if (move) begin
      picked_valid <= chunk_valid;
      staged_valid <= picked_valid;
      class_valid <= staged_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move && picked_valid) begin
      offset <= offset_next;
    end
    if (move) begin
      staged_elements <= elements;
      staged_count <= picked_count;
      staged_llrs <= picked_llrs;
      staged_last <= picked_last;
      staged_tag <= picked_tag;
    end
  end

  // one class bit per LLR
  logic [31:0] spread;
  logic [5:0]  spread_count;

  always_comb begin
    spread = 32'd0;
    spread_count = 6'd0;
    case (staged_llrs)
      6'd2: begin
        for (int b = 0; b < 32; b++) begin
          spread[b] = staged_elements[b / 2];
        end
        spread_count = 6'({staged_count, 1'b0});
      end
      6'd4: begin
        for (int b = 0; b < 32; b++) begin
          spread[b] = staged_elements[b / 4];
        end
        spread_count = 6'({staged_count, 2'b00});
      end
      6'd6: begin
        for (int b = 0; b < 32; b++) begin
          spread[b] = staged_elements[b / 6];
        end
        spread_count = 6'({staged_count, 2'b00} + {staged_count, 1'b0});
      end
      6'd8: begin
        for (int b = 0; b < 32; b++) begin
          spread[b] = staged_elements[b / 8];
        end
        spread_count = 6'({staged_count, 3'b000});
      end
      6'd12: begin
        for (int b = 0; b < 32; b++) begin
          spread[b] = staged_elements[b / 12];
        end
        spread_count = 6'({staged_count, 3'b000} + {staged_count, 2'b00});
      end
      6'd16: begin
        for (int b = 0; b < 32; b++) begin
          spread[b] = staged_elements[b / 16];
        end
        spread_count = 6'({staged_count, 4'b0000});
      end
      6'd18: begin
        for (int b = 0; b < 32; b++) begin
          spread[b] = staged_elements[b / 18];
        end
        spread_count = 6'({staged_count, 4'b0000} + {staged_count, 1'b0});
      end
      6'd24: begin
        for (int b = 0; b < 32; b++) begin
          spread[b] = staged_elements[b / 24];
        end
        spread_count = 6'({staged_count, 4'b0000} + {staged_count, 3'b000});
      end
      default: begin
        for (int b = 0; b < 32; b++) begin
          spread[b] = staged_elements[b / 32];
        end
        spread_count = 6'({staged_count, 5'b00000});
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (move) begin
      class_bits <= spread;
      class_count <= spread_count;
      class_last <= staged_last;
      class_tag <= staged_tag;
    end
  end

endmodule
