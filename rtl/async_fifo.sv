// Dual-clock FIFO

module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_BITS = 4
) (
  input  logic             scan_en,
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_ready,
  output logic             wr_reset_seen,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic             rd_ready,
  output logic             rd_reset_seen
);

  localparam int DEPTH = 2 ** DEPTH_BITS;

  logic             wr_request;
  logic             wr_acknowledge;
  logic             wr_hold;
  logic             wr_side_ready;
  logic             rd_request;
  logic             rd_acknowledge;
  logic             rd_hold;
  logic             rd_side_ready;

  logic [DEPTH_BITS:0] wr_binary;
  logic [DEPTH_BITS:0] wr_gray;
  logic [DEPTH_BITS:0] wr_binary_next;
  logic [DEPTH_BITS:0] rd_gray_sync;
  logic                wr_active;
  logic                wr_pointer_full;
  logic                push;

  logic [DEPTH_BITS:0] rd_binary;
  logic [DEPTH_BITS:0] rd_gray;
  logic [DEPTH_BITS:0] rd_binary_next;
  logic [DEPTH_BITS:0] wr_gray_sync;
  logic                rd_active;
  logic                rd_pointer_empty;
  logic                pop;

  logic [WIDTH-1:0] memory [DEPTH];

  // Unit reset handshake, one end in each domain
  fifo_reset_handshake u_wr_handshake (
    .clk              (wr_clk),
    .rst_n            (wr_rst_n),
    .peer_request     (rd_request),
    .peer_acknowledge (rd_acknowledge),
    .request          (wr_request),
    .acknowledge      (wr_acknowledge),
    .hold             (wr_hold),
    .ready            (wr_side_ready),
    .reset_seen       (wr_reset_seen)
  );

  fifo_reset_handshake u_rd_handshake (
    .clk              (rd_clk),
    .rst_n            (rd_rst_n),
    .peer_request     (wr_request),
    .peer_acknowledge (wr_acknowledge),
    .request          (rd_request),
    .acknowledge      (rd_acknowledge),
    .hold             (rd_hold),
    .ready            (rd_side_ready),
    .reset_seen       (rd_reset_seen)
  );

  // Write side
  assign wr_active = wr_side_ready && !wr_hold;
  assign wr_pointer_full = wr_gray == {~rd_gray_sync[DEPTH_BITS:DEPTH_BITS-1], rd_gray_sync[DEPTH_BITS-2:0]};
  assign push = wr_en && wr_active && !wr_pointer_full;
  assign wr_binary_next = wr_binary + 1'b1;
  assign wr_full = wr_pointer_full || !wr_active;
  assign wr_ready = wr_active;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_hold) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Storage, one clock gate an entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (push && wr_binary[DEPTH_BITS-1:0] == entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= wr_data;
      end
    end

    assign memory[entry] = entry_data;
  end

  // Pointer synchronizers
  for (genvar bit_index = 0; bit_index <= DEPTH_BITS; bit_index++) begin : g_pointer_sync
    sync_cell u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_sync[bit_index])
    );

    sync_cell u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_sync[bit_index])
    );
  end

  // Read side
  assign rd_active = rd_side_ready && !rd_hold;
  assign rd_pointer_empty = rd_gray == wr_gray_sync;
  assign pop = rd_en && rd_active && !rd_pointer_empty;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_empty = rd_pointer_empty || !rd_active;
  assign rd_ready = rd_active;
  assign rd_data = memory[rd_binary[DEPTH_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_hold) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
