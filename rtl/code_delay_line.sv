// Half-chip code delay line

module code_delay_line
  import helmsman_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic                  load,
  input  logic [PEER_BITS-1:0]  code_number,
  input  logic                  shift,
  input  logic                  advance,
  input  logic                  start_valid,
  output logic [LAG_COUNT-1:0]  tap_valid,
  output logic [LAG_COUNT-1:0]  tap_chip
);

  logic                 chip;
  logic                 head_valid;
  logic                 tap_clk;
  logic [LAG_COUNT-1:1] delay_valid;
  logic [LAG_COUNT-1:1] delay_chip;

  gold_generator u_gold (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .load        (load),
    .code_number (code_number),
    .advance     (advance),
    .chip        (chip)
  );

  // Clock the taps only when they move
  clock_gate u_tap_gate (
    .clk         (clk_core),
    .enable      (load || shift),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  // Tap 0 is the generator output itself, so it shows a new chip in the cycle the generator advances
  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      delay_valid <= '0;
      delay_chip <= '0;
    end else if (load) begin
      head_valid <= start_valid;
      delay_valid <= '0;
    end else begin
      head_valid <= start_valid;
      delay_valid <= {delay_valid[LAG_COUNT-2:1], head_valid};
      delay_chip <= {delay_chip[LAG_COUNT-2:1], chip};
    end
  end

  assign tap_valid = {delay_valid, head_valid};
  assign tap_chip = {delay_chip, chip};

endmodule
