// Gold code generator

module gold_generator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [5:0] code_number,
  input  logic       advance,
  output logic       chip
);

  logic [9:0] g1;
  logic [9:0] g2;
  logic       g1_feedback;
  logic       g2_feedback;

  // Feedback taps, bit 0 is stage 1
  assign g1_feedback = g1[2] ^ g1[9];
  assign g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1 <= 10'h3FF;
      g2 <= 10'h3FF;
    end else if (load) begin
      g1 <= 10'h3FF;
      g2 <= 10'h3FF ^ {code_number, 4'b0000};
    end else if (advance) begin
      g1 <= {g1[8:0], g1_feedback};
      g2 <= {g2[8:0], g2_feedback};
    end
  end

  assign chip = g1[9] ^ g2[9];

endmodule
