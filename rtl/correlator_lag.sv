// Correlator lag

module correlator_lag
  import helmsman_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         scan_en,
  input  logic                         rst_n,
  input  logic signed [IQ_WIDTH-1:0]   sample_i,
  input  logic signed [IQ_WIDTH-1:0]   sample_q,
  input  logic                         sample_first,
  input  logic                         sample_accumulate,
  input  logic                         sample_dump,
  input  logic                         tap_valid,
  input  logic                         tap_chip,
  output logic signed [ACC_WIDTH-1:0]  sum_i,
  output logic signed [ACC_WIDTH-1:0]  sum_q,
  output logic signed [ACC_WIDTH-1:0]  shadow_i,
  output logic signed [ACC_WIDTH-1:0]  shadow_q
);

  logic                        contribute;
  logic                        negate;
  logic                        accumulator_enable;
  logic                        accumulator_clk;
  logic                        shadow_clk;
  logic signed [IQ_WIDTH-1:0]  addend_i;
  logic signed [IQ_WIDTH-1:0]  addend_q;
  logic signed [ACC_WIDTH-1:0] accumulator_i;
  logic signed [ACC_WIDTH-1:0] accumulator_q;
  logic signed [ACC_WIDTH-1:0] base_i;
  logic signed [ACC_WIDTH-1:0] base_q;

  // Add the sample, or its negation for chip value 1, while the tap is valid
  assign contribute = sample_accumulate && tap_valid;
  assign negate = contribute && tap_chip;
  assign addend_i = contribute ? sample_i ^ {IQ_WIDTH{negate}} : '0;
  assign addend_q = contribute ? sample_q ^ {IQ_WIDTH{negate}} : '0;

  // Start each slot from zero
  assign base_i = sample_first ? '0 : accumulator_i;
  assign base_q = sample_first ? '0 : accumulator_q;

  assign sum_i = base_i + ACC_WIDTH'(addend_i) + ACC_WIDTH'(negate);
  assign sum_q = base_q + ACC_WIDTH'(addend_q) + ACC_WIDTH'(negate);

  // Accumulators, clocked only for a contribution or a slot start
  assign accumulator_enable = contribute || sample_first;

  clock_gate u_accumulator_gate (
    .clk         (clk_core),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else begin
      accumulator_i <= sum_i;
      accumulator_q <= sum_q;
    end
  end

  // Shadow registers, loaded with the slot result at its last integrated sample
  clock_gate u_shadow_gate (
    .clk         (clk_core),
    .enable      (sample_dump),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_i <= '0;
      shadow_q <= '0;
    end else begin
      shadow_i <= sum_i;
      shadow_q <= sum_q;
    end
  end

endmodule
