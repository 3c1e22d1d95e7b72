// Clock filter serial divider

module filter_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [55:0] dividend,
  input  logic [32:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [29:0] quotient
);

  logic [55:0] numerator;
  logic [32:0] remainder;
  logic [33:0] shifted;
  logic [34:0] difference;
  logic [29:0] result;
  logic        overflow;
  logic [5:0]  count;

  // Restoring division, one dividend bit a cycle, MSB first; the divisor must stay stable
  assign shifted = {remainder, numerator[55]};
  assign difference = {1'b0, shifted} - {2'b00, divisor};

  // Saturate at 2^30 - 1
  assign quotient = overflow ? 30'h3FFF_FFFF : result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator <= '0;
      remainder <= '0;
      result <= '0;
      overflow <= 1'b0;
      count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        numerator <= dividend;
        remainder <= '0;
        result <= '0;
        overflow <= 1'b0;
        count <= 6'd55;
        busy <= 1'b1;
      end else if (busy) begin
        numerator <= {numerator[54:0], 1'b0};
        if (!difference[34]) begin
          remainder <= difference[32:0];
        end else begin
          remainder <= shifted[32:0];
        end
        result <= {result[28:0], !difference[34]};
        overflow <= overflow || result[29];
        count <= count - 6'd1;
        if (count == 6'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
