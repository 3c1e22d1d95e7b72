// Shared 24x18 multiplier

module shared_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [3:0]         in_tag,
  input  logic signed [23:0] a,
  input  logic signed [17:0] b,
  output logic               out_valid,
  output logic [3:0]         out_tag,
  output logic signed [41:0] product
);

  logic               stage1_valid;
  logic [3:0]         stage1_tag;
  logic signed [23:0] stage1_a;
  logic signed [17:0] stage1_b;
  logic               stage2_valid;
  logic [3:0]         stage2_tag;
  logic signed [33:0] partial_low;
  logic signed [32:0] partial_high;

  // Register the operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_tag <= '0;
      stage1_a <= '0;
      stage1_b <= '0;
    end else begin
      stage1_valid <= in_valid;
      stage1_tag <= in_tag;
      if (in_valid) begin
        stage1_a <= a;
        stage1_b <= b;
      end
    end
  end

  // Form the two partial products, low nine bits of b unsigned
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_tag <= '0;
      partial_low <= '0;
      partial_high <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_tag <= stage1_tag;
      if (stage1_valid) begin
        partial_low <= stage1_a * $signed({1'b0, stage1_b[8:0]});
        partial_high <= stage1_a * $signed(stage1_b[17:9]);
      end
    end
  end

  // Add the partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      product <= '0;
    end else begin
      out_valid <= stage2_valid;
      out_tag <= stage2_tag;
      if (stage2_valid) begin
        product <= 42'(partial_low) + (42'(partial_high) <<< 9);
      end
    end
  end

endmodule
