// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 40.0;
  localparam int EXTRA_CYCLES = 16;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;
  wire        dac_clk;
  wire  [9:0] dac_data;
  wire        spi_miso;
  wire        sts_irq;
  wire        sts_tx_en;

  helmsman_chip dut (
    .adc_clk   (1'b0),
    .adc_data  (6'd0),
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
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_mode (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Shift clock at 25 MHz
  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  int latency [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][$];
  logic received [CHAINS][$];
  int errors [CHAINS];
  int compared [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int cycles;
  int failed;

  // Find the delay at which the received stream repeats the sent one
  function automatic int found_delay(int chain);
    for (int delay = 0; delay < received[chain].size(); delay++) begin
      bit equal = 1;
      int count = 0;
      for (int cycle = delay; cycle < received[chain].size() && equal; cycle++) begin
        equal = (received[chain][cycle] === (sent[chain][cycle - delay] ^ invert[chain]));
        count++;
      end
      if (equal && count >= 32) return delay;
    end
    return -1;
  endfunction

  initial begin
    // Read the chains' latencies, traced from the netlist
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("latency%0d=%%d", chain);
      if (!$value$plusargs(name, latency[chain])) $fatal(1, "scan_shift: no +latency%0d", chain);
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) invert[chain] = 0;
      if (2 * latency[chain] + EXTRA_CYCLES > cycles) cycles = 2 * latency[chain] + EXTRA_CYCLES;
      lfsr[chain] = 32'hACE1_0000 + chain * 32'h1357;
    end
    $display("scan_shift: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Load every chain with a pseudo-random pattern and shift it out, reading scan_out just after each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
        if (cycle >= latency[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - latency[chain]] ^ invert[chain])) begin
            if (errors[chain] < 5) begin
              $display("scan_shift: chain %0d cycle %0d: read %b, sent %b", chain, cycle, scan_out[chain],
                       sent[chain][cycle - latency[chain]]);
            end
            errors[chain]++;
          end
        end
      end
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
      if (cycle % 500 == 0) $display("scan_shift: cycle %0d of %0d", cycle, cycles);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] > 0) begin
        $display("PASS chain %0d: %0d bits out as shifted in, latency %0d cycles", chain, compared[chain], latency[chain]);
      end else begin
        int delay = found_delay(chain);
        failed++;
        $display("FAIL chain %0d: %0d of %0d bits wrong, %s (expected after %0d cycles)", chain, errors[chain],
                 compared[chain], delay < 0 ? "the pattern never appears" : $sformatf("the pattern appears after %0d cycles", delay),
                 latency[chain]);
      end
    end
    if (failed > 0) $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    else $display("scan_shift: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
