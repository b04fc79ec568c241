module lane_compress (
  input  logic [15:0][7:0] lanes,
  input  logic [15:0]      keep,
  output logic [15:0][7:0] dense,
  output logic [4:0]       count
);

  // lanes dropped below each lane
  logic [15:0][3:0] gap;

  logic [3:0] dropped;

  always_comb begin
    dropped = 4'd0;
    count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      gap[i] = dropped;
      dropped = dropped + {3'd0, !keep[i]};
      count = count + {4'd0, keep[i]};
    end
  end

  // shift down by one bit of the gap per level, lowest bit first, so no two lanes meet
  logic [4:0][31:0][7:0] value;
  logic [4:0][31:0]      present;
  logic [4:0][31:0][3:0] distance;

  always_comb begin
    value = '0;
    present = '0;
    distance = '0;
    for (int i = 0; i < 16; i++) begin
      value[0][i] = keep[i] ? lanes[i] : 8'd0;
      present[0][i] = keep[i];
      distance[0][i] = gap[i];
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 16; i++) begin
        if (present[s][i + (1 << s)] && distance[s][i + (1 << s)][s]) begin
          value[s + 1][i] = value[s][i + (1 << s)];
          present[s + 1][i] = 1'b1;
          distance[s + 1][i] = distance[s][i + (1 << s)];
        end else if (present[s][i] && !distance[s][i][s]) begin
          value[s + 1][i] = value[s][i];
          present[s + 1][i] = 1'b1;
          distance[s + 1][i] = distance[s][i];
        end else begin
          value[s + 1][i] = 8'd0;
          present[s + 1][i] = 1'b0;
          distance[s + 1][i] = 4'd0;
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      dense[i] = value[4][i];
    end
  end

endmodule
