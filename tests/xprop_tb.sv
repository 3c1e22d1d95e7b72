// Unknown outputs after reset

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 7.299;
  localparam real SAMPLE_PERIOD_NS = 25.0;
  localparam real RESET_NS = 250.0;
  localparam int SETTLE_CYCLES = 32;
  localparam int CHECK_CYCLES = 3000;

  logic       clk_core = 1'b0;
  logic       adc_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [5:0] adc_data = '0;
  wire        dac_clk;
  wire  [9:0] dac_data;
  wire        spi_miso;
  wire        sts_irq;
  wire        sts_tx_en;
  wire  [3:0] scan_out;

  helmsman_chip dut (
    .adc_clk   (adc_clk),
    .adc_data  (adc_data),
    .dac_clk   (dac_clk),
    .dac_data  (dac_data),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .pps_in    (1'b0),
    .sts_irq   (sts_irq),
    .sts_tx_en (sts_tx_en),
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .bist_mode (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out)
  );

  // Clocks: core at 137 MHz, ADC at 40 MHz
  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(SAMPLE_PERIOD_NS / 2) adc_clk = ~adc_clk;

  // Drive a changing ADC stream from reset on
  always @(posedge adc_clk or negedge adc_clk) adc_data <= adc_data + 6'd7;

  wire [17:0] outputs = {sts_irq, sts_tx_en, spi_miso, dac_clk, dac_data, scan_out};
  string names [18] = '{"sts_irq", "sts_tx_en", "spi_miso", "dac_clk", "dac_data[9]", "dac_data[8]", "dac_data[7]",
                        "dac_data[6]", "dac_data[5]", "dac_data[4]", "dac_data[3]", "dac_data[2]", "dac_data[1]",
                        "dac_data[0]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
  bit checking = 0;
  int errors = 0;

  // Name every output bit that is not 0 or 1
  task automatic report_unknown(string where);
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      if ($isunknown(outputs[17 - bit_index])) begin
        if (errors < 20) $display("xprop: %s is %b at %0t (%s)", names[bit_index], outputs[17 - bit_index], $time, where);
        errors++;
      end
    end
  endtask

  // Check every change of an output, and every core cycle
  always @(outputs) if (checking && $isunknown(outputs)) report_unknown("on a change");
  always @(posedge clk_core) if (checking && $isunknown(outputs)) report_unknown("at a core edge");

  initial begin
    // Start from X with the clocks running, and hold rst_n low for its minimum length
    $timeformat(-9, 1, " ns", 0);
    $display("xprop: rst_n low for %0.0f ns", RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    $display("xprop: rst_n released at %0t, checking from %0d core cycles on", $time, SETTLE_CYCLES);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    #1;
    checking = 1;
    report_unknown("at the start");
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle += 500) begin
      repeat (500) @(posedge clk_core);
      $display("xprop: %0d core cycles checked, %0d unknown output readings", cycle + 500, errors);
    end

    if (errors > 0) $error("xprop: %0d unknown output bits after reset", errors);
    else $display("xprop: every control output known for %0d core cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
