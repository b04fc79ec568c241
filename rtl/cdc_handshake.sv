module cdc_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_data,
  input  logic             target_clk,
  input  logic             target_reset,
  output logic [WIDTH-1:0] target_data
);

  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] held_data;

  // source side
  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (source_clk),
    .reset (source_reset),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // the held word has no reset, so a source reset never changes it while the target may be sampling it
  always_ff @(posedge source_clk) begin
    if (!source_reset && acknowledge_synced == request) begin
      held_data <= source_data;
    end
  end

  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      request <= 1'b0;
    end else if (acknowledge_synced == request) begin
      request <= !request;
    end
  end

  // target side
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (target_clk),
    .reset (target_reset),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge target_clk) begin
    if (target_reset) begin
      acknowledge <= 1'b0;
      target_data <= '0;
    end else if (request_synced != acknowledge) begin
      acknowledge <= request_synced;
      target_data <= held_data;
    end
  end

endmodule
