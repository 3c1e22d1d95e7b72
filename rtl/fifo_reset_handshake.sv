// FIFO unit reset handshake

module fifo_reset_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_request,
  input  logic peer_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic hold,
  output logic ready,
  output logic reset_seen
);

  logic peer_request_sync;
  logic peer_acknowledge_sync;
  logic request_drop_wait;
  logic hold_extend;

  // Synchronize the far side
  sync_cell u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_request),
    .q     (peer_request_sync)
  );

  sync_cell u_sync_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_acknowledge),
    .q     (peer_acknowledge_sync)
  );

  // Request side: raised by the own reset, dropped once the far side holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b1;
      request_drop_wait <= 1'b0;
    end else if (request && peer_acknowledge_sync) begin
      request <= 1'b0;
      request_drop_wait <= 1'b1;
    end else if (request_drop_wait && !peer_acknowledge_sync) begin
      request_drop_wait <= 1'b0;
    end
  end

  // Acknowledge side: follow the far request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= peer_request_sync;
    end
  end

  // Hold one cycle past the handshake, because the far request can arrive one cycle after its acknowledge drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_extend <= 1'b1;
    end else begin
      hold_extend <= request || request_drop_wait || acknowledge;
    end
  end

  assign hold = request || request_drop_wait || acknowledge || peer_request_sync || hold_extend;

  // Flag the first free cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      reset_seen <= 1'b0;
    end else begin
      ready <= !hold;
      reset_seen <= !hold && !ready;
    end
  end

endmodule
