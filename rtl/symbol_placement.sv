module symbol_placement (
  input  logic              clk,
  input  logic              reset,
  input  logic              start,
  input  logic [3:0]        available,
  input  logic [13:0][11:0] counts,
  input  logic [13:0]       uci,
  input  logic [3:0]        hop_symbol,
  input  logic [1:0][15:0]  shares,
  input  logic [4:0]        chunk_elements,
  output logic              done,
  output logic [13:0]       full,
  output logic [13:0]       partial,
  output logic [1:0][11:0]  quota,
  output logic [1:0][11:0]  spacing,
  output logic [1:0][11:0]  last_element,
  output logic [1:0][15:1]  pattern,
  output logic [1:0][4:0]   step
);

  logic             scanning;
  logic [3:0]       index;
  logic [1:0][15:0] remaining;
  logic [1:0]       found;
  logic [1:0]       dividing;
  logic [1:0]       finishing;
  logic [1:0][3:0]  rounds;
  logic [1:0][11:0] dividend;
  logic [1:0][11:0] elements;
  logic [1:0][11:0] remainder;

  // symbol fetch
  logic        fetch;
  logic        fetched;
  logic [3:0]  fetched_index;
  logic [11:0] fetched_count;
  logic        fetched_uci;
  logic        fetched_hop;

  assign fetch = scanning && (index < available);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      fetched <= 1'b0;
    end else begin
      fetched <= fetch;
    end
    fetched_index <= index;
    fetched_count <= counts[index];
    fetched_uci <= uci[index];
    fetched_hop <= (index >= hop_symbol);
  end

  logic wanted;
  logic covers;

  assign wanted = fetched && fetched_uci && (remaining[fetched_hop] != 16'd0) && (fetched_count != 12'd0);
  assign covers = (remaining[fetched_hop] >= {4'd0, fetched_count});

  // one restoring step a cycle
  logic [1:0][12:0] trial;
  logic [1:0][13:0] difference;
  logic [1:0][11:0] after;
  logic [1:0]       quotient_bit;

  // the borrow of the one subtraction is the comparison
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      trial[h] = {remainder[h], dividend[h][11]};
      difference[h] = {1'b0, trial[h]} - {2'b00, quota[h]};
      quotient_bit[h] = !difference[h][13];
      after[h] = quotient_bit[h] ? difference[h][11:0] : trial[h][11:0];
    end
  end

  // chunk marks and offset step
  // Bit 0 of a pattern (the mark at offset 0) is always set, so it is left out of every register
  // and the classifier adds it back. A register with no reset that only ever loads 1 is a
  // constant after synthesis but can hold 0 in the RTL.
  logic [1:0][15:0] multiples;
  logic [1:0][4:0]  residue;
  logic [1:0][15:0] is_spacing;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int m = 1; m <= 16; m++) begin
        is_spacing[h][m - 1] = (spacing[h] == 12'(m));
      end
      multiples[h] = 16'd1;
      for (int k = 1; k < 16; k++) begin
        for (int m = 1; m <= k; m++) begin
          if (k % m == 0) begin
            multiples[h][k] = multiples[h][k] | is_spacing[h][m - 1];
          end
        end
      end
      residue[h] = (spacing[h] > {7'd0, chunk_elements}) ? chunk_elements : 5'd0;
      for (int n = 1; n <= 16; n++) begin
        for (int m = 2; m < n; m++) begin
          if ((n == 4 || n == 5 || n == 8 || n == 16) && (n % m != 0) && (chunk_elements == 5'(n)) && is_spacing[h][m - 1]) begin
            residue[h] = 5'(n % m);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scanning <= 1'b0;
      found <= 2'b00;
      dividing <= 2'b00;
      finishing <= 2'b00;
    end else if (start) begin
      scanning <= 1'b1;
      found <= 2'b00;
      dividing <= 2'b00;
      finishing <= 2'b00;
    end else begin
      if (fetch && (index == 4'd13)) begin
        scanning <= 1'b0;
      end
      for (int h = 0; h < 2; h++) begin
        found[h] <= wanted && !covers && (fetched_hop == h[0]);
        if (found[h]) begin
          dividing[h] <= 1'b1;
        end else if (dividing[h] && (rounds[h] == 4'd11)) begin
          dividing[h] <= 1'b0;
        end
        finishing[h] <= dividing[h] && (rounds[h] == 4'd11);
      end
    end
  end

  // symbol scan
  always_ff @(posedge clk) begin
    if (start) begin
      index <= 4'd0;
      remaining <= shares;
      full <= 14'd0;
      partial <= 14'd0;
    end else begin
      if (fetch) begin
        index <= index + 4'd1;
      end
      if (wanted) begin
        if (covers) begin
          full[fetched_index] <= 1'b1;
          remaining[fetched_hop] <= remaining[fetched_hop] - {4'd0, fetched_count};
        end else begin
          partial[fetched_index] <= 1'b1;
          remaining[fetched_hop] <= 16'd0;
        end
      end
    end
  end

  // the last marked element (q - 1) d is M - r - d
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (wanted && !covers && (fetched_hop == h[0])) begin
        quota[h] <= remaining[fetched_hop][11:0];
        elements[h] <= fetched_count;
      end
      if (found[h]) begin
        dividend[h] <= elements[h];
        remainder[h] <= 12'd0;
        spacing[h] <= 12'd0;
        rounds[h] <= 4'd0;
      end else if (dividing[h]) begin
        dividend[h] <= {dividend[h][10:0], 1'b0};
        remainder[h] <= after[h];
        spacing[h] <= {spacing[h][10:0], quotient_bit[h]};
        rounds[h] <= rounds[h] + 4'd1;
      end
      if (finishing[h]) begin
        last_element[h] <= elements[h] - remainder[h] - spacing[h];
        pattern[h] <= multiples[h][15:1];
        step[h] <= residue[h];
      end
    end
  end

  assign done = !start && !scanning && !fetched && (found == 2'b00) && (dividing == 2'b00) && (finishing == 2'b00);

endmodule
