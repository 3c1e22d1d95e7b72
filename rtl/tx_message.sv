// Transmit message buffer

module tx_message
  import helmsman_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  // frame number and own slot starts
  input  logic [15:0] cur_frame,
  input  logic        frame_change,
  input  logic        slot_start,

  // next message from the measurement unit
  input  logic        msg_load,
  input  logic [63:0] msg_data,

  // differential state applied to the chips, status
  output logic        chip_sign,
  output logic [6:0]  bit_index,
  output logic        msg_pending
);

  logic [15:0] frame_work;
  logic [6:0]  remainder;
  logic [7:0]  remainder_shifted;
  logic [4:0]  mod_count;
  logic        mod_busy;
  logic [6:0]  frame_mod;
  logic [6:0]  burst_mod;

  logic        buffer_clk;
  logic        swap;
  logic [63:0] next_data;
  logic [63:0] current_data;
  logic [7:0]  current_crc;
  logic        current_valid;
  logic [79:0] current_word;
  logic [127:0] current_padded;
  logic        select_bit;
  logic [6:0]  bit_offset;

  // Frame number modulo 80, one dividend bit a cycle after each frame change, well within a frame
  assign remainder_shifted = {remainder, frame_work[15]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_work <= '0;
      remainder <= '0;
      mod_count <= '0;
      mod_busy <= 1'b0;
      frame_mod <= '0;
    end else if (frame_change) begin
      frame_work <= cur_frame;
      remainder <= '0;
      mod_count <= 5'd15;
      mod_busy <= 1'b1;
    end else if (mod_busy) begin
      frame_work <= {frame_work[14:0], 1'b0};
      if (remainder_shifted >= 8'd80) begin
        remainder <= 7'(remainder_shifted - 8'd80);
      end else begin
        remainder <= remainder_shifted[6:0];
      end
      mod_count <= mod_count - 5'd1;
      if (mod_count == 5'd0) begin
        mod_busy <= 1'b0;
        frame_mod <= (remainder_shifted >= 8'd80) ? 7'(remainder_shifted - 8'd80) : remainder_shifted[6:0];
      end
    end
  end

  // Bit number of a burst: the frame in which its first sample is computed, so a message loaded at
  // the start of a frame is already waiting when the own slot 0 burst of the next frame is computed
  assign burst_mod = frame_mod;

  // Next message becomes current at bit 0
  assign swap = slot_start && burst_mod == 7'd0;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (msg_load || swap),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // Double buffer; a swap takes the buffer as it was before a load in the same cycle
  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_data <= '0;
      msg_pending <= 1'b0;
      current_data <= '0;
      current_crc <= '0;
      current_valid <= 1'b0;
    end else begin
      if (swap) begin
        current_data <= next_data;
        current_crc <= crc8(next_data);
        current_valid <= msg_pending;
      end
      if (msg_load) begin
        next_data <= msg_data;
        msg_pending <= 1'b1;
      end else if (swap) begin
        msg_pending <= 1'b0;
      end
    end
  end

  // An empty period sends all-zero bits, which carry no sync word
  assign current_word = current_valid ? {SYNC_WORD, current_data, current_crc} : 80'd0;
  assign bit_offset = 7'd79 - burst_mod;
  assign current_padded = {48'd0, current_word};
  assign select_bit = swap ? (msg_pending && SYNC_WORD[7]) : current_padded[bit_offset];

  // Differential encoding, one bit a frame; bit 0 of a new message is the sync word's MSB
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_index <= '0;
      chip_sign <= 1'b0;
    end else if (slot_start) begin
      bit_index <= burst_mod;
      chip_sign <= chip_sign ^ select_bit;
    end
  end

  // CRC-8, polynomial 0x07, initial value 0, data MSB first
  function automatic logic [7:0] crc8(input logic [63:0] data);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'd0;
    for (int position = 63; position >= 0; position--) begin
      feedback = crc[7] ^ data[position];
      crc = {crc[6:0], 1'b0} ^ (feedback ? CRC_POLY : 8'd0);
    end
    return crc;
  endfunction

endmodule
