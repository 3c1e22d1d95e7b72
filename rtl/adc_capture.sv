// ADC double data rate capture

module adc_capture
  import helmsman_pkg::*;
(
  input  logic                        clk_sample,
  input  logic                        rst_n,
  input  logic [ADC_WIDTH-1:0]        adc_data,
  output logic signed [ADC_WIDTH-1:0] sample_i,
  output logic signed [ADC_WIDTH-1:0] sample_q
);

  logic                 clk_inverted;
  logic [ADC_WIDTH-1:0] q_falling;

  // Capture Q on the falling edge with a rising-edge flop, because the scan flops of the kit are rising-edge only
  assign clk_inverted = ~clk_sample;

  always_ff @(posedge clk_inverted or negedge rst_n) begin
    if (!rst_n) begin
      q_falling <= '0;
    end else begin
      q_falling <= adc_data;
    end
  end

  // Pair I of rising edge n with Q of the falling edge before it
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= adc_data;
      sample_q <= q_falling;
    end
  end

endmodule
