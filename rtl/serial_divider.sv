// Serial restoring divider

module serial_divider #(
  parameter int DIVIDEND_WIDTH = 40,
  parameter int DIVISOR_WIDTH = 24,
  parameter int QUOTIENT_WIDTH = 17
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      busy,
  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  logic [DIVISOR_WIDTH:0]   remainder;
  logic [DIVISOR_WIDTH-1:0] denominator;
  logic [COUNT_WIDTH-1:0]   count;
  logic [DIVISOR_WIDTH+1:0] shifted;
  logic [DIVISOR_WIDTH+1:0] difference;
  logic                     fits;

  // Trial subtraction of one quotient bit
  assign shifted = {remainder, quotient[QUOTIENT_WIDTH-1]};
  assign difference = shifted - {2'b00, denominator};
  assign fits = !difference[DIVISOR_WIDTH+1];

  // The quotient register holds the low dividend bits and takes quotient bits from the right
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      denominator <= '0;
      quotient <= '0;
      count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        remainder <= (DIVISOR_WIDTH + 1)'(dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]);
        denominator <= divisor;
        quotient <= dividend[QUOTIENT_WIDTH-1:0];
        count <= COUNT_WIDTH'(QUOTIENT_WIDTH);
        busy <= 1'b1;
      end else if (busy) begin
        remainder <= fits ? difference[DIVISOR_WIDTH:0] : shifted[DIVISOR_WIDTH:0];
        quotient <= {quotient[QUOTIENT_WIDTH-2:0], fits};
        count <= count - 1'b1;
        if (count == COUNT_WIDTH'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
