// DAC output monitor

`timescale 1ns / 1ps

module dac_monitor
  import helmsman_pkg::*, helmsman_model_pkg::*;
(
  input  logic       dac_clk,
  input  logic [9:0] dac_data,
  input  logic       sts_tx_en,
  input  logic       bist_mode_view
);

  // Expected transmit parameters, set by the test
  logic [CODE_LENGTH-1:0] own_chips;
  logic [31:0] code_freq = CODE_FREQ_NOMINAL;
  logic [31:0] carr_freq = 32'h0;
  int int_len = 192;
  bit exact = 1;
  bit steered = 0;
  bit enabled = 0;

  // Table indices that a sample at the full code step adds to the carrier, and the carrier
  // steering applied since the reference burst, both set by the test
  int carr_steer_step = 0;
  int carrier_offset = 0;

  // Burst records
  longint burst_starts[$];
  int burst_lengths[$];
  bit burst_states[$];
  int bursts;
  int errors;
  int idle_errors;
  int steered_errors;
  int steered_bursts;
  real steered_starts[$];
  int steered_missing[$];

  // Latest steered burst, kept for a chip by chip check
  int steered_in_phase[$];
  int steered_quadrature[$];
  int steered_index;
  int steered_step;
  int steered_carrier[$];

  // Current burst
  int in_phase_samples[$];
  int quadrature_samples[$];
  longint current_start;
  bit in_burst;
  bit waiting_idle;
  longint rising_sample;

  // Carrier reference of the first burst
  bit have_reference;
  longint reference_sample;
  int reference_index;

  // Sample clock edge times supplied by the bench
  real edge_time = 0.0;
  longint edge_sample = 0;

  initial begin
    own_chips = gold_code(0);
    bursts = 0;
    errors = 0;
    steered_errors = 0;
    steered_bursts = 0;
    idle_errors = 0;
    in_burst = 0;
    waiting_idle = 0;
    have_reference = 0;
  end

  function void set_code(int code_number);
    own_chips = gold_code(code_number);
  endfunction

  // Stop watching, dropping a burst in progress
  function void pause();
    enabled = 0;
    in_burst = 0;
  endfunction

  // Watch again from the next idle sample, with a new carrier reference
  function void resume();
    have_reference = 0;
    in_burst = 0;
    waiting_idle = 1;
    enabled = 1;
  endfunction

  // Bench sample number of a time
  function longint sample_at(real when);
    return edge_sample + longint'($floor((when - edge_time) / SAMPLE_PERIOD_NS + 0.5));
  endfunction

  // Table index of an observed pair, -1 if none
  function int table_index(int in_phase, int quadrature);
    for (int k = 0; k < 256; k++) begin
      if (cos_table10(k) == in_phase && sin_table10(k) == quadrature)
        return k;
    end
    return -1;
  endfunction

  // Observed pair on the carrier index or on its opposite
  function bit on_carrier(int k, int index);
    return (in_phase_samples[k] == cos_table10(index) && quadrature_samples[k] == sin_table10(index))
        || (in_phase_samples[k] == -cos_table10(index) && quadrature_samples[k] == -sin_table10(index));
  endfunction

  // Carrier index of every sample of the burst. With carrier steering on, a sample advances by the
  // nominal step or by the nominal step plus the steering step, and its pair shows which.
  function bit resolve_carrier(int index, int step);
    int candidate;
    steered_carrier.delete();
    steered_carrier.push_back(index & 255);
    for (int k = 1; k < in_phase_samples.size(); k++) begin
      candidate = (steered_carrier[k - 1] + step) & 255;
      if (carr_steer_step != 0 && !on_carrier(k, candidate)) begin
        candidate = (candidate + carr_steer_step) & 255;
        if (!on_carrier(k, candidate))
          return 0;
      end
      steered_carrier.push_back(candidate);
    end
    return 1;
  endfunction

  // A steered burst starts its code at the filter's accumulated steering S (|S| < 3/4 chip) and
  // leaves out the samples whose position is still negative, so its first samples may be missing.
  // Find the start positions, in steps of 1/1024 chip, that give the observed chips. A step smaller
  // than the limit leaves S off a coarse grid, and its feasible interval can be a few thousandths
  // of a chip wide.

  function void check_steered_code(int index, int step);
    real frequency;
    real start;
    real position;
    real low;
    real high;
    int first;
    int offset;
    int sign;
    int chip_value;
    bit state_match[2];
    bit any;
    frequency = real'(code_freq) / TWO_POW_32;
    offset = int_len - in_phase_samples.size();
    steered_missing.push_back(offset);
    low = 10.0;
    high = -10.0;
    steered_bursts++;
    for (int grid = -832; grid <= 1280; grid++) begin
      start = real'(grid) / 1024.0;
      first = 0;
      while (start + real'(first) * frequency < 0.0)
        first++;
      if (first != offset)
        continue;
      state_match[0] = 1;
      state_match[1] = 1;
      for (int k = 0; k < in_phase_samples.size() && (state_match[0] || state_match[1]); k++) begin
        position = start + real'(k + offset) * frequency;
        if (cos_table10(steered_carrier[k]) != 0)
          sign = (in_phase_samples[k] * cos_table10(steered_carrier[k]) > 0) ? 1 : -1;
        else
          sign = (quadrature_samples[k] * sin_table10(steered_carrier[k]) > 0) ? 1 : -1;
        chip_value = own_chips[int'($floor(position)) % CODE_LENGTH];
        for (int state = 0; state < 2; state++) begin
          if (((sign < 0) ^ own_chips[0] ^ state) != chip_value)
            state_match[state] = 0;
        end
      end
      if (state_match[0] || state_match[1]) begin
        if (start < low)
          low = start;
        if (start > high)
          high = start;
      end
    end
    if (low <= high) begin
      steered_starts.push_back((low + high) / 2.0);
      return;
    end

    // Steering inside the burst: some position sequence with steps of code_freq +/- 1/8 chip
    if (steered_sequence(index, step, offset, frequency))
      return;
    $display("%t dac: steered burst %0d (%0d samples) has no code start within 3/4 chip and no position sequence",
             $realtime, bursts, in_phase_samples.size());
    steered_errors++;
    errors++;
  endfunction

  // Feasible code positions kept as merged intervals in chips
  function bit steered_sequence(int index, int step, int offset, real frequency);
    real low[$];
    real high[$];
    real next_low[$];
    real next_high[$];
    real start;
    real stop;
    int sign;
    int chip_value;
    for (int state = 0; state < 2; state++) begin
      low.delete();
      high.delete();
      low.push_back(0.0);
      high.push_back(1.25 + 0.4 * real'(offset));
      for (int k = 0; k < in_phase_samples.size() && low.size() > 0; k++) begin
        if (cos_table10(steered_carrier[k]) != 0)
          sign = (in_phase_samples[k] * cos_table10(steered_carrier[k]) > 0) ? 1 : -1;
        else
          sign = (quadrature_samples[k] * sin_table10(steered_carrier[k]) > 0) ? 1 : -1;
        chip_value = (sign < 0) ^ own_chips[0] ^ state;
        next_low.delete();
        next_high.delete();
        foreach (low[j]) begin
          start = (k > 0) ? low[j] + frequency - 0.125 : low[j];
          stop = (k > 0) ? high[j] + frequency + 0.125 : high[j];
          for (int chip = int'($floor(start)); chip <= int'($floor(stop)); chip++) begin
            if (own_chips[chip % CODE_LENGTH] == chip_value) begin
              next_low.push_back(real'(chip) > start ? real'(chip) : start);
              next_high.push_back(real'(chip + 1) - 1.0e-9 < stop ? real'(chip + 1) - 1.0e-9 : stop);
            end
          end
        end
        low.delete();
        high.delete();
        foreach (next_low[j]) begin
          if (low.size() > 0 && next_low[j] <= high[high.size() - 1] + 1.0e-6) begin
            if (next_high[j] > high[high.size() - 1])
              high[high.size() - 1] = next_high[j];
          end else begin
            low.push_back(next_low[j]);
            high.push_back(next_high[j]);
          end
        end
      end
      if (low.size() > 0)
        return 1;
    end
    return 0;
  endfunction

  // Check one burst against the transmit model
  function void check_burst();
    int index;
    int step;
    logic [63:0] position;
    int chip;
    int first_chip;
    int expected_index;
    int sign;
    int expected_i;
    int expected_q;
    int mismatches;
    real correlation;
    real energy;
    bit state;
    longint advance;

    burst_starts.push_back(current_start);
    burst_lengths.push_back(in_phase_samples.size());
    bursts++;
    if (in_phase_samples.size() != int_len && !(steered && in_phase_samples.size() >= int_len - 3)) begin
      $display("%t dac: burst %0d has %0d samples, expected %0d", $realtime, bursts, in_phase_samples.size(), int_len);
      errors++;
    end
    if (in_phase_samples.size() == 0) begin
      burst_states.push_back(0);
      return;
    end

    // Carrier index of the first sample, with the first chip's sign folded in
    index = table_index(in_phase_samples[0], quadrature_samples[0]);
    first_chip = own_chips[0];
    step = int'(carr_freq[31:24]);
    state = 0;
    if (exact && index < 0) begin
      $display("%t dac: burst %0d first sample (%0d, %0d) is not in the table", $realtime, bursts, in_phase_samples[0], quadrature_samples[0]);
      errors++;
    end

    // Sign of the burst from the carrier continuity of the first burst
    if (exact && index >= 0) begin
      if (!have_reference) begin
        have_reference = 1;
        reference_sample = current_start;
        reference_index = index ^ (first_chip ? 128 : 0);
      end
      advance = (current_start - reference_sample) * longint'(step) + longint'(carrier_offset);
      expected_index = int'((longint'(reference_index) + advance) & 255);
      state = (((index - expected_index) & 255) == 128) ^ first_chip;
      if (((index - expected_index) & 255) != 0 && ((index - expected_index) & 255) != 128) begin
        $display("%t dac: burst %0d carrier index %0d, expected %0d or its opposite", $realtime, bursts, index, expected_index);
        errors++;
      end
      mismatches = 0;
      for (int k = 0; k < (steered ? 0 : in_phase_samples.size()); k++) begin
        position = 64'(k) * 64'(code_freq);
        chip = int'(position[63:32] % CODE_LENGTH);
        sign = (own_chips[chip] ^ first_chip) ? -1 : 1;
        expected_i = sign * cos_table10(index + k * step);
        expected_q = sign * sin_table10(index + k * step);
        if (expected_i != in_phase_samples[k] || expected_q != quadrature_samples[k]) begin
          if (mismatches < 3)
            $display("%t dac: burst %0d sample %0d is (%0d, %0d), expected (%0d, %0d)", $realtime, bursts, k,
                     in_phase_samples[k], quadrature_samples[k], expected_i, expected_q);
          mismatches++;
        end
      end
      if (mismatches > 0)
        errors++;
    end

    // Steered code: some position sequence with steps of code_freq +/- 1/8 chip must give the chips
    if (exact && steered && index >= 0) begin
      steered_in_phase = in_phase_samples;
      steered_quadrature = quadrature_samples;
      steered_index = index;
      steered_step = step;
      if (resolve_carrier(index, step)) begin
        check_steered_code(index, step);
      end else begin
        $display("%t dac: steered burst %0d has a sample off the carrier, with or without its steering step", $realtime,
                 bursts);
        steered_errors++;
        errors++;
      end
    end

    // Loose check: correlate with the code, carrier phase free
    if (!exact) begin
      real sum_i;
      real sum_q;
      real angle;
      sum_i = 0.0;
      sum_q = 0.0;
      energy = 0.0;
      for (int k = 0; k < in_phase_samples.size(); k++) begin
        position = 64'(k) * 64'(code_freq);
        chip = int'(position[63:32] % CODE_LENGTH);
        sign = own_chips[chip] ? -1 : 1;
        angle = 2.0 * PI * real'(k) * real'(carr_freq) / TWO_POW_32;
        sum_i += sign * (in_phase_samples[k] * $cos(angle) + quadrature_samples[k] * $sin(angle));
        sum_q += sign * (quadrature_samples[k] * $cos(angle) - in_phase_samples[k] * $sin(angle));
        energy += in_phase_samples[k] * in_phase_samples[k] + quadrature_samples[k] * quadrature_samples[k];
      end
      correlation = $sqrt(sum_i * sum_i + sum_q * sum_q);
      if (correlation < 0.8 * $sqrt(energy * in_phase_samples.size())) begin
        $display("%t dac: burst %0d correlates %0.1f of %0.1f with the own code", $realtime, bursts,
                 correlation, $sqrt(energy * in_phase_samples.size()));
        errors++;
      end
      state = (sum_i < 0.0);
    end
    burst_states.push_back(state);
  endfunction

  // Q is on dac_data while dac_clk is high and I while it is low, each taken at the end of its
  // half period. Both are read in the middle of the half period, away from the edges.
  logic [9:0] falling_data;
  logic falling_enable;

  always @(posedge dac_clk) begin
    #(SAMPLE_PERIOD_NS / 4.0);
    falling_data = dac_data;
    falling_enable = sts_tx_en;
  end

  always @(negedge dac_clk) begin
    #(SAMPLE_PERIOD_NS / 4.0);
    rising_sample = sample_at($realtime + SAMPLE_PERIOD_NS / 4.0);
    if (waiting_idle && !falling_enable)
      waiting_idle = 0;
    if (enabled && !bist_mode_view && !waiting_idle) begin
      if (falling_enable) begin
        if (!in_burst) begin
          in_burst = 1;
          current_start = rising_sample;
          in_phase_samples.delete();
          quadrature_samples.delete();
        end
        in_phase_samples.push_back(int'($signed(dac_data)));
        quadrature_samples.push_back(int'($signed(falling_data)));
      end else begin
        if (in_burst) begin
          in_burst = 0;
          check_burst();
        end
        if (falling_data != 0 || dac_data != 0) begin
          if (idle_errors < 3)
            $display("%t dac: data (%0d, %0d) outside a burst", $realtime, $signed(dac_data), $signed(falling_data));
          idle_errors++;
        end
      end
    end
  end

endmodule
