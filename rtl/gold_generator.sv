// Gold code generator

module gold_generator #(
  parameter int SKIP_LIMIT = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [5:0] code_number,
  input  logic [4:0] load_skip,
  input  logic       advance,
  output logic       chip
);

  logic [9:0] g1;
  logic [9:0] g2;
  logic       g1_feedback;
  logic       g2_feedback;
  logic [9:0] start_g1;
  logic [9:0] start_g2;

  // Feedback taps, bit 0 is stage 1
  assign g1_feedback = g1[2] ^ g1[9];
  assign g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];

  // Start state, advanced by load_skip chips for a replica that starts inside the code
  always_comb begin
    start_g1 = 10'h3FF;
    start_g2 = 10'h3FF ^ {code_number, 4'b0000};
    for (int step = 0; step < SKIP_LIMIT; step++) begin
      if (5'(step) < load_skip) begin
        start_g1 = {start_g1[8:0], start_g1[2] ^ start_g1[9]};
        start_g2 = {start_g2[8:0], start_g2[1] ^ start_g2[2] ^ start_g2[5] ^ start_g2[7] ^ start_g2[8] ^ start_g2[9]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1 <= 10'h3FF;
      g2 <= 10'h3FF;
    end else if (load) begin
      g1 <= start_g1;
      g2 <= start_g2;
    end else if (advance) begin
      g1 <= {g1[8:0], g1_feedback};
      g2 <= {g2[8:0], g2_feedback};
    end
  end

  assign chip = g1[9] ^ g2[9];

endmodule
