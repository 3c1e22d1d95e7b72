// Helmsman reference model

`timescale 1ns / 1ps

package helmsman_model_pkg;

  import helmsman_pkg::*;

  // Nominal rates
  localparam real SAMPLE_PERIOD_NS = 25.0;
  localparam real CHIPS_PER_SAMPLE = 0.25575;
  localparam logic [31:0] CODE_FREQ_NOMINAL = 32'h4178_D4FE;
  localparam real TWO_POW_32 = 4294967296.0;
  localparam real TWO_POW_16 = 65536.0;
  localparam real PI = 3.14159265358979323846;

  // Gold code, chip value 1 means -1
  function automatic logic [CODE_LENGTH-1:0] gold_code(int code_number);
    logic [9:0] g1;
    logic [9:0] g2;
    logic [CODE_LENGTH-1:0] chips;
    logic g1_feedback;
    logic g2_feedback;
    g1 = 10'h3FF;
    g2 = 10'h3FF ^ {code_number[5:0], 4'b0000};
    for (int k = 0; k < CODE_LENGTH; k++) begin
      chips[k] = g1[9] ^ g2[9];
      g1_feedback = g1[2] ^ g1[9];
      g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];
      g1 = {g1[8:0], g1_feedback};
      g2 = {g2[8:0], g2_feedback};
    end
    return chips;
  endfunction

  // CRC-8 over the data bits, most significant first
  function automatic logic [7:0] crc8(logic [63:0] data);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int k = 63; k >= 0; k--) begin
      feedback = crc[7] ^ data[k];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  // Framed message, bit 79 sent first
  function automatic logic [79:0] message_frame(logic [63:0] data);
    return {SYNC_WORD, data, crc8(data)};
  endfunction

  // Report data word
  function automatic logic [63:0] report_data(int addressee, int frame_tag, logic [31:0] range, bit range_valid = 1);
    logic [63:0] data;
    data = '0;
    data[63:58] = addressee[5:0];
    data[57:48] = frame_tag[9:0];
    data[32] = range_valid;
    data[31:0] = range_valid ? range : 32'h0;
    return data;
  endfunction

  // Receive carrier table, angle (k + 0.5) * 45 degrees
  function automatic int cos_table3(int k);
    int values[8] = '{2, 1, -1, -2, -2, -1, 1, 2};
    return values[k & 7];
  endfunction

  function automatic int sin_table3(int k);
    int values[8] = '{1, 2, 2, 1, -1, -2, -2, -1};
    return values[k & 7];
  endfunction

  // Transmit carrier table
  function automatic int round_to_int(real value);
    if (value >= 0.0)
      return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic int cos_table10(int k);
    return round_to_int(480.0 * $cos(2.0 * PI * ((k & 255) + 0.5) / 256.0));
  endfunction

  function automatic int sin_table10(int k);
    return round_to_int(480.0 * $sin(2.0 * PI * ((k & 255) + 0.5) / 256.0));
  endfunction

  // Fixed-point helpers
  function automatic real fixed_16_16(logic [31:0] value);
    return real'(value) / TWO_POW_16;
  endfunction

  function automatic real signed_16_16(logic [31:0] value);
    return real'($signed(value)) / TWO_POW_16;
  endfunction

  // Carrier frequency word of a rate in cycles a sample, two's complement
  function automatic logic [31:0] carrier_word(real cycles_per_sample);
    return 32'(longint'($floor(cycles_per_sample * TWO_POW_32 + 0.5)));
  endfunction

  // Advance of the accumulated carrier phase over a number of samples, 16.16 cycles modulo 2^32. The
  // frequency word is signed, so a carrier below zero moves the phase backwards.
  function automatic logic [31:0] carrier_advance(logic [31:0] frequency, longint samples);
    return 32'((longint'($signed(frequency)) * samples) >>> 16);
  endfunction

  // Distance on a circle of the given length
  function automatic real wrapped_error(real value, real expected, real length);
    real difference;
    difference = value - expected;
    difference = difference - length * $floor(difference / length + 0.5);
    return difference;
  endfunction

  // Deterministic random numbers, equal in every simulator
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:32] % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function real uniform();
      logic [63:0] value;
      value = next();
      return (real'(value[52:21]) + 0.5) / TWO_POW_32;
    endfunction

    function real gaussian();
      return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * PI * uniform());
    endfunction
  endclass

  // One message entry on the air
  typedef struct {
    int start_frame;
    logic [79:0] bits;
  } message_entry_t;

  // Transmitting node as seen at this receiver
  class peer_signal;
    int peer;
    int code_number;
    logic [CODE_LENGTH-1:0] chips;
    bit active;

    // Own TDMA schedule in receiver samples
    real frame_start;
    int slot_len;
    int int_len;
    int frame_slots;
    int slot;
    int frame;

    // Signal parameters
    real delay_samples;
    real code_rate;
    real carrier_freq;
    real carrier_phase;
    real amplitude;
    real noise_sigma;

    // Message state
    message_entry_t messages[$];
    int slip_frames[$];
    bit differential_state;
    int last_frame;

    function new(int peer_number, int code);
      peer = peer_number;
      code_number = code;
      chips = gold_code(code);
      active = 1;
      frame_start = 0.0;
      slot_len = 256;
      int_len = 192;
      frame_slots = 4;
      slot = peer_number;
      frame = 0;
      delay_samples = 0.0;
      code_rate = CHIPS_PER_SAMPLE;
      carrier_freq = 0.0;
      carrier_phase = 0.0;
      amplitude = 12.0;
      noise_sigma = 0.0;
      differential_state = 0;
      last_frame = -1;
    endfunction

    // Start of the burst of one frame, in receiver samples
    function real burst_start(int frame_number);
      return frame_start + real'(frame_number * frame_slots * slot_len + slot * slot_len) + delay_samples;
    endfunction

    // Message bit of one frame
    function bit message_bit(int frame_number);
      foreach (messages[k]) begin
        if (frame_number >= messages[k].start_frame && frame_number < messages[k].start_frame + MESSAGE_BITS)
          return messages[k].bits[MESSAGE_BITS - 1 - (frame_number - messages[k].start_frame)];
      end
      return 0;
    endfunction

    // Frame whose burst covers a sample, or -1
    function int burst_frame(real sample);
      real frame_length;
      int frame_number;
      real offset;
      frame_length = real'(frame_slots * slot_len);
      frame_number = int'($floor((sample - burst_start(0)) / frame_length));
      offset = sample - burst_start(frame_number);
      if (frame_number < 0 || offset < 0.0 || offset >= real'(int_len))
        return -1;
      return frame_number;
    endfunction

    // Advance the differential state to a frame
    function void enter_frame(int frame_number);
      while (last_frame < frame_number) begin
        last_frame++;
        differential_state = differential_state ^ message_bit(last_frame);
        foreach (slip_frames[k]) begin
          if (slip_frames[k] == last_frame)
            carrier_phase = carrier_phase + 0.5;
        end
      end
    endfunction

    // Complex baseband value at a sample time
    function void value(real sample, output real in_phase, output real quadrature);
      int frame_number;
      real position;
      int chip_index;
      real sign;
      real angle;
      in_phase = 0.0;
      quadrature = 0.0;
      if (!active)
        return;
      frame_number = burst_frame(sample);
      if (frame_number < 0)
        return;
      enter_frame(frame_number);
      position = (sample - burst_start(frame_number)) * code_rate;
      chip_index = int'($floor(position)) % CODE_LENGTH;
      sign = (chips[chip_index] ^ differential_state) ? -1.0 : 1.0;
      angle = 2.0 * PI * (carrier_phase + carrier_freq * sample);
      in_phase = amplitude * sign * $cos(angle);
      quadrature = amplitude * sign * $sin(angle);
    endfunction
  endclass

  // Quantize to the ADC range
  function automatic logic [ADC_WIDTH-1:0] adc_code(real value);
    int level;
    level = round_to_int(value);
    if (level > 31)
      level = 31;
    if (level < -32)
      level = -32;
    return level[ADC_WIDTH-1:0];
  endfunction

endpackage
