// Clock filter serial multiplier

module filter_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [33:0] multiplicand,
  input  logic [23:0]        multiplier,
  output logic               busy,
  output logic               done,
  output logic signed [57:0] product
);

  logic signed [33:0] operand;
  logic signed [34:0] upper;
  logic [23:0]        lower;
  logic [4:0]         count;
  logic signed [34:0] partial;

  // Add the multiplicand where the low bit is set
  assign partial = lower[0] ? upper + 35'(operand) : upper;

  // Shift right one bit a cycle, 24 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      upper <= '0;
      lower <= '0;
      count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        operand <= multiplicand;
        upper <= '0;
        lower <= multiplier;
        count <= 5'd23;
        busy <= 1'b1;
      end else if (busy) begin
        upper <= partial >>> 1;
        lower <= {partial[0], lower[23:1]};
        count <= count - 5'd1;
        if (count == 5'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign product = {upper[33:0], lower};

endmodule
