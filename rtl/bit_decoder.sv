// Message bit decoder and entry check

module bit_decoder
  import helmsman_pkg::*;
(
  input  logic [MESSAGE_BITS-2:0] history,
  input  logic                    prompt_sign,
  input  logic                    previous_sign,
  output logic [MESSAGE_BITS-2:0] history_next,
  output logic                    entry_match
);

  logic [MESSAGE_BITS-1:0] window;
  logic [7:0]              crc;

  // Differential bit: a sign change from the peer's previous slot is a one
  assign window = {history, prompt_sign ^ previous_sign};
  assign history_next = window[MESSAGE_BITS-2:0];

  // CRC-8 over the 64 data bits, most significant first
  always_comb begin
    crc = 8'h00;
    for (int bit_index = 71; bit_index >= 8; bit_index--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ window[bit_index]) ? CRC_POLY : 8'h00);
    end
  end

  assign entry_match = (window[79:72] == SYNC_WORD) && (crc == window[7:0]);

endmodule
