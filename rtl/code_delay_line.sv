// Half-chip code delay line

module code_delay_line
  import helmsman_pkg::*;
#(
  parameter int START_BITS = $clog2(LAG_COUNT / 2 + 1)
) (
  input  logic                  clk_core,
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic                  load,
  input  logic [PEER_BITS-1:0]  code_number,
  input  logic                  shift,
  input  logic                  advance,
  input  logic                  start_valid,
  input  logic [START_BITS-1:0] start_halves,
  output logic [LAG_COUNT-1:0]  tap_valid,
  output logic [LAG_COUNT-1:0]  tap_chip
);

  localparam int FILL_TAPS = LAG_COUNT / 2;
  localparam int EARLY_CHIPS = LAG_COUNT / 4;

  logic                   chip;
  logic                   head_valid;
  logic                   tap_clk;
  logic [LAG_COUNT-1:1]   delay_valid;
  logic [LAG_COUNT-1:1]   delay_chip;
  logic [EARLY_CHIPS-1:0] early_chip;
  logic [LAG_COUNT-1:1]   fill_valid;
  logic [LAG_COUNT-1:1]   fill_chip;
  logic [9:0]             early_g1;
  logic [9:0]             early_g2;
  logic [START_BITS-1:0]  fill_offset;

  gold_generator #(
    .SKIP_LIMIT (EARLY_CHIPS)
  ) u_gold (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .load        (load),
    .code_number (code_number),
    .load_skip   (5'(start_halves >> 1)),
    .advance     (advance),
    .chip        (chip)
  );

  // First chips of the code, for the taps that a start inside the code fills at once
  always_comb begin
    early_g1 = 10'h3FF;
    early_g2 = 10'h3FF ^ {code_number, 4'b0000};
    for (int index = 0; index < EARLY_CHIPS; index++) begin
      early_chip[index] = early_g1[9] ^ early_g2[9];
      early_g1 = {early_g1[8:0], early_g1[2] ^ early_g1[9]};
      early_g2 = {early_g2[8:0], early_g2[1] ^ early_g2[2] ^ early_g2[5] ^ early_g2[7] ^ early_g2[8] ^ early_g2[9]};
    end
  end

  // Fill tap k with the chip that lag 0 had k half chips earlier, code((start_halves - k) / 2)
  always_comb begin
    fill_valid = '0;
    fill_chip = '0;
    for (int tap = 1; tap <= FILL_TAPS; tap++) begin
      fill_offset = start_halves - START_BITS'(tap);
      if (start_valid && START_BITS'(tap) <= start_halves) begin
        fill_valid[tap] = 1'b1;
        fill_chip[tap] = early_chip[fill_offset[$clog2(EARLY_CHIPS):1]];
      end
    end
  end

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
      delay_valid <= fill_valid;
      delay_chip <= fill_chip;
    end else begin
      head_valid <= start_valid;
      delay_valid <= {delay_valid[LAG_COUNT-2:1], head_valid};
      delay_chip <= {delay_chip[LAG_COUNT-2:1], chip};
    end
  end

  assign tap_valid = {delay_valid, head_valid};
  assign tap_chip = {delay_chip, chip};

endmodule
