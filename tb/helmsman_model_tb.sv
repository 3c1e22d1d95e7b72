// Reference model self-check

`timescale 1ns / 1ps

module helmsman_model_tb;

  import helmsman_pkg::*;
  import helmsman_model_pkg::*;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("check failed: %s", message);
      errors++;
    end
  endtask

  // Clocks
  logic adc_clk = 0;
  always #12.5 adc_clk = ~adc_clk;

  logic [5:0] adc_data;
  logic [9:0] dac_data = '0;
  logic sts_tx_en = 0;

  adc_source adc (
    .adc_clk (adc_clk),
    .adc_data(adc_data)
  );

  dac_monitor dac (
    .dac_clk       (adc_clk),
    .dac_data      (dac_data),
    .sts_tx_en     (sts_tx_en),
    .bist_mode_view(1'b0)
  );

  // Capture as the chip does
  logic [5:0] captured_q;
  int captured_i_values[longint];
  int captured_q_values[longint];
  always @(negedge adc_clk)
    captured_q = adc_data;
  always @(posedge adc_clk) begin
    #0.1;
    captured_i_values[adc.sample] = int'($signed(adc_data));
    captured_q_values[adc.sample] = int'($signed(captured_q));
  end

  // Correlate one burst at a delay in chips from the slot start
  function automatic void correlate(input peer_signal signal, input logic [CODE_LENGTH-1:0] chips, input longint slot_start,
                                    input real delay, input int length, output real sum_i, output real sum_q);
    real position;
    int chip;
    real angle;
    real sign;
    sum_i = 0.0;
    sum_q = 0.0;
    for (int k = 0; k < length; k++) begin
      position = real'(k) * CHIPS_PER_SAMPLE - delay;
      if (position < 0.0)
        continue;
      chip = int'($floor(position)) % CODE_LENGTH;
      sign = chips[chip] ? -1.0 : 1.0;
      angle = 2.0 * PI * (signal.carrier_freq * real'(slot_start + k) + signal.carrier_phase);
      sum_i += sign * (captured_i_values[slot_start + k] * $cos(angle) + captured_q_values[slot_start + k] * $sin(angle));
      sum_q += sign * (captured_q_values[slot_start + k] * $cos(angle) - captured_i_values[slot_start + k] * $sin(angle));
    end
  endfunction

  // Transmit model driving the monitor
  task automatic transmit(input int code_number, input logic [31:0] carr_freq, input int frames, input logic [79:0] bits,
                          input int frame_samples, input int int_len);
    logic [CODE_LENGTH-1:0] chips;
    logic [31:0] phase;
    logic [63:0] position;
    bit state;
    int sign;
    chips = gold_code(code_number);
    phase = 32'h1234_5678 & 32'hFF00_0000;
    state = 0;
    for (int frame = 0; frame < frames; frame++) begin
      state = state ^ bits[79 - frame];
      for (int k = 0; k < frame_samples; k++) begin
        @(posedge adc_clk);
        if (k < int_len) begin
          position = 64'(k) * 64'(CODE_FREQ_NOMINAL);
          sign = (chips[position[63:32] % CODE_LENGTH] ^ state) ? -1 : 1;
          sts_tx_en = 1;
          dac_data = 10'(sign * sin_table10(int'(phase[31:24])));
          @(negedge adc_clk);
          dac_data = 10'(sign * cos_table10(int'(phase[31:24])));
        end else begin
          sts_tx_en = 0;
          dac_data = '0;
          @(negedge adc_clk);
        end
        phase = phase + carr_freq;
      end
    end
  endtask

  initial begin
    logic [CODE_LENGTH-1:0] codes[4];
    int correlation;
    int peak;
    peer_signal signal;
    real sum_i;
    real sum_q;
    real best;
    real best_delay;
    real power;
    logic [79:0] bits;
    logic [79:0] decoded;
    real previous;
    logic [79:0] states;

    // Gold code family: peak 1023, other values -65, -1 or 63
    $display("model: gold codes");
    for (int c = 0; c < 4; c++)
      codes[c] = gold_code(c * 17);
    for (int a = 0; a < 4; a++) begin
      for (int b = a; b < 4; b++) begin
        for (int shift = 0; shift < CODE_LENGTH; shift += 31) begin
          correlation = 0;
          for (int k = 0; k < CODE_LENGTH; k++)
            correlation += (codes[a][k] ^ codes[b][(k + shift) % CODE_LENGTH]) ? -1 : 1;
          if (a == b && shift == 0)
            check(correlation == CODE_LENGTH, $sformatf("code %0d peak %0d", a, correlation));
          else
            check(correlation == -65 || correlation == -1 || correlation == 63,
                  $sformatf("codes %0d %0d shift %0d correlate %0d", a, b, shift, correlation));
        end
      end
    end

    // CRC-8 of the ASCII digits 1 to 8
    $display("model: crc");
    check(crc8(64'h3132_3334_3536_3738) == 8'hC7, $sformatf("crc8 %h", crc8(64'h3132_3334_3536_3738)));
    check(cos_table10(0) == 480 && sin_table10(64) == 480 && cos_table10(128) == -480, "transmit table");

    // Peer signal: delay and message
    $display("model: peer signal");
    signal = new(1, 5);
    signal.frame_slots = 4;
    signal.slot_len = 256;
    signal.int_len = 192;
    signal.frame_start = 1000.0;
    signal.delay_samples = 21.3;
    signal.carrier_freq = 0.0021;
    signal.carrier_phase = 0.3;
    signal.amplitude = 10.0;
    bits = message_frame(report_data(7, 123, 32'h0003_A7C0));
    signal.messages.push_back('{start_frame: 2, bits: bits});
    adc.add_peer(signal);
    wait (adc.sample > 1000 + 1024 * 84);
    best = 0.0;
    best_delay = 0.0;
    for (int step = 0; step < 80; step++) begin
      correlate(signal, signal.chips, 1000 + 256, real'(step) * 0.125, 192, sum_i, sum_q);
      power = sum_i * sum_i + sum_q * sum_q;
      if (power > best) begin
        best = power;
        best_delay = real'(step) * 0.125;
      end
    end
    check(best_delay > 21.3 * CHIPS_PER_SAMPLE - 0.2 && best_delay < 21.3 * CHIPS_PER_SAMPLE + 0.2,
          $sformatf("correlation peak at %0.3f chips, expected %0.3f", best_delay, 21.3 * CHIPS_PER_SAMPLE));
    previous = 1.0;
    for (int frame = 2; frame < 82; frame++) begin
      correlate(signal, signal.chips, 1000 + frame * 1024 + 256, 21.3 * CHIPS_PER_SAMPLE, 192, sum_i, sum_q);
      if (frame == 2)
        correlate(signal, signal.chips, 1000 + 1024 + 256, 21.3 * CHIPS_PER_SAMPLE, 192, previous, power);
      decoded[81 - frame] = (sum_i < 0.0) ^ (previous < 0.0);
      previous = sum_i;
    end
    check(decoded == bits, $sformatf("message decoded %h, sent %h", decoded, bits));

    // Transmit model against the monitor
    $display("model: transmit monitor");
    adc.clear_peers();
    dac.set_code(9);
    dac.carr_freq = 32'h0300_0000;
    dac.int_len = 100;
    dac.exact = 1;
    dac.enabled = 1;
    transmit(9, 32'h0300_0000, 80, bits, 160, 100);
    @(posedge adc_clk);
    #1;
    dac.enabled = 0;
    check(dac.bursts == 80 && dac.errors == 0 && dac.idle_errors == 0,
          $sformatf("monitor saw %0d bursts, %0d errors", dac.bursts, dac.errors));
    for (int k = 0; k < 80; k++)
      states[79 - k] = dac.burst_states[k];
    for (int k = 0; k < 80; k++)
      decoded[79 - k] = (k == 0) ? states[79] : states[79 - k] ^ states[80 - k];
    check(decoded[78:0] == bits[78:0], $sformatf("monitor decoded %h, sent %h", decoded, bits));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
