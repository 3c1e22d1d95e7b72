// Helmsman top-level testbench

`timescale 1ns / 1ps

module helmsman_tb;

  import helmsman_pkg::*;
  import helmsman_model_pkg::*;

  // Run options
  string test_name;
  string first_name;
  int seed;
  real core_period;
  random_source random;
  int errors;
  int checks;

  // Pins
  logic clk_core;
  logic adc_clk;
  logic rst_n;
  logic pps_in;
  logic test_mode;
  logic scan_en;
  logic bist_mode;
  logic [3:0] scan_in;
  wire [5:0] adc_data;
  wire dac_clk;
  wire [9:0] dac_data;
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire sts_irq;
  wire sts_tx_en;
  wire [3:0] scan_out;

  helmsman_chip dut (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .adc_clk  (adc_clk),
    .adc_data (adc_data),
    .dac_clk  (dac_clk),
    .dac_data (dac_data),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .pps_in   (pps_in),
    .sts_irq  (sts_irq),
    .sts_tx_en(sts_tx_en),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .bist_mode(bist_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  spi_host host (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  adc_source adc (
    .adc_clk (adc_clk),
    .adc_data(adc_data)
  );

  logic bist_view;

  dac_monitor dac (
    .dac_clk       (dac_clk),
    .dac_data      (dac_data),
    .sts_tx_en     (sts_tx_en),
    .bist_mode_view(bist_view)
  );

  // Clocks with random phases

  real adc_phase;
  real core_phase;

  // rst_n starts high so that a two-state simulator sees a falling edge at every asynchronous
  // reset once the synchronizers have filled. A four-state simulator shows unknown outputs at
  // time zero and then asserts it at once, so that no assertion sees an unreset chip.
  initial begin
    #0.001;
    if ($isunknown(sts_irq) || $isunknown(spi_miso) || $isunknown(dac_data))
      rst_n = 0;
  end

  initial begin
    $timeformat(-9, 1, " ns", 14);
    clk_core = 0;
    adc_clk = 0;
    rst_n = 1;
    pps_in = 0;
    test_mode = 0;
    scan_en = 0;
    bist_mode = 0;
    scan_in = '0;
    bist_view = 0;
    errors = 0;
    checks = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.299;
    first_name = first_test(test_name);
    random = new(longint'(seed) * 1000 + longint'(first_name.len()));
    adc_phase = 1.0 + 20.0 * random.uniform();
    core_phase = 1.0 + 5.0 * random.uniform();
    adc.reseed(longint'(seed));
    dac.edge_time = adc_phase;
    dac.edge_sample = 1;
    $display("bench: test %s seed %0d core period %0.3f ns, adc phase %0.2f ns", test_name, seed, core_period, adc_phase);
  end

  initial begin
    #(core_phase);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(adc_phase);
    forever begin
      adc_clk = 1;
      #(SAMPLE_PERIOD_NS / 2.0);
      adc_clk = 0;
      #(SAMPLE_PERIOD_NS / 2.0);
    end
  end

  // Bench sample of the latest adc_clk rising edge
  function automatic longint now_sample();
    return longint'($floor(($realtime - adc_phase) / SAMPLE_PERIOD_NS)) + 1;
  endfunction

  // Checks

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("%t check failed: %s", $realtime, message);
    end
  endtask

  task automatic finish();
    $display("bench: %0d checks, %0d failed, %0d dac bursts (%0d errors)", checks, errors, dac.bursts,
             dac.errors + dac.idle_errors);
    if (errors == 0 && dac.errors == 0 && dac.idle_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog in simulated time
  real watchdog_ns = 20.0e6;
  real watchdog_start = 0.0;

  initial begin
    #1;
    while ($realtime - watchdog_start < watchdog_ns)
      #(1.0e5);
    $display("%t watchdog: test %s did not finish", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Register access

  task automatic write_register(input logic [6:0] address, input logic [31:0] data);
    host.write(address, data);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] data);
    host.read(address, data);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string name);
    logic [31:0] data;
    host.read(address, data);
    check((data & mask) == (expected & mask), $sformatf("%s reads %h, expected %h under mask %h", name, data, expected, mask));
  endtask

  // Time of the capture edge of a bench sample
  function automatic real sample_edge_time(longint sample);
    return adc_phase + SAMPLE_PERIOD_NS * real'(sample - 1);
  endfunction

  task automatic wait_samples(input longint count);
    repeat (count) @(posedge adc_clk);
  endtask

  task automatic wait_until_sample(input longint sample);
    while (now_sample() < sample)
      @(posedge adc_clk);
  endtask

  // Chip configuration

  int slot_len;
  int int_len;
  int frame_slots;
  int own_slot;
  int own_code;
  int node_id;
  logic [63:0] peer_enable;
  logic [31:0] carr_freq;
  logic [31:0] ctrl;

  function automatic int frame_len();
    return slot_len * frame_slots;
  endfunction

  task automatic chip_reset(input real length_ns);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    ctrl = value;
    write_register(REG_CTRL, value);
  endtask

  // Program the frame, node and peers with the chip disabled
  task automatic configure(input int slots, input int slot_samples, input int integrated, input int own, input int code,
                           input int node, input logic [63:0] peers, input logic [31:0] carrier);
    slot_len = slot_samples;
    int_len = integrated;
    frame_slots = slots;
    own_slot = own;
    own_code = code;
    node_id = node;
    peer_enable = peers;
    carr_freq = carrier;
    write_register(REG_SLOT, {2'b00, 14'(integrated), 2'b00, 14'(slot_samples)});
    write_register(REG_FRAME, 32'(slots));
    write_register(REG_NODE, {10'h0, 6'(code), 1'b0, 7'(own), 2'b00, 6'(node)});
    write_register(REG_PEER_EN_LO, peers[31:0]);
    write_register(REG_PEER_EN_HI, peers[63:32]);
    write_register(REG_CARR_FREQ, carrier);
    dac.set_code(code);
    dac.carr_freq = carrier;
    dac.code_freq = CODE_FREQ_NOMINAL;
    dac.int_len = integrated;
  endtask

  // Time base: bench sample of sample_count zero and of frame 0

  // The PPS register holds the count of the sample captured this many rising edges after
  // the first edge that sees pps_in high.
  localparam int PPS_LATENCY = 2;

  // The DAC takes transmit sample k this many sample periods after received sample k is captured
  localparam int TX_DAC_LATENCY = 3;

  // Code rate of 0.3009 chip a sample for the transmit phase check
  localparam logic [31:0] TX_CODE_FREQ = 32'h4D06_CC93;

  longint count_base;
  longint frame_zero;
  longint pps_sample;

  // Pulse pps_in a few ns after a rising edge and return that edge's bench sample
  task automatic pulse_pps(output longint edge_sample);
    @(posedge adc_clk);
    #5.0;
    edge_sample = now_sample();
    pps_in = 1;
    #200.0;
    pps_in = 0;
  endtask

  // Two rises a number of sample periods apart, each held high for half the spacing
  task automatic pulse_pps_pair(input int spacing, output longint edge_sample);
    @(posedge adc_clk);
    #5.0;
    edge_sample = now_sample();
    pps_in = 1;
    #(SAMPLE_PERIOD_NS * real'(spacing) / 2.0);
    pps_in = 0;
    #(SAMPLE_PERIOD_NS * real'(spacing) / 2.0);
    pps_in = 1;
    #200.0;
    pps_in = 0;
  endtask

  // Rise of pps_in that the time base detects at the capture edge of a bench sample
  task automatic pulse_pps_detected_at(input longint detect_sample, output longint edge_sample);
    while (now_sample() < detect_sample - PPS_LATENCY - 1) begin
      @(posedge adc_clk);
      #5.0;
    end
    edge_sample = now_sample();
    pps_in = 1;
    #200.0;
    pps_in = 0;
  endtask

  task automatic read_pps(output longint count);
    logic [31:0] low;
    logic [31:0] high;
    read_register(REG_PPS_LO, low);
    read_register(REG_PPS_HI, high);
    count = {high[15:0], low};
  endtask

  task automatic read_time(output longint count);
    logic [31:0] low;
    logic [31:0] high;
    read_register(REG_TIME_LO, low);
    read_register(REG_TIME_HI, high);
    count = {high[15:0], low};
  endtask

  // Relate sample_count to bench samples through a PPS stamp
  task automatic measure_count_base();
    longint count;
    pulse_pps(pps_sample);
    #500.0;
    read_pps(count);
    count_base = pps_sample + 1 + PPS_LATENCY - count;
  endtask

  function automatic longint bench_of_count(longint count);
    return count + count_base;
  endfunction

  // Enable the time base and find frame 0 in bench samples
  task automatic start_time_base(input logic [31:0] control);
    longint enable_sample;
    longint slot_start;
    longint count;
    write_ctrl(control | 32'h1);
    enable_sample = now_sample();
    measure_count_base();
    read_time(count);
    slot_start = bench_of_count(count);
    frame_zero = slot_start - longint'(slot_len) * longint'($floor(real'(slot_start - enable_sample) / real'(slot_len) + 0.5));
    $display("%t bench: frame 0 at bench sample %0d, count base %0d", $realtime, frame_zero, count_base);
  endtask

  // DUT frame and slot of a bench sample
  function automatic int frame_of(longint sample);
    return int'((sample - frame_zero) / longint'(frame_len()));
  endfunction

  // A frame adjustment moves every later frame
  int adjusted_frames[$];
  int adjusted_samples[$];

  function automatic void add_frame_adjustment(int frame, int samples);
    adjusted_frames.push_back(frame);
    adjusted_samples.push_back(samples);
  endfunction

  function automatic longint slot_start_of(int frame, int slot);
    longint start;
    start = frame_zero + longint'(frame) * longint'(frame_len()) + longint'(slot * slot_len);
    foreach (adjusted_frames[k]) begin
      if (frame > adjusted_frames[k])
        start += longint'(adjusted_samples[k]);
    end
    return start;
  endfunction

  // Ring readout

  typedef struct {
    logic [31:0] word [4];
    longint read_sample;
  } ring_entry_t;

  ring_entry_t entries[$];

  function automatic int entry_peer(ring_entry_t entry);
    return int'(entry.word[0][31:26]);
  endfunction

  function automatic bit entry_kind(ring_entry_t entry);
    return entry.word[0][25];
  endfunction

  function automatic bit entry_locked(ring_entry_t entry);
    return entry.word[0][24];
  endfunction

  function automatic bit entry_invalid(ring_entry_t entry);
    return entry.word[0][23];
  endfunction

  function automatic bit entry_message(ring_entry_t entry);
    return entry.word[0][22];
  endfunction

  function automatic int entry_frame(ring_entry_t entry);
    return int'(entry.word[0][15:0]);
  endfunction

  task automatic read_entry(output ring_entry_t entry);
    entry.read_sample = now_sample();
    for (int k = 0; k < 4; k++)
      read_register(7'(REG_RING_DATA0 + k), entry.word[k]);
  endtask

  // Read the entries that are unread now into the queue
  task automatic drain_ring(input int limit = 1000);
    logic [31:0] pointers;
    ring_entry_t entry;
    int count;
    read_register(REG_RING_PTR, pointers);
    if (pointers[16])
      return;
    count = int'(8'(pointers[15:8] - pointers[7:0]));
    if (count == 0)
      count = 256;
    if (count > limit)
      count = limit;
    repeat (count) begin
      read_entry(entry);
      entries.push_back(entry);
    end
  endtask

  // Background reader: words 0, 2 and 3 of every entry, or word 2 only for two-way entries and
  // held frames where entries come faster
  bit reader_on = 0;
  bit reader_ranges = 1;

  task automatic ring_reader();
    ring_entry_t entry;
    while (reader_on) begin
      entry.read_sample = now_sample();
      read_register(REG_RING_DATA0, entry.word[0]);
      if (entry.word[0] == 0) begin
        #2000.0;
        continue;
      end
      entry.word[1] = 0;
      entry.word[2] = 0;
      if (reader_ranges || entry_kind(entry) || entry_frame(entry) % 80 == 79)
        read_register(REG_RING_DATA2, entry.word[2]);
      read_register(REG_RING_DATA3, entry.word[3]);
      entries.push_back(entry);
    end
  endtask

  task automatic start_reader();
    reader_on = 1;
    fork
      ring_reader();
    join_none
  endtask

  task automatic stop_reader();
    reader_on = 0;
    #8000.0;
  endtask

  function automatic string entry_text(ring_entry_t entry);
    return $sformatf("peer %0d kind %0d locked %0d invalid %0d msg %0d frame %0d count %h words %h %h", entry_peer(entry),
                     entry_kind(entry), entry_locked(entry), entry_invalid(entry), entry_message(entry),
                     entry_frame(entry), entry.word[1], entry.word[2], entry.word[3]);
  endfunction

  // Peers

  peer_signal peers[64];

  // A peer at a code delay and carrier offset; the carrier phase is set against the receive
  // carrier NCO, which starts from zero at sample_count 0 and runs at CARR_FREQ.
  function automatic peer_signal add_peer(int peer, real delay_chips, real carrier_offset, real amplitude,
                                          real relative_phase = -1.0);
    peer_signal signal;
    signal = new(peer, peer);
    signal.frame_start = real'(frame_zero);
    signal.slot_len = slot_len;
    signal.int_len = int_len;
    signal.frame_slots = frame_slots;
    signal.slot = peer;
    signal.code_rate = real'(CODE_FREQ_NOMINAL) / TWO_POW_32;
    signal.delay_samples = delay_chips / signal.code_rate;
    signal.carrier_freq = real'($signed(carr_freq)) / TWO_POW_32 + carrier_offset;
    if (relative_phase < 0.0)
      relative_phase = random.uniform();
    signal.carrier_phase = relative_phase - signal.carrier_freq * real'(count_base);
    signal.amplitude = amplitude;
    peers[peer] = signal;
    adc.add_peer(signal);
    return signal;
  endfunction

  // Phase of a peer's carrier at a bench sample, in cycles
  function automatic real carrier_at(int peer, longint sample);
    return peers[peer].carrier_phase + peers[peer].carrier_freq * real'(sample);
  endfunction

  // Loop gain field: gain = (8 + m) x 2^-(s + base)
  function automatic logic [6:0] gain_field(real gain, int base);
    int mantissa;
    for (int shift = 0; shift < 16; shift++) begin
      mantissa = int'($floor(gain * (2.0 ** (shift + base)) + 0.5)) - 8;
      if (mantissa >= 0 && mantissa <= 7)
        return {4'(shift), 3'(mantissa)};
    end
    return 7'h7F;
  endfunction

  // Loop gains for the slot and frame in use. Each is a share of the correction that would
  // remove the error in one update: code and carrier phase 1/2, rates 1/10, frequency loop 1/2.
  function automatic logic [31:0] loop_gain_value();
    real samples;
    real full_code_rate;
    real full_carrier_rate;
    real full_frequency;
    int fll_shift;
    samples = real'(frame_len());
    full_code_rate = 65536.0 / samples;
    full_carrier_rate = 16384.0 / samples;
    full_frequency = 32768.0 / real'(int_len);
    fll_shift = 7 - int'($floor($ln(full_frequency / 2.0) / $ln(2.0) + 0.5));
    if (fll_shift < 0)
      fll_shift = 0;
    return {4'(fll_shift), gain_field(0.1 * full_carrier_rate, 1), gain_field(0.5 / 4.0, 5),
            gain_field(0.1 * full_code_rate, 0), gain_field(0.5, 3)};
  endfunction

  function automatic logic [31:0] acq_value(int threshold, int search_steps);
    return {4'd4, 4'd4, 8'(search_steps), 16'(threshold)};
  endfunction

  // Threshold at about 40% of a clean peak
  task automatic configure_tracking(input int search_steps, input real amplitude = 9.0);
    int threshold;
    threshold = int'(0.4 * amplitude * 2.2 * real'(int_len) / 64.0);
    write_register(REG_LOOP_GAIN, loop_gain_value());
    write_register(REG_ACQ, acq_value(threshold, search_steps));
  endtask

  // Expected code pseudorange of a peer in one of its slots, in chips
  function automatic real expected_code_range(int peer, int frame);
    return (peers[peer].burst_start(frame) - real'(slot_start_of(frame, peers[peer].slot))) * peers[peer].code_rate;
  endfunction

  // Code pseudorange tolerance in chips. The early-late pair sits half a chip either side of the
  // peak, and every burst restarts the code, so the partial correlation of the same 49 chips biases
  // the discriminator by up to about 0.1 chip for a given delay; the limit stays below one sample.
  real code_tolerance = 0.2;

  // Carrier pseudorange tolerance in cycles. The 3-bit wipe-off table quantizes the phase to 45
  // degree sectors, so a Costas loop settles up to 22.5 degrees from the true phase.
  real carrier_tolerance = 0.1;

  function automatic real code_range_error(ring_entry_t entry);
    return wrapped_error(fixed_16_16(entry.word[2]), expected_code_range(entry_peer(entry), entry_frame(entry)), 16384.0);
  endfunction

  // Carrier pseudorange error against the model, modulo half a cycle (Costas ambiguity)
  function automatic real carrier_range_error(ring_entry_t entry, input real modulus = 0.5);
    longint start;
    start = slot_start_of(entry_frame(entry), entry_peer(entry));
    return wrapped_error(fixed_16_16(entry.word[3]), carrier_at(entry_peer(entry), start), modulus);
  endfunction

  // Transmit burst start against the own slot start, in sample periods
  task automatic measure_tx_delay(output longint delay);
    longint count;
    int seen;
    measure_count_base();
    @(posedge sts_tx_en);
    seen = dac.bursts;
    read_time(count);
    wait (dac.bursts > seen);
    delay = dac.burst_starts[dac.burst_starts.size() - 1] - bench_of_count(count);
  endtask

  // SPI output stays low outside a read
  int miso_errors = 0;
  bit miso_watch = 0;

  always @(posedge adc_clk) begin
    if (miso_watch && rst_n && !host.reading && spi_miso !== 1'b0) begin
      if (miso_errors < 3)
        $display("%t spi_miso is %b outside a read", $realtime, spi_miso);
      miso_errors++;
    end
  end

  // Reset values and read-write fields
  typedef struct {
    logic [6:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    string name;
  } register_t;

  register_t reset_values[$] = '{
    '{REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID"},
    '{REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL"},
    '{REG_STATUS, 32'hFFFF_FFFB, 32'h0, "STATUS"},
    '{REG_NODE, 32'hFFFF_FFFF, 32'h0, "NODE"},
    '{REG_SLOT, 32'hFFFF_FFFF, 32'h2400_2710, "SLOT"},
    '{REG_FRAME, 32'hFFFF_FFFF, 32'd80, "FRAME"},
    '{REG_PEER_EN_LO, 32'hFFFF_FFFF, 32'h0, "PEER_EN low"},
    '{REG_PEER_EN_HI, 32'hFFFF_FFFF, 32'h0, "PEER_EN high"},
    '{REG_CODE_FREQ, 32'hFFFF_FFFF, CODE_FREQ_NOMINAL, "CODE_FREQ"},
    '{REG_CARR_FREQ, 32'hFFFF_FFFF, 32'h0, "CARR_FREQ"},
    '{REG_RING_PTR, 32'h0001_FFFF, 32'h0001_0000, "RING_PTR"},
    '{REG_BIST, 32'hFFFF_FFFF, 32'h0, "BIST"},
    '{REG_IRQ_EN, 32'hFFFF_FFFF, 32'h0, "IRQ_EN"}
  };

  register_t read_write[$] = '{
    '{REG_NODE, 32'h003F_7F3F, 32'h0, "NODE"},
    '{REG_SLOT, 32'h3FFF_3FFF, 32'h0, "SLOT"},
    '{REG_FRAME, 32'h0000_007F, 32'h0, "FRAME"},
    '{REG_FRAME_ADJ, 32'h0000_00FF, 32'h0, "FRAME_ADJ"},
    '{REG_PEER_EN_LO, 32'hFFFF_FFFF, 32'h0, "PEER_EN low"},
    '{REG_PEER_EN_HI, 32'hFFFF_FFFF, 32'h0, "PEER_EN high"},
    '{REG_CODE_FREQ, 32'hFFFF_FFFF, 32'h0, "CODE_FREQ"},
    '{REG_CARR_FREQ, 32'hFFFF_FFFF, 32'h0, "CARR_FREQ"},
    '{REG_TX_MSG_LO, 32'hFFFF_FFFF, 32'h0, "TX_MSG low"},
    '{REG_TX_MSG_HI, 32'hFFFF_FFFF, 32'h0, "TX_MSG high"},
    '{REG_IRQ_EN, 32'h0000_0FFF, 32'h0, "IRQ_EN"}
  };

  task automatic check_reset_values(input string when);
    foreach (reset_values[k])
      expect_register(reset_values[k].address, reset_values[k].mask, reset_values[k].value,
                      {reset_values[k].name, " ", when});
  endtask

  // Random values into every read-write register, read back
  task automatic scramble_registers(input bit verify);
    logic [31:0] value;
    foreach (read_write[k]) begin
      value = 32'(random.next());
      write_register(read_write[k].address, value);
      read_write[k].value = value;
    end
    if (verify) begin
      foreach (read_write[k])
        expect_register(read_write[k].address, read_write[k].mask, read_write[k].value, {read_write[k].name, " read back"});
    end
  endtask

  // Delay after a core edge that puts clock 39 of a write, started that delay plus `lead` ns
  // later, exactly `offset` ns after a core edge
  function automatic real handover_delay(input real lead, input real offset);
    real clock_39;
    real delay;
    clock_39 = lead + host.select_lead + 79.0 * host.half_period;
    delay = offset - (clock_39 - core_period * $floor(clock_39 / core_period));
    while (delay < 0.0)
      delay += core_period;
    return delay;
  endfunction

  // Release rst_n and start a write at once, optionally with its clock 39 at a set offset from a
  // core edge
  task automatic reset_then_write(input real length_ns, input logic [6:0] address, input logic [31:0] value,
                                  input real handover = -1.0);
    real lead;
    rst_n = 0;
    #(length_ns);
    lead = host.select_lead;
    host.select_lead = 25.0;
    if (handover >= 0.0) begin
      @(posedge clk_core);
      #(handover_delay(0.5, handover));
    end
    rst_n = 1;
    #0.5;
    write_register(address, value);
    host.select_lead = lead;
    expect_register(address, 32'hFFFF_FFFF, value, "first write after rst_n");
  endtask

  // A FRAME_ADJ write while the one before it is pending is refused and sets STATUS.frame_adj_dropped (bit 11).
  // Both write 0 samples, so the frames do not move whichever is applied. The first stays pending until the time
  // base has applied it at the end of the next frame, or for as long as the time base is stopped.
  task automatic refuse_frame_adjust(input string when);
    write_register(REG_FRAME_ADJ, 32'h0);
    write_register(REG_FRAME_ADJ, 32'h0);
    expect_register(REG_STATUS, 32'h800, 32'h800, {"STATUS.frame_adj_dropped after a write while pending, ", when});
  endtask

  // Smoke: registers, SPI rules, PPS, time base and transmit burst
  task automatic test_smoke();
    logic [31:0] data;
    longint first;
    longint second;
    longint count;
    longint first_time;
    longint delay;
    watchdog_ns = 2.0e6;

    $display("%t smoke: reset and first transfer", $realtime);
    reset_then_write(250.0, REG_NODE, 32'h0015_0305);
    miso_watch = 1;
    write_register(REG_NODE, 32'h0);
    check_reset_values("after rst_n");

    $display("%t smoke: read-write fields", $realtime);
    scramble_registers(1);
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID after a write");
    expect_register(7'h30, 32'hFFFF_FFFF, 32'h0, "unused address");
    write_register(REG_CTRL, 32'hC2);
    expect_register(REG_CTRL, 32'hFF, 32'hC2, "CTRL read back");
    write_register(REG_CTRL, 32'h0);

    $display("%t smoke: cut transfers", $realtime);
    write_register(REG_CARR_FREQ, 32'h1234_5678);
    host.write_cut(REG_CARR_FREQ, 32'hDEAD_BEEF, 39);
    host.write_cut(REG_CARR_FREQ, 32'hDEAD_BEEF, 12);
    expect_register(REG_CARR_FREQ, 32'hFFFF_FFFF, 32'h1234_5678, "CARR_FREQ after cut writes");

    $display("%t smoke: reset restores every register", $realtime);
    reset_then_write(250.0, REG_IRQ_EN, 32'h0000_0100);
    write_register(REG_IRQ_EN, 32'h0);
    check_reset_values("after the second rst_n");

    $display("%t smoke: PPS stamp and interrupt", $realtime);
    write_register(REG_IRQ_EN, 32'h0000_0100);
    configure(4, 256, 192, 3, 9, 3, 64'h0, 32'h0300_0000);
    write_ctrl(32'h1);
    pulse_pps(first);
    #500.0;
    read_pps(count);
    expect_register(REG_STATUS, 32'h100, 32'h100, "STATUS.pps after an edge");
    check(sts_irq === 1'b1, "sts_irq with STATUS.pps enabled");
    write_register(REG_STATUS, 32'h100);
    expect_register(REG_STATUS, 32'h100, 32'h0, "STATUS.pps after clearing");
    #100.0;
    check(sts_irq === 1'b0, "sts_irq after clearing STATUS.pps");
    wait_samples(1000 + random.below(100));
    pulse_pps(second);
    #500.0;
    read_pps(first_time);
    check(first_time - count == second - first, $sformatf("PPS stamps %0d apart, edges %0d", first_time - count, second - first));

    $display("%t smoke: time base", $realtime);
    read_time(first_time);
    for (int k = 0; k < 6; k++) begin
      wait_samples(random.between(50, 400));
      read_time(count);
      check((count - first_time) % slot_len == 0 && count >= first_time,
            $sformatf("TIME %0d after %0d is not a slot start", count, first_time));
    end

    // A rise five sample periods after a stamped one falls inside the stamp handshake
    $display("%t smoke: PPS rise during the stamp handshake", $realtime);
    pulse_pps_pair(5, first);
    #500.0;
    read_pps(count);
    wait_samples(200 + random.below(50));
    pulse_pps(second);
    #500.0;
    read_pps(first_time);
    check(first_time - count == second - first,
          $sformatf("PPS stamps %0d apart, edges %0d: a rise inside the handshake was stamped", first_time - count,
                    second - first));

    // The synchronizer is cleared by the reset, so a level that is high at the release is a
    // rise seen at the first edge after it, which captures sample 0
    $display("%t smoke: PPS high across a sample path reset", $realtime);
    write_ctrl(ctrl | 32'h8);
    pps_in = 1;
    #300.0;
    write_ctrl(ctrl & ~32'h8);
    #1000.0;
    pps_in = 0;
    #500.0;
    read_pps(count);
    check(count == PPS_LATENCY, $sformatf("PPS stamp %0d for a level high at the sample reset release, expected %0d",
                                          count, PPS_LATENCY));
    write_ctrl(32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);

    $display("%t smoke: transmit burst", $realtime);
    write_register(REG_CTRL, 32'h0);
    configure(4, 256, 192, 3, 9, 3, 64'h0, 32'h0300_0000);
    dac.resume();
    start_time_base(32'h2);
    wait_samples(6 * frame_len());
    check(dac.bursts >= 5, $sformatf("%0d bursts in six frames", dac.bursts));
    for (int k = 1; k < dac.burst_starts.size(); k++)
      check(dac.burst_starts[k] - dac.burst_starts[k - 1] == frame_len(),
            $sformatf("bursts %0d samples apart", dac.burst_starts[k] - dac.burst_starts[k - 1]));
    measure_tx_delay(delay);
    $display("%t smoke: transmit burst starts %0d samples after the own slot", $realtime, delay);
    check(delay == TX_DAC_LATENCY, $sformatf("transmit delay %0d samples, specified %0d", delay, TX_DAC_LATENCY));
    expect_register(REG_STATUS, 32'h41, 32'h0, "STATUS.time_lost and tx_underrun");
    dac.pause();
    write_ctrl(32'h0);

    // Off the nominal rate the burst positions pass just above chip boundaries, so every chip
    // shows an error in the low bits of the transmit code phase
    $display("%t smoke: transmit bursts at code rate %h", $realtime, TX_CODE_FREQ);
    write_register(REG_CODE_FREQ, TX_CODE_FREQ);
    dac.code_freq = TX_CODE_FREQ;
    first = dac.bursts;
    dac.resume();
    write_ctrl(32'h3);
    wait_samples(frame_len() + slot_len);
    check(dac.bursts > first, $sformatf("no burst at code rate %h", TX_CODE_FREQ));
    dac.pause();
    write_ctrl(32'h0);
    write_register(REG_CODE_FREQ, CODE_FREQ_NOMINAL);
    dac.code_freq = CODE_FREQ_NOMINAL;
    check(miso_errors == 0, $sformatf("%0d samples of spi_miso high outside a read", miso_errors));
  endtask

  // Traffic for the reset runs: three peers, transmitter on
  task automatic start_traffic(input logic [31:0] control);
    configure(4, 256, 192, 3, 9, 3, 64'h7, 32'h0100_0000);
    configure_tracking(2);
    dac.resume();
    start_time_base(control);
    adc.clear_peers();
    void'(add_peer(0, 9.25, 0.0, 9.0));
    void'(add_peer(1, 11.50, 0.00002, 9.0));
    void'(add_peer(2, 13.75, -0.00001, 9.0));
  endtask

  // Soft reset by SPI: the write lands at a swept phase of the sample clock
  task automatic soft_reset(input logic [31:0] bits, input real phase_ns);
    @(posedge adc_clk);
    #(phase_ns);
    dac.pause();
    write_ctrl(ctrl | bits);
    write_ctrl(ctrl & ~bits);
    dac.resume();
  endtask

  // Wait for a sample period that holds four core edges, then for its core edge number `core_edge`
  // (0 to 3); the phase returned is that edge's time after the sample clock edge
  task automatic wait_core_edge(input int core_edge, output real phase);
    real start;
    forever begin
      @(posedge adc_clk);
      start = $realtime;
      @(posedge clk_core);
      if ($realtime - start < SAMPLE_PERIOD_NS - 3.0 * core_period)
        break;
    end
    repeat (core_edge) @(posedge clk_core);
    phase = $realtime - start;
  endtask

  // Soft reset by SPI, both writes started 1 ns after a chosen core edge of a sample period. The
  // writes last a fixed time, so the set and the release each land in the core cycle of the
  // sample period that the edge number selects.
  task automatic soft_reset_edge(input logic [31:0] bits, input int core_edge, output real phase);
    wait_core_edge(core_edge, phase);
    #1.0;
    dac.pause();
    write_ctrl(ctrl | bits);
    write_ctrl(ctrl & ~bits);
    dac.resume();
  endtask

  // The receive FIFO is ready again within this many sample periods of a reset release
  localparam int FIFO_RECOVERY = 16;

  // Entries of slots that overlap a window must be marked invalid, and every slot that starts
  // once the FIFO has recovered is valid, the first one included
  task automatic check_interrupted_entries(input longint window_start, input longint window_end, input string name,
                                           input bit expect_next = 0);
    ring_entry_t entry;
    longint start;
    bit next_seen;
    next_seen = 0;
    while (entries.size() > 0) begin
      entry = entries.pop_front();
      if (entry_kind(entry))
        continue;
      start = bench_of_count(longint'(entry.word[1]));
      if (start + int_len > window_start && start <= window_end) begin
        check(entry_invalid(entry), $sformatf("%s: entry of an interrupted slot is valid: %s", name, entry_text(entry)));
      end else if (start > window_end + FIFO_RECOVERY) begin
        check(!entry_invalid(entry), $sformatf("%s: entry after the reset is invalid: %s", name, entry_text(entry)));
        if (start <= window_end + slot_len)
          next_seen = 1;
      end
    end
    if (expect_next)
      check(next_seen, $sformatf("%s: no entry for the slot after the release", name));
  endtask

  // First entries of peers 1 and 2 after a sample path reset, with no signal on the air. Slot 0
  // may still use a set-up made before the reset, so it is left out. The ring was read empty in
  // a later frame than 0, so the only entries of frame 0 are those of the new frame 0, and the
  // own burst that the caller waited for ends after them.
  task automatic check_stale_entries(input string name);
    ring_entry_t entry;
    logic [31:0] pointers;
    bit seen[3];
    int count;
    wait_samples(slot_len / 4);
    seen = '{0, 0, 0};
    read_register(REG_RING_PTR, pointers);
    count = pointers[16] ? 0 : int'(8'(pointers[15:8] - pointers[7:0]));
    if (!pointers[16] && count == 0)
      count = 256;
    repeat (count) begin
      read_register(REG_RING_DATA0, entry.word[0]);
      read_register(REG_RING_DATA3, entry.word[3]);
      if (entry_kind(entry) || entry_frame(entry) != 0 || entry_peer(entry) == 0 || entry_peer(entry) > 2)
        continue;
      seen[entry_peer(entry)] = 1;
      check(!entry_locked(entry), $sformatf("%s: peer %0d not searching after sample_count restarted: word 0 %h", name,
                                            entry_peer(entry), entry.word[0]));
    end
    check(seen[1] && seen[2], $sformatf("%s: no entries of peers 1 and 2 in frame 0", name));
  endtask

  // Write of the datapath reset ahead of a slot start: set about 13 samples into the slot and
  // released about 100 samples into it
  localparam int RESET_LEAD = 68;

  // Resets alone and together, swept over the clock phases, with the transmit delay after each
  task automatic test_resets();
    longint slot_zero;
    longint baseline;
    longint delay;
    longint count;
    longint release_sample;
    longint reset_sample;
    logic [31:0] data;
    real phase;
    int steps;
    watchdog_ns = 6.0e6;
    steps = 4;

    $display("%t resets: random start state, rst_n at its minimum", $realtime);
    chip_reset(250.0);
    miso_watch = 1;
    scramble_registers(0);
    write_ctrl(32'h0);

    // Sweep the handover of the first write after rst_n over a core cycle
    for (int k = 0; k < 4; k++) begin
      phase = (real'(k) + 0.5) * core_period / 4.0;
      $display("%t resets: first write after rst_n, clock 39 at %0.2f ns after a core edge", $realtime, phase);
      reset_then_write(250.0, REG_IRQ_EN, (32'h0000_0001 << k) | 32'h0000_0800, phase);
    end
    write_register(REG_IRQ_EN, 32'h0);
    check_reset_values("after rst_n from a random state");

    $display("%t resets: baseline transmit delay", $realtime);
    start_traffic(32'h2);
    wait_samples(2 * frame_len());
    measure_tx_delay(baseline);
    $display("%t resets: transmit burst %0d samples after the own slot start", $realtime, baseline);
    drain_ring();
    entries.delete();

    // Sample path reset alone. The peers go off the air with the first one: sample_count
    // restarts, so every peer's elapsed count is stale and its first slot after the reset must
    // search.
    for (int k = 0; k < steps; k++) begin
      write_register(REG_STATUS, 32'hFFFF_FFFF);
      adc.clear_peers();
      soft_reset_edge(32'h8, k, phase);
      $display("%t resets: rst_sample written from core edge %0d, %0.2f ns into the sample period", $realtime, k, phase);
      release_sample = now_sample();
      read_time(count);
      check(count < longint'(2 * slot_len) + (now_sample() - release_sample),
            $sformatf("sample_count %0d after rst_sample", count));
      expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS.time_lost after rst_sample");
      measure_tx_delay(delay);
      check(delay == baseline, $sformatf("transmit delay %0d after rst_sample, %0d before", delay, baseline));
      if (k == 0)
        check_stale_entries("rst_sample");
    end

    // Datapath reset alone, released in the integration of slot 0, so that slot 1 is set up
    // at once and its first sample is the first after the lost ones
    for (int k = 0; k < steps; k++) begin
      drain_ring();
      entries.delete();
      write_register(REG_STATUS, 32'hFFFF_FFFF);
      slot_zero = dac.burst_starts[dac.burst_starts.size() - 1] - baseline + longint'(slot_len);
      while (slot_zero - RESET_LEAD < now_sample() + 4)
        slot_zero += longint'(frame_len());
      wait_until_sample(slot_zero - RESET_LEAD);
      reset_sample = now_sample();
      soft_reset_edge(32'h10, k, phase);
      release_sample = now_sample();
      $display("%t resets: rst_datapath written from core edge %0d, %0.2f ns into the sample period", $realtime, k, phase);
      expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS.time_lost after rst_datapath");
      measure_tx_delay(delay);
      check(delay == baseline, $sformatf("transmit delay %0d after rst_datapath, %0d before", delay, baseline));
      wait_samples(frame_len() + slot_len);
      drain_ring();
      check_interrupted_entries(reset_sample, release_sample, "rst_datapath", 1);
    end

    // Both soft resets together
    for (int k = 0; k < 2; k++) begin
      phase = 25.0 * random.uniform();
      $display("%t resets: both soft resets at phase %0.2f ns", $realtime, phase);
      write_register(REG_STATUS, 32'hFFFF_FFFF);
      refuse_frame_adjust("before both soft resets");
      soft_reset(32'h18, phase);
      expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS.time_lost after both soft resets");
      expect_register(REG_STATUS, 32'h800, 32'h800, "STATUS.frame_adj_dropped after both soft resets");
      measure_tx_delay(delay);
      check(delay == baseline, $sformatf("transmit delay %0d after both soft resets, %0d before", delay, baseline));
    end

    // rst_n in mid-traffic, at its minimum, also during a soft reset
    for (int k = 1; k < 3; k++) begin
      phase = 25.0 * random.uniform();
      $display("%t resets: rst_n in traffic at phase %0.2f ns%s", $realtime, phase, k == 2 ? " during rst_sample" : "");
      refuse_frame_adjust("before rst_n");
      write_register(REG_IRQ_EN, 32'h800);
      check(sts_irq === 1'b1, "sts_irq from STATUS.frame_adj_dropped before rst_n");
      if (k == 2)
        write_ctrl(ctrl | 32'h8);
      @(posedge adc_clk);
      #(phase);
      dac.pause();
      reset_then_write(250.0, REG_NODE, 32'h0009_0303);
      check(sts_irq === 1'b0, "sts_irq after rst_n in traffic");
      check_reset_values_except_node();
      adc.clear_peers();
      start_traffic(32'h2);
      measure_tx_delay(delay);
      check(delay == baseline, $sformatf("transmit delay %0d after rst_n, %0d before", delay, baseline));
    end

    // Transfers right after chip select, after every kind of reset
    // The release and the write after it are swept over the handover's core cycle
    host.select_lead = 25.0;
    for (int k = 0; k < 4; k++) begin
      phase = (real'(k) + 0.5) * core_period / 4.0;
      $display("%t resets: write in the first transfer after each soft reset, release at %0.2f ns after a core edge",
               $realtime, phase);
      write_ctrl(ctrl | 32'h18);
      write_register(REG_TX_MSG_LO, 32'hA5A5_0001 + 32'(k));
      @(posedge clk_core);
      #(handover_delay(0.0, phase));
      write_ctrl(ctrl & ~32'h18);
      write_register(REG_TX_MSG_HI, 32'h5A5A_0002 + 32'(k));
      expect_register(REG_TX_MSG_LO, 32'hFFFF_FFFF, 32'hA5A5_0001 + 32'(k), "TX_MSG low written during soft resets");
      expect_register(REG_TX_MSG_HI, 32'hFFFF_FFFF, 32'h5A5A_0002 + 32'(k), "TX_MSG high written after soft resets");
    end
    host.select_lead = 30.0;
    dac.pause();
    write_ctrl(32'h0);
    check(miso_errors == 0, $sformatf("%0d samples of spi_miso high outside a read", miso_errors));
  endtask

  task automatic check_reset_values_except_node();
    foreach (reset_values[k]) begin
      if (reset_values[k].address != REG_NODE)
        expect_register(reset_values[k].address, reset_values[k].mask, reset_values[k].value,
                        {reset_values[k].name, " after rst_n in traffic"});
    end
  endtask

  // Wait for a STATUS bit, polling over SPI
  task automatic wait_status(input int bit_index, input logic value, input real timeout_ns, output bit seen);
    logic [31:0] data;
    real limit;
    limit = $realtime + timeout_ns;
    seen = 0;
    while ($realtime < limit && !seen) begin
      read_register(REG_STATUS, data);
      seen = (data[bit_index] == value);
    end
  endtask

  // Entries of enabled peers resume, locked, after an interruption
  task automatic check_recovery(input int frames, input string name);
    int locked[64];
    int valid;
    ring_entry_t entry;
    drain_ring();
    entries.delete();
    wait_samples(longint'(frames) * frame_len());
    drain_ring();
    valid = 0;
    foreach (locked[p])
      locked[p] = 0;
    while (entries.size() > 0) begin
      entry = entries.pop_front();
      if (!entry_kind(entry) && !entry_invalid(entry)) begin
        valid++;
        if (entry_locked(entry))
          locked[entry_peer(entry)]++;
      end
    end
    for (int p = 0; p < 64; p++) begin
      if (peer_enable[p] && p != own_slot)
        check(locked[p] > 0, $sformatf("%s: peer %0d not locked again within %0d frames", name, p, frames));
    end
    check(valid > 0, $sformatf("%s: no valid entries within %0d frames", name, frames));
  endtask

  // Memory BIST by SPI and by pin, in mid-traffic
  task automatic test_bist();
    longint baseline;
    longint delay;
    logic [31:0] data;
    bit seen;
    real start;
    watchdog_ns = 6.0e6;

    chip_reset(250.0);
    miso_watch = 1;
    start_traffic(32'h2);
    wait_samples(4 * frame_len());
    measure_tx_delay(baseline);
    drain_ring();
    entries.delete();

    $display("%t bist: start by SPI in mid-traffic", $realtime);
    write_register(REG_IRQ_EN, 32'h10);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    @(posedge adc_clk);
    #(25.0 * random.uniform());
    dac.pause();
    start = $realtime;
    write_register(REG_CTRL, ctrl | 32'h20);
    expect_register(REG_CTRL, 32'h20, 32'h0, "CTRL.bist_start reads as 0");
    read_register(REG_BIST, data);
    check(data[9] || data[8], $sformatf("BIST neither running nor done after the start: %h", data));
    read_register(REG_RING_DATA0, data);
    wait_status(4, 1'b1, 200.0e3, seen);
    check(seen, "STATUS.bist_done within 200 us");
    $display("%t bist: done after %0.1f us", $realtime, ($realtime - start) / 1000.0);
    expect_register(REG_BIST, 32'h3FF, 32'h100, "BIST after the SPI run");
    expect_register(REG_STATUS, 32'h39, 32'h11, "STATUS after the SPI run");
    read_register(REG_RING_PTR, data);
    check(data[7:0] == 0 && data[15:8] <= 2, $sformatf("RING_PTR %h after BIST, pointers not restarted", data));
    check(sts_irq === 1'b1, "sts_irq from STATUS.bist_done");
    write_register(REG_IRQ_EN, 32'h0);
    dac.resume();
    measure_tx_delay(delay);
    check(delay == baseline, $sformatf("transmit delay %0d after BIST, %0d before", delay, baseline));
    check_recovery(5, "after the SPI BIST run");

    $display("%t bist: start by pin in mid-traffic", $realtime);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    @(posedge clk_core);
    #(core_period * random.uniform());
    dac.pause();
    bist_view = 1;
    bist_mode = 1;
    start = $realtime;
    #1000.0;
    check(sts_irq === 1'b0, "sts_irq (BIST done) low while BIST runs");
    expect_register(REG_STATUS, 32'h8, 32'h8, "STATUS.bist_running during the pin run");
    while (sts_irq !== 1'b1 && $realtime < start + 200.0e3)
      @(posedge clk_core);
    check(sts_irq === 1'b1, "sts_irq shows BIST done within 200 us");
    check(sts_tx_en === 1'b0, "sts_tx_en shows no BIST failure");
    $display("%t bist: pin run done after %0.1f us", $realtime, ($realtime - start) / 1000.0);
    expect_register(REG_BIST, 32'h3FF, 32'h100, "BIST after the pin run");
    #(2000.0 * random.uniform());
    bist_mode = 0;
    #200.0;
    bist_view = 0;
    read_register(REG_RING_PTR, data);
    check(data[7:0] == 0 && data[15:8] <= 2, $sformatf("RING_PTR %h after the pin run, pointers not restarted", data));
    expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS.time_lost after the pin run");
    dac.resume();
    measure_tx_delay(delay);
    check(delay == baseline, $sformatf("transmit delay %0d after the pin run, %0d before", delay, baseline));
    check_recovery(5, "after the pin BIST run");
    dac.pause();
    write_ctrl(32'h0);
  endtask

  // Ring overrun at the shortest slot with 64 peers, snapshot integrity and order. Searching
  // peers give entries too, so no peer signal is needed.
  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] pointers;
    ring_entry_t entry;
    ring_entry_t previous;
    bit seen;
    longint start;
    int count;
    watchdog_ns = 4.0e6;

    chip_reset(250.0);
    configure(65, 256, 192, 64, 9, 9, '1, 32'h0100_0000);
    configure_tracking(2);

    // With nothing on the air every lag sums exactly zero, so no slot is strong even at a
    // threshold of zero and no entry may be locked
    write_register(REG_ACQ, acq_value(0, 2));
    dac.resume();
    start_time_base(32'h2);

    $display("%t ring: filling the ring without reading", $realtime);
    wait_status(1, 1'b1, 3.0e6, seen);
    check(seen, "STATUS.ring_overrun within 3 ms");
    read_register(REG_RING_PTR, pointers);
    check(pointers[7:0] == pointers[15:8] && !pointers[16], $sformatf("RING_PTR %h after an overrun", pointers));

    $display("%t ring: snapshot held while the writer overwrites it", $realtime);
    read_register(REG_RING_DATA0, entry.word[0]);
    wait_samples(3 * slot_len);
    for (int k = 1; k < 4; k++)
      read_register(7'(REG_RING_DATA0 + k), entry.word[k]);
    start = slot_start_of(entry_frame(entry), entry_peer(entry));
    check(bench_of_count(longint'(entry.word[1])) == start, $sformatf("snapshot words disagree: %s", entry_text(entry)));
    check(!entry_locked(entry), $sformatf("locked without a signal: %s", entry_text(entry)));

    $display("%t ring: entries in order after the overrun", $realtime);
    write_register(REG_PEER_EN_LO, 32'h1);
    write_register(REG_STATUS, 32'h2);
    count = 0;
    previous = entry;
    read_register(REG_RING_PTR, pointers);
    while (!pointers[16] && count < 16) begin
      read_entry(entry);
      check(!entry_locked(entry), $sformatf("locked without a signal: %s", entry_text(entry)));
      if (!entry_kind(entry) && !entry_kind(previous))
        check(entry.word[1] - previous.word[1] < 32'(frame_len() * 2) && entry.word[1] != previous.word[1],
              $sformatf("entry out of order: %s after %s", entry_text(entry), entry_text(previous)));
      previous = entry;
      count++;
      read_register(REG_RING_PTR, pointers);
    end
    check(count == 16, $sformatf("only %0d entries read after the overrun", count));

    // Read on into frame 1, whose windows start below the code and leave the lags an odd
    // number of contributions
    count = 0;
    for (int k = 0; k < 64 && count < 2; k++) begin
      read_register(REG_RING_DATA0, entry.word[0]);
      read_register(REG_RING_DATA3, entry.word[3]);
      check(!entry_locked(entry), $sformatf("locked without a signal: word 0 %h", entry.word[0]));
      if (entry_frame(entry) >= 1)
        count++;
    end
    check(count == 2, "no entries of frame 1 after the overrun");
    write_register(REG_STATUS, 32'h2);
    wait_samples(8 * slot_len);
    expect_register(REG_STATUS, 32'h2, 32'h0, "STATUS.ring_overrun once the reader keeps up");

    $display("%t ring: datapath reset empties the ring", $realtime);
    write_register(REG_PEER_EN_LO, 32'h0);
    dac.pause();
    write_ctrl(ctrl | 32'h10);
    write_ctrl(ctrl & ~32'h10);
    expect_register(REG_RING_PTR, 32'h1_0000, 32'h1_0000, "RING_PTR empty after rst_datapath");
    expect_register(REG_STATUS, 32'h4, 32'h0, "STATUS.ring_ready after rst_datapath");
    read_register(REG_RING_DATA0, data);
    check(data == 0, $sformatf("empty ring reads %h", data));
    dac.pause();
    write_ctrl(32'h0);
  endtask

  // Collect the entries of each peer by frame
  ring_entry_t by_peer[64][int];

  task automatic sort_entries();
    ring_entry_t entry;
    while (entries.size() > 0) begin
      entry = entries.pop_front();
      if (!entry_kind(entry))
        by_peer[entry_peer(entry)][entry_frame(entry)] = entry;
    end
  endtask

  // Locked entries of a peer from a frame on: code and carrier against the model
  task automatic check_peer_entries(input int peer, input int from_frame, input int lock_side, input string name,
                                    input real code_limit = -1.0);
    real code_error;
    real carrier_error;
    real step_error;
    real worst_code;
    real worst_carrier;
    int count;
    ring_entry_t entry;
    ring_entry_t previous;
    bit have_previous;
    worst_code = 0.0;
    worst_carrier = 0.0;
    count = 0;
    have_previous = 0;
    if (code_limit < 0.0)
      code_limit = code_tolerance;
    foreach (by_peer[peer][frame]) begin
      if (frame < from_frame)
        continue;
      entry = by_peer[peer][frame];
      check(entry_locked(entry) && !entry_invalid(entry), $sformatf("%s: not locked in frame %0d: %s", name, frame,
                                                                    entry_text(entry)));
      code_error = code_range_error(entry);
      carrier_error = carrier_range_error(entry, 1.0);
      if (lock_side >= 0)
        carrier_error = wrapped_error(carrier_error, 0.5 * lock_side, 1.0);
      else
        carrier_error = wrapped_error(carrier_error, 0.0, 0.5);
      if (code_error < 0.0 ? -code_error > worst_code : code_error > worst_code)
        worst_code = code_error < 0.0 ? -code_error : code_error;
      if (carrier_error < 0.0 ? -carrier_error > worst_carrier : carrier_error > worst_carrier)
        worst_carrier = carrier_error < 0.0 ? -carrier_error : carrier_error;
      check(code_error < code_limit && code_error > -code_limit,
            $sformatf("%s: code pseudorange %0.4f chips, model %0.4f, frame %0d", name, fixed_16_16(entry.word[2]),
                      expected_code_range(peer, frame), frame));
      check(carrier_error < carrier_tolerance && carrier_error > -carrier_tolerance,
            $sformatf("%s: carrier pseudorange %0.4f cycles, model %0.4f (lock side %0d), frame %0d", name,
                      fixed_16_16(entry.word[3]), carrier_at(peer, slot_start_of(frame, peer)), lock_side, frame));

      // Whole cycles between frames show a false lock at a multiple of half the frame rate
      if (have_previous && entry_frame(previous) == frame - 1) begin
        step_error = wrapped_error(fixed_16_16(entry.word[3] - previous.word[3]),
                                   peers[peer].carrier_freq * real'(frame_len()), 65536.0);
        check(step_error < carrier_tolerance && step_error > -carrier_tolerance,
              $sformatf("%s: carrier advanced %0.4f cycles in frame %0d, model %0.4f", name,
                        fixed_16_16(entry.word[3] - previous.word[3]), frame, peers[peer].carrier_freq * real'(frame_len())));
      end
      previous = entry;
      have_previous = 1;
      count++;
    end
    check(count > 0, $sformatf("%s: no entries from frame %0d", name, from_frame));
    $display("%t %s: %0d entries, worst code error %0.4f chips, worst carrier error %0.4f cycles", $realtime, name, count,
             worst_code, worst_carrier);
  endtask

  // Code and carrier tracking: pseudoranges, 180 degree lock, pull-in beyond the first false lock.
  // The carrier rate saturates at 2^19 x 2^-32 cycle a sample (4.9 kHz), so the frame must be longer
  // than 102.4 us for half its rate to lie inside the pull-in range.
  task automatic test_track();
    real false_lock;
    watchdog_ns = 4.0e6;
    chip_reset(250.0);
    configure(4, 1280, 1216, 3, 3, 3, 64'h7, 32'h0100_0000);
    configure_tracking(2);
    dac.resume();
    start_time_base(32'h2);
    start_reader();

    // Half the frame rate in cycles a sample: the first false lock of a Costas loop
    false_lock = 0.5 / real'(frame_len());
    $display("%t track: first false lock at %0.2f kHz, peer 0 offset %0.2f kHz", $realtime,
             false_lock * 40.0e3, 1.15 * false_lock * 40.0e3);
    void'(add_peer(0, 10.30, 1.15 * false_lock, 9.0, 0.2));
    void'(add_peer(1, 23.70, 0.0, 9.0, 0.45));
    void'(add_peer(2, 25.10, 0.0, 9.0, 0.05));
    wait_until_sample(slot_start_of(13, 0));
    stop_reader();
    sort_entries();

    // The code loop of peer 0 still settles from the pull-in, so its delay is held to one chip
    check_peer_entries(0, 9, -1, "track peer 0, frequency pull-in", 1.0);
    check_peer_entries(1, 4, 1, "track peer 1, 180 degrees");
    check_peer_entries(2, 4, 0, "track peer 2, 0 degrees");
    dac.pause();
    write_ctrl(32'h0);
  endtask

  // Acquisition at every lag. The peers come on the air after frame 0, in which every peer
  // searches the window around 0 chips, and peer p sits on lag 2p - 1 of the next window, 8 to
  // 23.5 chips. Every lag from 0 to 30 is then the peak or a neighbour of one peer, and the lock
  // slot's pseudorange comes from the peak lag and its two neighbours alone.
  task automatic test_lags();
    int lag;
    ring_entry_t entry;
    bit found;
    watchdog_ns = 1.0e6;

    chip_reset(250.0);
    configure(16, 256, 192, 0, 0, 0, 64'hFFFE, 32'h0100_0000);
    configure_tracking(2);
    start_time_base(32'h0);
    wait_until_sample(slot_start_of(1, 0));
    for (int p = 1; p < 16; p++)
      void'(add_peer(p, real'(LAG_COUNT / 4) + real'(2 * p - 1) / 2.0, 0.0, 9.0));

    // Read the search entries of frame 0 while frame 1 runs
    wait_until_sample(slot_start_of(1, 1));
    for (int p = 1; p < 16; p++) begin
      read_register(REG_RING_DATA0, entry.word[0]);
      read_register(REG_RING_DATA3, entry.word[3]);
      check(entry_frame(entry) == 0 && !entry_locked(entry), $sformatf("entry in frame 0: word 0 %h", entry.word[0]));
    end
    wait_until_sample(slot_start_of(2, 1));
    drain_ring();
    sort_entries();

    // Check the first locked entry of each peer
    for (int p = 1; p < 16; p++) begin
      lag = 2 * p - 1;
      found = 0;
      foreach (by_peer[p][frame]) begin
        entry = by_peer[p][frame];
        if (found || !entry_locked(entry))
          continue;
        found = 1;
        $display("%t lags: peer %0d on lag %0d locked in frame %0d, code pseudorange %0.4f, model %0.4f", $realtime, p,
                 lag, frame, fixed_16_16(entry.word[2]), expected_code_range(p, frame));
        check(frame == 1, $sformatf("peer %0d on lag %0d locked in frame %0d, expected 1", p, lag, frame));
        check(code_range_error(entry) < code_tolerance && code_range_error(entry) > -code_tolerance,
              $sformatf("peer %0d on lag %0d: code pseudorange %0.4f at lock, model %0.4f", p, lag,
                        fixed_16_16(entry.word[2]), expected_code_range(p, frame)));
      end
      check(found, $sformatf("peer %0d on lag %0d never locked", p, lag));
    end
    write_ctrl(32'h0);
    check_aligned_peak();
  endtask

  // Peak magnitude of a burst that starts with the slot, in search window 0, where the bank fills
  // the taps below lag LAG_COUNT/2 at the first sample. With no carrier and the peer's phase at 0,
  // the wipe-off in sector 0 turns each sample (I, 0) into (2I, -I), so the prompt of a peer of
  // amplitude 9 sums to (18 int_len, -9 int_len) and M = 27 int_len - 1. The slot must be weak at
  // threshold ceil(M / 64) and strong one step below it.
  task automatic check_aligned_peak();
    int magnitude;
    int threshold;
    int searched;
    int locked;
    ring_entry_t entry;

    // Set up one peer at delay 0
    chip_reset(250.0);
    adc.clear_peers();
    entries.delete();
    configure(4, 256, 192, 0, 0, 0, 64'h2, 32'h0);
    configure_tracking(0);
    magnitude = 27 * int_len - 1;
    threshold = (magnitude + 63) / 64;
    write_register(REG_ACQ, acq_value(threshold, 0));
    start_time_base(32'h0);
    void'(add_peer(1, 0.0, 0.0, 9.0, 0.0));
    $display("%t lags: aligned peak, M = %0d, threshold %0d x 64", $realtime, magnitude, threshold);

    // Check that frames 1 and 2 stay in the search
    wait_until_sample(slot_start_of(3, 0));
    drain_ring();
    searched = 0;
    while (entries.size() > 0) begin
      entry = entries.pop_front();
      if (entry_peer(entry) != 1 || entry_frame(entry) < 1)
        continue;
      searched++;
      check(!entry_locked(entry), $sformatf("aligned peak locked at threshold %0d x 64 in frame %0d, M is %0d",
                                            threshold, entry_frame(entry), magnitude));
    end
    check(searched > 0, "aligned peak: no search entries in frames 1 and 2");

    // Lower the threshold by one step and expect the lock
    write_register(REG_ACQ, acq_value(threshold - 1, 0));
    $display("%t lags: aligned peak, threshold %0d x 64", $realtime, threshold - 1);
    wait_until_sample(slot_start_of(5, 0));
    drain_ring();
    locked = 0;
    while (entries.size() > 0) begin
      entry = entries.pop_front();
      if (entry_peer(entry) == 1 && entry_frame(entry) >= 3 && entry_locked(entry))
        locked++;
    end
    check(locked > 0, $sformatf("aligned peak did not lock in frames 3 and 4 at threshold %0d x 64, M is %0d",
                                threshold - 1, magnitude));
    $display("%t lags: aligned peak, %0d search entries, %0d locked entries", $realtime, searched, locked);
    write_ctrl(32'h0);
  endtask

  // Sustained workload: every peer slot with the full code search, transmitter on
  task automatic test_workload();
    int valid[int];
    int received;
    int correlated;
    int first_frame;
    int last_frame;
    int locked_count;
    ring_entry_t entry;
    logic [31:0] data;
    watchdog_ns = 3.0e6;

    chip_reset(250.0);
    configure(8, 256, 192, 7, 7, 7, 64'h7F, 32'h0100_0000);
    configure_tracking(CODE_LENGTH / (LAG_COUNT / 2) + 1);
    write_register(REG_TRACK_MAX, 32'h1);
    dac.resume();
    start_time_base(32'h2);
    reader_ranges = 0;
    start_reader();

    // Four peers on the air, three slots searched over the whole code in every frame
    for (int p = 0; p < 4; p++)
      void'(add_peer(p, 9.0 + 5.3 * p, 0.00002 * (p - 2), 9.0));
    adc.noise_sigma = 1.5;
    first_frame = 2;
    last_frame = 13;
    wait_until_sample(slot_start_of(last_frame + 2, 0));
    stop_reader();
    reader_ranges = 1;
    drain_ring();

    // Integrated samples of every received slot in the window, from the entries
    locked_count = 0;
    while (entries.size() > 0) begin
      entry = entries.pop_front();
      if (entry_kind(entry) || entry_frame(entry) < first_frame || entry_frame(entry) > last_frame)
        continue;
      if (!entry_invalid(entry))
        valid[entry_frame(entry) * 64 + entry_peer(entry)] = 1;
      if (entry_locked(entry) && entry_peer(entry) < 4 && entry_frame(entry) >= 6)
        locked_count++;
    end
    received = (last_frame - first_frame + 1) * 7;
    correlated = valid.size();
    $display("%t workload: %0d of %0d received slots integrated whole", $realtime, correlated, received);
    check(correlated == received, $sformatf("%0d of %0d slots integrated", correlated, received));
    check(locked_count == (last_frame - 6 + 1) * 4, $sformatf("%0d locked entries of the four peers", locked_count));
    expect_register(REG_STATUS, 32'h41, 32'h0, "STATUS.time_lost and tx_underrun in the workload");
    $display("FIGURE correlated_pct %0.1f", 100.0 * real'(correlated) * real'(int_len) / (real'(received) * real'(int_len)));
    read_register(REG_TRACK_MAX, data);
    $display("FIGURE track_latency_cycles %0d", data);
    check(data > 0 && data <= 200, $sformatf("TRACK_MAX %0d", data));
    dac.pause();
    write_ctrl(32'h0);
  endtask

  // Message decoded from the DAC bursts between two frames, from the differential states
  function automatic logic [79:0] transmitted_message(int first_frame);
    bit states[int];
    logic [79:0] bits;
    int frame;
    foreach (dac.burst_starts[k]) begin
      frame = frame_of(dac.burst_starts[k] - TX_DAC_LATENCY);
      states[frame] = dac.burst_states[k];
    end
    bits = 'x;
    for (int b = 0; b < 80; b++) begin
      if (states.exists(first_frame + b) && states.exists(first_frame + b - 1))
        bits[79 - b] = states[first_frame + b] ^ states[first_frame + b - 1];
    end
    return bits;
  endfunction

  // Two modeled nodes exchange ranges with the chip; reports at 180 degrees and around a phase
  // slip; then the two updates drive the code steering to its negative limit and the transmit
  // code start to its hold behind.
  task automatic test_twoway();
    ring_entry_t entry;
    ring_entry_t held[64];
    ring_entry_t twoway[$];
    logic [31:0] reported[64];
    logic [63:0] report;
    logic [79:0] expected;
    logic [79:0] decoded;
    logic [31:0] data;
    int message_ok[64];
    int frame;
    bit seen_negative;
    real offset_first;
    real offset_second;
    watchdog_ns = 7.0e6;

    chip_reset(250.0);
    configure(5, 256, 192, 2, 2, 2, 64'h1B, 32'h0100_0000);
    configure_tracking(2);
    write_register(REG_FILTER_Q, 32'h0001_0001);
    write_register(REG_FILTER_R, 32'h0100_0000);
    write_register(REG_STEER_CTRL, 32'h0000_0000);
    dac.resume();
    start_time_base(32'h2);
    start_reader();
    reader_ranges = 0;

    // Delays stay close to the slot start, so that the short slots integrate most of each burst.
    // Node B at 0 degrees and node C locked at 180 degrees report to this node (node 2). Their
    // slots lie either side of the own slot, so that one own burst follows each update.
    void'(add_peer(0, 10.40, 0.0, 9.0, 0.10));
    void'(add_peer(3, 11.60, 0.0, 9.0, 0.45));
    // Peer 1 slips by half a cycle inside a message; peer 4 slips between messages and then
    // reports to another node
    void'(add_peer(1, 12.30, 0.0, 9.0, 0.20));
    void'(add_peer(4, 9.80, 0.0, 9.0, 0.30));
    peers[1].messages.push_back('{start_frame: 4, bits: message_frame(report_data(2, 3, 32'h0012_3456))});
    peers[1].slip_frames.push_back(40);
    peers[4].slip_frames.push_back(30);

    // Reports of frame 79, sent in frames 80 to 159, from the model's own ranges
    wait_until_sample(slot_start_of(79, 0));
    reported[0] = 32'(longint'($floor((expected_code_range(0, 79) - 300.0) * TWO_POW_16)));
    reported[3] = 32'(longint'($floor((expected_code_range(3, 79) - 600.0) * TWO_POW_16)));
    reported[4] = 32'(longint'($floor((expected_code_range(4, 79) + 2.0) * TWO_POW_16)));
    peers[0].messages.push_back('{start_frame: 80, bits: message_frame(report_data(2, 79, reported[0]))});
    peers[3].messages.push_back('{start_frame: 80, bits: message_frame(report_data(2, 79, reported[3]))});
    peers[4].messages.push_back('{start_frame: 80, bits: message_frame(report_data(9, 79, reported[4]))});

    // The addressee scan at the start of frame 158 starts after peer 0 and sees only peer 20
    // enabled above it, so the next report goes to peer 20. PEER_EN is restored before slot 1 is
    // set up.
    wait_until_sample(slot_start_of(157, 0));
    stop_reader();
    wait_until_sample(slot_start_of(157, 4) + 8);
    write_register(REG_PEER_EN_LO, 32'h0010_0001);
    wait_until_sample(slot_start_of(158, 0) + 8);
    write_register(REG_PEER_EN_LO, peer_enable[31:0]);

    // Steering on before the updates. The hold stops each limit within a few samples, so the
    // limits show in the code start S of the bursts that follow.
    wait_until_sample(slot_start_of(159, 0));
    write_ctrl(ctrl | 32'h40);
    dac.steered = 1;

    // Offset after each update. The residual saturates at -128 chips and the second gain is about
    // 1/2, so the offset is about -127.5 and then -191.5 chips, past the -160 chips that give the
    // largest negative code step of 1/8 chip a sample at 1,280 samples a frame.
    wait_until_sample(slot_start_of(159, 1) + 150);
    read_register(REG_OFFSET, data);
    offset_first = signed_16_16(data);
    wait_until_sample(slot_start_of(159, 4) + 150);
    read_register(REG_OFFSET, data);
    offset_second = signed_16_16(data);
    $display("%t twoway: OFFSET %0.4f chips after the first update, %0.4f after the second", $realtime,
             offset_first, offset_second);
    check(offset_first < -120.0 && offset_first > -130.0, $sformatf("OFFSET %0.4f after y = -150 chips", offset_first));
    check(offset_second < -180.0 && offset_second > -200.0, $sformatf("OFFSET %0.4f after y = -300 chips", offset_second));
    wait_until_sample(slot_start_of(160, own_slot) + int_len + 2 * TX_DAC_LATENCY);
    write_ctrl(ctrl & ~32'h40);
    drain_ring();
    seen_negative = 0;
    foreach (dac.steered_starts[k]) begin
      if (dac.steered_starts[k] <= -0.3)
        seen_negative = 1;
    end
    $display("%t twoway: %0d steered bursts, code starts %p, leading samples left out %p", $realtime,
             dac.steered_bursts, dac.steered_starts, dac.steered_missing);
    check(seen_negative, "transmit code start did not reach the hold at -3/8 chip");

    // Sort the entries
    foreach (message_ok[p])
      message_ok[p] = -1;
    while (entries.size() > 0) begin
      entry = entries.pop_front();
      if (entry_kind(entry)) begin
        twoway.push_back(entry);
        continue;
      end
      if (entry_frame(entry) == 79)
        held[entry_peer(entry)] = entry;
      if (entry_message(entry)) begin
        $display("%t twoway: report decoded from peer %0d in frame %0d", $realtime, entry_peer(entry), entry_frame(entry));
        if (message_ok[entry_peer(entry)] < 0)
          message_ok[entry_peer(entry)] = entry_frame(entry);
      end
    end

    // Held ranges against the model
    foreach (reported[p]) begin
      if (p == 0 || p == 3 || p == 4) begin
        check(entry_locked(held[p]), $sformatf("peer %0d not locked in frame 79", p));
        check(code_range_error(held[p]) < code_tolerance && code_range_error(held[p]) > -code_tolerance,
              $sformatf("peer %0d range %0.4f in frame 79, model %0.4f", p, fixed_16_16(held[p].word[2]),
                        expected_code_range(p, 79)));
      end
    end

    // Reports: 180 degrees decoded, the slipped word dropped, the word after a slip decoded
    check(message_ok[0] == 159, $sformatf("report of peer 0 decoded in frame %0d, expected 159", message_ok[0]));
    check(message_ok[3] == 159, $sformatf("report of peer 3 (180 degrees) decoded in frame %0d, expected 159", message_ok[3]));
    check(message_ok[1] < 0, $sformatf("message of peer 1 with a phase slip accepted in frame %0d", message_ok[1]));
    check(message_ok[4] == 159, $sformatf("report of peer 4 after a slip decoded in frame %0d, expected 159", message_ok[4]));

    // Two-way entries: same pair and frame, own node only
    check(twoway.size() == 2, $sformatf("%0d two-way entries, expected 2", twoway.size()));
    foreach (twoway[k]) begin
      entry = twoway[k];
      $display("%t twoway: %s", $realtime, entry_text(entry));
      check(entry_peer(entry) == 0 || entry_peer(entry) == 3, $sformatf("two-way entry of peer %0d", entry_peer(entry)));
      if (entry_peer(entry) == 0 || entry_peer(entry) == 3) begin
        check(entry.word[3] == reported[entry_peer(entry)], $sformatf("two-way entry reports %h, peer sent %h",
                                                                      entry.word[3], reported[entry_peer(entry)]));
        check(entry.word[2] == held[entry_peer(entry)].word[2] - reported[entry_peer(entry)],
              $sformatf("two-way difference %h, held %h minus reported %h", entry.word[2],
                        held[entry_peer(entry)].word[2], reported[entry_peer(entry)]));
        check(entry_frame(entry) == 159, $sformatf("two-way entry in frame %0d", entry_frame(entry)));
      end
    end
    expect_register(REG_STATUS, 32'h80, 32'h80, "STATUS.twoway");

    // Transmitted reports: none addressed in frames 0 to 79, peer 0's range of frame 79 in 80 to 159
    expected = message_frame(report_data(2, 1023, 32'h0, 0));
    decoded = transmitted_message(0);
    check(decoded[78:0] === expected[78:0], $sformatf("first transmitted message %h, expected %h", decoded, expected));
    expected = message_frame(report_data(0, 79, held[0].word[2], 1));
    decoded = transmitted_message(80);
    check(decoded === expected, $sformatf("second transmitted message %h, expected %h", decoded, expected));
    check(dac.steered_bursts > 0 && dac.steered_errors == 0,
          $sformatf("%0d steered bursts, %0d without a valid code sequence", dac.steered_bursts, dac.steered_errors));

    // Check the sync word and addressee of the third message
    wait_until_sample(slot_start_of(173, own_slot + 1) + 2 * TX_DAC_LATENCY);
    expected = message_frame(report_data(20, 159, 32'h0, 0));
    decoded = transmitted_message(160);
    check(decoded[79:66] === expected[79:66], $sformatf("third transmitted message starts %h, expected %h (addressee 20)",
                                                        decoded[79:66], expected[79:66]));
    dac.pause();
    write_ctrl(32'h0);
  endtask

  // Largest code steering step, 1/8 chip a sample
  localparam logic [31:0] STEP_LIMIT = 32'h2000_0000;

  // Chips of the latest steered burst against a code that starts at position 0 and takes a step of
  // 1/8 chip on `count` samples from sample `onset`
  function automatic bit step_fits(input int onset, input int count, input logic [31:0] frequency);
    longint position;
    int sign;
    int index;
    bit state_match[2];
    state_match = '{1, 1};
    position = 0;
    foreach (dac.steered_in_phase[k]) begin
      index = dac.steered_carrier[k];
      if (cos_table10(index) != 0)
        sign = (dac.steered_in_phase[k] * cos_table10(index) > 0) ? 1 : -1;
      else
        sign = (dac.steered_quadrature[k] * sin_table10(index) > 0) ? 1 : -1;
      for (int state = 0; state < 2; state++) begin
        if (((sign < 0) ^ dac.own_chips[0] ^ state) != dac.own_chips[int'((position >>> 32) % CODE_LENGTH)])
          state_match[state] = 0;
      end
      position += longint'(frequency) + ((k >= onset && k < onset + count) ? longint'(STEP_LIMIT) : 0);
    end
    return state_match[0] || state_match[1];
  endfunction

  // Code steering at the positive step limit. One report drives the filter, and R = 1 makes it take
  // the whole residual, so the offset plus drift passes the 128 chips that give the largest step of
  // 1/8 chip a sample at 1,024 samples a frame. The report of peer 0 completes in slot 0 and the
  // update lands inside the own burst in slot 1, which starts at code position 0. Where in the burst
  // it lands moves by a sample with the ADC clock's phase, and the chips alone cannot always tell
  // neighbouring onsets apart, so a carrier steering ratio of 1/32 cycle a chip marks each sample
  // that takes the step with one more carrier table index. The chips must then follow that step.
  task automatic test_steer();
    logic [31:0] reported;
    logic [31:0] data;
    real offset;
    real drift;
    real phase;
    int stepped[$];
    int onset;
    int count;
    int below_boundary;
    int starts_before;
    int accumulated;
    bit seen_positive;
    watchdog_ns = 5.0e6;

    chip_reset(250.0);
    configure(4, 256, 190, 1, 1, 1, 64'h1, 32'h0100_0000);
    configure_tracking(2);
    write_register(REG_FILTER_Q, 32'h0001_0001);
    write_register(REG_FILTER_R, 32'h0);
    write_register(REG_STEER_CTRL, 32'h0000_0080);
    dac.carr_steer_step = 1;
    dac.resume();
    start_time_base(32'h2);
    void'(add_peer(0, 10.40, 0.0, 9.0, 0.10));

    // Report of frame 79 that measures this node 150 chips late
    wait_until_sample(slot_start_of(79, 0));
    reported = 32'(longint'($floor((expected_code_range(0, 79) + 300.0) * TWO_POW_16)));
    peers[0].messages.push_back('{start_frame: 80, bits: message_frame(report_data(1, 79, reported))});

    wait_until_sample(slot_start_of(159, 0));
    write_ctrl(ctrl | 32'h40);
    dac.steered = 1;

    // Burst of frame 159: the samples that took the step, from the carrier. Carrier steering ends
    // before the next computation of the filter, and the monitor counts what it added.
    wait_until_sample(slot_start_of(159, own_slot) + int_len + 2 * TX_DAC_LATENCY);
    write_register(REG_STEER_CTRL, 32'h0);
    check(dac.steered_in_phase.size() == int_len, $sformatf("steered burst of %0d samples, expected %0d",
                                                            dac.steered_in_phase.size(), int_len));
    check(dac.steered_carrier.size() == dac.steered_in_phase.size(), "burst of frame 159 is off its carrier");
    stepped.delete();
    for (int k = 0; k + 1 < dac.steered_carrier.size(); k++) begin
      if (((dac.steered_carrier[k + 1] - dac.steered_carrier[k]) & 255) != dac.steered_step)
        stepped.push_back(k);
    end
    dac.carrier_offset += stepped.size() * dac.carr_steer_step;
    dac.carr_steer_step = 0;
    starts_before = dac.steered_starts.size();
    check(stepped.size() > 0, "the carrier of the burst of frame 159 shows no steered sample");
    if (stepped.size() > 0) begin
      onset = stepped[0];
      count = stepped.size();
      phase = real'(longint'(onset) * longint'(CODE_FREQ_NOMINAL)) / TWO_POW_32;
      $display("%t steer: the carrier shows a step of %0d x 1/8 chip from sample %0d at code position %0.4f", $realtime,
               count, onset, phase);
      check(stepped[count - 1] == onset + count - 1, $sformatf("steered samples %p are not consecutive", stepped));
      check(count >= 3, $sformatf("step of %0d x 1/8 chip, short of the hold at +3/8", count));
    end

    // Chips: no step, then every onset and length that fits, and the carrier's step among them
    check(!step_fits(0, 0, CODE_FREQ_NOMINAL), "burst of frame 159 shows no code step");
    for (int first = 0; first < dac.steered_in_phase.size(); first++) begin
      for (int length = 1; length <= 6; length++) begin
        if (step_fits(first, length, CODE_FREQ_NOMINAL))
          $display("%t steer: chips fit a step of %0d x 1/8 chip from sample %0d", $realtime, length, first);
      end
    end
    if (stepped.size() > 0)
      check(step_fits(onset, count, CODE_FREQ_NOMINAL), $sformatf("chips do not follow the step of %0d x 1/8 chip from sample %0d",
                                                                  count, onset));

    // A full step of the run leaves a position less than 1/8 chip below a half-chip boundary
    below_boundary = -1;
    foreach (stepped[j]) begin
      phase = real'(longint'(stepped[j]) * longint'(CODE_FREQ_NOMINAL)) / TWO_POW_32 + 0.125 * real'(j);
      phase = 0.5 * $ceil(phase / 0.5) - phase;
      if (phase > 0.0 && phase <= 0.125 && below_boundary < 0) begin
        below_boundary = stepped[j];
        $display("%t steer: full step at sample %0d from %0.4f chip below a half-chip boundary", $realtime, stepped[j],
                 phase);
      end
    end
    check(below_boundary >= 0, $sformatf("no step of the run from less than 1/8 chip below a half-chip boundary, steps %p",
                                         stepped));

    read_register(REG_OFFSET, data);
    offset = signed_16_16(data);
    read_register(REG_DRIFT, data);
    drift = real'($signed(data)) / 16777216.0;
    $display("%t steer: OFFSET %0.4f chips, DRIFT %0.4f chips a frame after y = +150 chips", $realtime, offset, drift);
    check(offset > 127.0 && offset <= 128.0, $sformatf("OFFSET %0.4f after y = +150 chips with R = 1", offset));
    check(offset + drift >= real'(frame_len()) / 8.0, $sformatf("offset plus drift %0.4f chips, below the %0.1f of the step limit",
                                                                 offset + drift, real'(frame_len()) / 8.0));

    // Later bursts start at the hold
    wait_until_sample(slot_start_of(161, own_slot) + int_len + 2 * TX_DAC_LATENCY);
    test_frame_adjust_ties();
    write_ctrl(ctrl & ~32'h40);
    seen_positive = 0;
    foreach (dac.steered_starts[k]) begin
      if (dac.steered_starts[k] >= 0.3)
        seen_positive = 1;
    end
    $display("%t steer: %0d steered bursts, code starts %p, leading samples left out %p", $realtime,
             dac.steered_bursts, dac.steered_starts, dac.steered_missing);
    check(seen_positive, "transmit code start did not reach the hold at +3/8 chip");

    // The next burst starts at S. The transmit takes each sample's word one cycle after S does, so
    // its steered samples are S's moved by one cycle, and can number one more or one fewer.
    check(dac.steered_starts.size() > starts_before, "no code start measured after the burst of frame 159");
    if (dac.steered_starts.size() > starts_before && stepped.size() > 0) begin
      accumulated = int'($floor(dac.steered_starts[starts_before] * 8.0 + 0.5));
      check(count >= accumulated - 1 && count <= accumulated + 1,
            $sformatf("step of %0d samples in the burst, %0d in S (next burst starts at %0.4f chip)", count, accumulated,
                      dac.steered_starts[starts_before]));
    end
    check(dac.steered_bursts > 0 && dac.steered_errors == 0,
          $sformatf("%0d steered bursts, %0d without a valid code sequence", dac.steered_bursts, dac.steered_errors));
    dac.pause();
    write_ctrl(32'h0);
  endtask

  // Rising edges of clk_core, so that a write can be placed in a chosen core cycle. The period is measured, as the
  // simulator rounds each half period to its time precision.
  longint core_edges = 0;
  real core_edge_first;
  real core_edge_last;

  always @(posedge clk_core) begin
    if (core_edges == 0)
      core_edge_first = $realtime;
    core_edge_last = $realtime;
    core_edges++;
  end

  function automatic real core_edge_period();
    return (core_edge_last - core_edge_first) / real'(core_edges - 1);
  endfunction

  // The first rising edge of clk_core after a time, and how far that time lies from the nearest edge
  function automatic real core_edge_after(input real when, output real margin);
    real period;
    real steps;
    real fraction;
    period = core_edge_period();
    steps = (when - core_edge_last) / period;
    fraction = steps - $floor(steps);
    margin = period * (fraction < 0.5 ? fraction : 1.0 - fraction);
    return core_edge_last + ($floor(steps) + 1.0) * period;
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  // Latest rise of sts_irq
  real irq_rise = -1.0;

  always @(posedge sts_irq)
    irq_rise = $realtime;

  // The clock filter decides on a whole-sample step at the first sample of slot 1. Its one-cycle request is in the
  // core cycle that starts at the ninth rising edge of clk_core after the sample clock edge at which the receive FIFO
  // takes that sample, the edge that starts bench sample slot start + 1: two synchronizer stages and the pop put the
  // sample on the core's sample stream at the fifth edge, and the filter's compare and request take four more. A
  // write is decoded in the cycle that starts at the third rising edge of clk_core after SPI clock 39 (two
  // synchronizer stages, then the word is taken and decoded), and the register block's strobe follows a cycle later.
  // Both latencies are the design's own and fixed in a simulation without delays, so every cycle is hit exactly,
  // none by chance. The bench checks them with IRQ_EN bit 9: frame_adj_pending rises one cycle after the request
  // that the time control takes, and sts_irq one cycle later, so sts_irq rises at the request's edge plus two
  // cycles when the filter's request is taken, and at the decode edge plus three when the write is taken.
  localparam int FILTER_REQUEST_EDGE = 9;
  localparam int WRITE_DECODE_EDGE = 3;

  // Edge that starts the filter's request cycle in the frame whose slot 1 starts at a bench sample
  function automatic real filter_request_edge(input longint slot1_start, output real margin);
    return core_edge_after(adc_phase + SAMPLE_PERIOD_NS * real'(slot1_start), margin)
           + real'(FILTER_REQUEST_EDGE - 1) * core_edge_period();
  endfunction

  // Release 1.1: FRAME_ADJ writes against the clock filter's own requests. With the filter steering at its hold it
  // asks for one sample less every other frame, and the write is decoded in each core cycle from two before to two
  // after that request, one frame a case. When the write is decoded two cycles before the request, the host's
  // adjustment is pending when the filter asks; one cycle before, the host's strobe is high then; in the request's
  // own cycle the filter's request is cut at its source. In these three the host's value is applied in the next
  // frame. The filter, not taken, asks again in the next frame, where the host's adjustment is still pending, and
  // its step is taken in the frame after that; a held request would keep frame_adj_pending high into slot 0 of that
  // frame. One and two cycles after the request the filter's step is pending when the host's strobe comes, so the
  // write is refused, STATUS bit 11 is set, and FRAME_ADJ reads the refused value, not the applied one. The frame
  // two after each host win carries no write, so that the filter's step lands in the third frame after the win
  // without a write beside it.
  // Every frame's time base adjustment, from the DAC bursts, is then compared with the steps that the filter
  // recorded, so that a step taken by one side alone fails. A recorded step takes the code offset S off its hold and
  // the steering refills it in the next frame, which the filter counts as applied steering in its prediction: OFFSET
  // moves by DRIFT alone over a frame that follows no step, and by DRIFT less the refill (1/8 chip or more) over one
  // that follows a step.
  localparam int TIE_FRAMES_MAX = 24;

  task automatic test_frame_adjust_ties();
    int write_offsets[5] = '{-2, -1, 0, 1, 2};
    logic [31:0] write_values[5] = '{32'd3, 32'd4, 32'd5, 32'd6, 32'd7};
    longint slot1[TIE_FRAMES_MAX];
    longint burst[TIE_FRAMES_MAX];
    int expected[TIE_FRAMES_MAX];
    int written[TIE_FRAMES_MAX];
    real offset[TIE_FRAMES_MAX];
    real drift;
    real period;
    real request;
    real decode;
    real call;
    real margin;
    real expected_rise;
    real applied;
    logic [31:0] data;
    logic [31:0] drift_word;
    longint limit;
    int tie;
    int frames;
    int last_tie;
    int count;
    int adjust;
    int host_wins[$];
    int landed;
    bit stepped;

    $display("%t steer: FRAME_ADJ writes against the filter's requests", $realtime);
    write_register(REG_STATUS, 32'h800);
    write_register(REG_IRQ_EN, 32'h200);
    read_register(REG_DRIFT, drift_word);
    drift = real'($signed(drift_word)) / 16777216.0;
    foreach (expected[k]) begin
      expected[k] = 0;
      written[k] = -1;
    end

    // Frame 0 of the sequence is the next one whose filter request is taken
    limit = now_sample() + 3 * frame_len();
    while (sts_irq !== 1'b0 && now_sample() < limit)
      @(posedge adc_clk);
    irq_rise = -1.0;
    while (irq_rise < 0.0 && now_sample() < limit)
      @(posedge adc_clk);
    check(irq_rise >= 0.0, "no frame adjustment request of the clock filter within three frames");
    if (irq_rise < 0.0)
      return;
    count = dac.bursts;
    wait (dac.bursts > count);
    burst[0] = dac.burst_starts[dac.burst_starts.size() - 1];
    slot1[0] = burst[0] - TX_DAC_LATENCY;
    request = filter_request_edge(slot1[0], margin);
    if (margin >= 0.1)
      check(magnitude(irq_rise - request - 2.0 * core_edge_period()) < 0.05,
            $sformatf("filter's request: frame_adj_pending rose at %t, expected two cycles after the edge at %t",
                      irq_rise, request));
    expected[1] = -1;

    // Frames 2, 4, ... carry the writes, then the adjustments and steps of the last are read
    tie = 0;
    last_tie = TIE_FRAMES_MAX;
    frames = TIE_FRAMES_MAX;
    for (int k = 1; k < frames; k++) begin
      slot1[k] = slot1[k - 1] + longint'(frame_len() + expected[k - 1]);
      if (k % 2 == 0) begin
        expected[k + 1] = -1;
        wait_until_sample(slot1[k] - 128);
        check(sts_irq === 1'b0, $sformatf("frame %0d of the sequence: an adjustment is still pending in slot 0", k));
        irq_rise = -1.0;
        request = filter_request_edge(slot1[k], margin);
        period = core_edge_period();
        if (tie < 5 && margin >= 0.1 && !(host_wins.size() > 0 && k == host_wins[host_wins.size() - 1] + 2)) begin
          decode = request + real'(write_offsets[tie]) * period;
          call = decode - (real'(WRITE_DECODE_EDGE) - 0.5) * period - host.select_lead - 79.0 * host.half_period;
          check(!host.busy && call > $realtime, "the SPI port is busy when a timed write must start");
          if (call > $realtime)
            #(call - $realtime);
          write_register(REG_FRAME_ADJ, write_values[tie]);
          written[k] = tie;
          if (write_offsets[tie] <= 0) begin
            expected[k + 1] = int'($signed(write_values[tie][7:0]));
            host_wins.push_back(k);
          end
          expected_rise = write_offsets[tie] > 0 ? request + 2.0 * period : decode + 3.0 * period;
          $display("%t steer: FRAME_ADJ = %0d decoded %0d cycles after the filter's request", $realtime,
                   write_values[tie], write_offsets[tie]);
          check(magnitude(irq_rise - expected_rise) < 0.05,
                $sformatf("write decoded %0d cycles after the filter's request: frame_adj_pending rose at %t, expected %t (%s)",
                          write_offsets[tie], irq_rise, expected_rise, write_offsets[tie] > 0 ? "the filter's" : "the write's"));
          tie++;
          if (tie == 5)
            last_tie = k;
        end
      end
      wait_until_sample(slot1[k] + slot_len + 8);
      burst[k] = dac.burst_starts[dac.burst_starts.size() - 1];
      check(burst[k] == slot1[k] + TX_DAC_LATENCY, $sformatf("frame %0d of the sequence: burst at bench sample %0d, expected %0d",
                                                              k, burst[k], slot1[k] + TX_DAC_LATENCY));
      if (k % 2 == 0 && written[k] < 0 && margin >= 0.1)
        check(magnitude(irq_rise - request - 2.0 * period) < 0.05,
              $sformatf("filter's request: frame_adj_pending rose at %t, expected two cycles after the edge at %t",
                        irq_rise, request));
      read_register(REG_OFFSET, data);
      offset[k] = signed_16_16(data);
      if (written[k] >= 0) begin
        read_register(REG_STATUS, data);
        check(data[11] == (write_offsets[written[k]] > 0) && data[9],
              $sformatf("STATUS %h after a write decoded %0d cycles after the filter's request", data,
                        write_offsets[written[k]]));
        expect_register(REG_FRAME_ADJ, 32'hFFFF_FFFF, write_values[written[k]], "FRAME_ADJ after a write against the filter");
        if (data[11]) begin
          write_register(REG_STATUS, 32'h800);
          expect_register(REG_STATUS, 32'h800, 32'h0, "STATUS.frame_adj_dropped after its clearing write");
        end
      end
      if (k == last_tie + 3)
        frames = k + 1;
    end
    check(tie == 5, $sformatf("%0d of the five write cycles placed", tie));

    // Each frame's adjustment against the expected one and against the filter's recorded step
    for (int k = 0; k + 2 < frames; k++) begin
      adjust = int'(burst[k + 1] - burst[k]) - frame_len();
      applied = offset[k + 1] + drift - offset[k + 2];
      stepped = applied > 0.0625;
      $display("%t steer: frame %0d of the sequence adjusted by %0d samples, steering of %0.4f chip applied after it",
               $realtime, k, adjust, applied);
      check(adjust == expected[k], $sformatf("frame %0d of the sequence adjusted by %0d samples, expected %0d", k, adjust,
                                             expected[k]));
      check((adjust == -1) == stepped,
            $sformatf("frame %0d of the sequence: the time base adjusted by %0d samples and the filter %s a step", k,
                      adjust, stepped ? "recorded" : "did not record"));
    end

    // The filter's step after each host win: its request meets the written adjustment in the next frame and is
    // taken in the one after, so the step lands three frames after the win
    check(host_wins.size() == 3, $sformatf("%0d host wins, expected 3", host_wins.size()));
    foreach (host_wins[j]) begin
      landed = -1;
      for (int k = host_wins[j] + 1; k + 1 < frames && landed < 0; k++) begin
        if (burst[k + 1] - burst[k] - frame_len() == -1)
          landed = k;
      end
      $display("%t steer: the filter's step after the host's win in frame %0d landed in frame %0d", $realtime,
               host_wins[j], landed);
      check(written[host_wins[j] + 2] < 0, $sformatf("frame %0d, two after a host win, carries a write", host_wins[j] + 2));
      check(landed == host_wins[j] + 3, $sformatf("the filter's step after the host's win in frame %0d landed in frame %0d, expected %0d",
                                                  host_wins[j], landed, host_wins[j] + 3));
    end
    read_register(REG_DRIFT, data);
    check(data == drift_word, $sformatf("DRIFT %h after the writes, %h before", data, drift_word));
    write_register(REG_IRQ_EN, 32'h0);
  endtask

  // PPS alignment restarts the frames at a shared PPS edge; a frame adjustment lengthens one last slot
  task automatic test_frame();
    longint pps_edge;
    longint count;
    longint write_sample;
    longint bursts_before;
    longint expected_start;
    int index;
    int adjusted;
    ring_entry_t entry;
    watchdog_ns = 2.0e6;

    chip_reset(250.0);
    configure(4, 256, 192, 3, 3, 3, 64'h1, 32'h0100_0000);
    configure_tracking(2);
    dac.resume();
    start_time_base(32'h2);
    void'(add_peer(0, 17.30, 0.0, 9.0));
    wait_samples(3 * frame_len() + random.below(frame_len()));

    $display("%t frame: PPS alignment", $realtime);
    write_ctrl(ctrl | 32'h4);
    expect_register(REG_STATUS, 32'h400, 32'h400, "STATUS.pps_align_pending before the pps_edge");
    dac.pause();
    pulse_pps(pps_edge);
    frame_zero = pps_edge + 1 + PPS_LATENCY;
    ctrl = ctrl & ~32'h4;
    peers[0].frame_start = real'(frame_zero);
    peers[0].last_frame = -1;
    #500.0;
    dac.resume();
    expect_register(REG_STATUS, 32'h400, 32'h0, "STATUS.pps_align_pending after the pps_edge");
    expect_register(REG_CTRL, 32'h4, 32'h0, "CTRL.pps_align after the pps_edge");
    read_pps(count);
    check(bench_of_count(count) == frame_zero, $sformatf("PPS stamp at bench sample %0d, frame 0 at %0d",
                                                         bench_of_count(count), frame_zero));
    read_time(count);
    check((bench_of_count(count) - frame_zero) % slot_len == 0, $sformatf("slot start %0d after frame 0 at %0d",
                                                                          bench_of_count(count), frame_zero));
    bursts_before = dac.bursts;
    wait_until_sample(slot_start_of(2, own_slot) + 2 * TX_DAC_LATENCY);
    check(dac.bursts > bursts_before, "no burst after the alignment");
    if (dac.bursts > bursts_before) begin
      expected_start = slot_start_of(1, own_slot) + TX_DAC_LATENCY;
      check(dac.burst_starts[dac.burst_starts.size() - 1] == expected_start,
            $sformatf("burst at bench sample %0d after the alignment, expected %0d",
                      dac.burst_starts[dac.burst_starts.size() - 1], expected_start));
    end

    $display("%t frame: frame adjustment of +20 samples", $realtime);
    drain_ring();
    entries.delete();
    write_register(REG_FRAME_ADJ, 32'd20);
    expect_register(REG_STATUS, 32'h200, 32'h200, "STATUS.frame_adj_pending after the write");
    index = dac.burst_starts.size();
    write_sample = now_sample();

    // A second write while the first is pending is refused and sets STATUS.frame_adj_dropped. FRAME_ADJ reads the
    // refused value; the adjusted frame below shows that only the first was applied. Bit 11 drives sts_irq only
    // with IRQ_EN bit 11 set, is kept by a write of 1 to every other STATUS bit and cleared by a 1 to its own.
    $display("%t frame: FRAME_ADJ write while the adjustment is pending", $realtime);
    write_register(REG_FRAME_ADJ, 32'd7);
    expect_register(REG_STATUS, 32'hA00, 32'hA00, "STATUS.frame_adj_dropped and frame_adj_pending after a write while pending");
    expect_register(REG_FRAME_ADJ, 32'hFFFF_FFFF, 32'd7, "FRAME_ADJ after a refused write");
    check(sts_irq === 1'b0, "sts_irq with STATUS.frame_adj_dropped set and IRQ_EN bit 11 off");
    write_register(REG_IRQ_EN, 32'h800);
    expect_register(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h800, "IRQ_EN bit 11 read back");
    check(sts_irq === 1'b1, "sts_irq from STATUS.frame_adj_dropped with IRQ_EN bit 11 on");
    write_register(REG_STATUS, 32'hFFFF_F7FF);
    expect_register(REG_STATUS, 32'h800, 32'h800, "STATUS.frame_adj_dropped after a write of 1 to every other bit");
    check(sts_irq === 1'b1, "sts_irq after a write of 1 to every other STATUS bit");
    write_register(REG_IRQ_EN, 32'h0);
    check(sts_irq === 1'b0, "sts_irq with IRQ_EN bit 11 off again");
    write_register(REG_IRQ_EN, 32'h800);
    write_register(REG_STATUS, 32'h800);
    expect_register(REG_STATUS, 32'h800, 32'h0, "STATUS.frame_adj_dropped after its clearing write");
    check(sts_irq === 1'b0, "sts_irq after clearing STATUS.frame_adj_dropped");
    write_register(REG_IRQ_EN, 32'h0);
    wait_until_sample(write_sample + 3 * frame_len());
    expect_register(REG_STATUS, 32'h200, 32'h0, "STATUS.frame_adj_pending after the adjusted frame");
    adjusted = -1;
    for (int k = index; k < dac.burst_starts.size(); k++) begin
      if (dac.burst_starts[k] - dac.burst_starts[k - 1] != frame_len()) begin
        check(dac.burst_starts[k] - dac.burst_starts[k - 1] == frame_len() + 20 && adjusted < 0,
              $sformatf("bursts %0d samples apart", dac.burst_starts[k] - dac.burst_starts[k - 1]));
        adjusted = frame_of(dac.burst_starts[k - 1] - TX_DAC_LATENCY);
      end
    end
    check(adjusted >= 0, "no adjusted frame seen at the DAC");
    $display("%t frame: frame %0d adjusted", $realtime, adjusted);

    // Frames after the adjusted one start 20 samples later; the peer's frames did not move
    if (adjusted >= 0)
      add_frame_adjustment(adjusted, 20);
    wait_samples(7 * frame_len());
    drain_ring();
    while (entries.size() > 0) begin
      entry = entries.pop_front();
      if (entry_kind(entry))
        continue;
      check(entry_locked(entry), $sformatf("peer lost across the adjustment: %s", entry_text(entry)));
      check(bench_of_count(longint'(entry.word[1])) == slot_start_of(entry_frame(entry), entry_peer(entry)),
            $sformatf("slot time %0d, model %0d: %s", bench_of_count(longint'(entry.word[1])),
                      slot_start_of(entry_frame(entry), entry_peer(entry)), entry_text(entry)));
      if (entry_frame(entry) > adjusted + 6)
        check(code_range_error(entry) < code_tolerance && code_range_error(entry) > -code_tolerance,
              $sformatf("code pseudorange %0.4f, model %0.4f after the adjustment", fixed_16_16(entry.word[2]),
                        expected_code_range(0, entry_frame(entry))));
    end
    dac.pause();
    write_ctrl(32'h0);
  endtask

  // Search over one step. With nothing on the air every pass must visit the windows at 0 and
  // LAG_COUNT/2 chips, the wrap included. Three peers then come on the air, each inside one of
  // the two windows only, and each must lock in its first slot that searches its window.
  localparam int QUIET_FRAMES = 10;
  localparam int SEARCH_STEPS = 1;

  task automatic test_search();
    int window_of[3];
    int searched;
    int following;
    int first_frame;
    int expected_frame;
    int lock_frame;
    int passes;
    ring_entry_t entry;
    watchdog_ns = 1.0e6;

    chip_reset(250.0);
    configure(4, 256, 192, 3, 3, 3, 64'h7, 32'h0100_0000);
    configure_tracking(SEARCH_STEPS);
    start_time_base(32'h0);

    // Peers 0 and 2 lie in the window at 16 chips alone, peer 1 in the window at 0 alone
    wait_until_sample(slot_start_of(QUIET_FRAMES, 0) - 16);
    $display("%t search: peers on the air from frame %0d", $realtime, QUIET_FRAMES);
    void'(add_peer(0, 11.30, 0.0, 9.0));
    void'(add_peer(1, 4.60, 0.0, 9.0));
    void'(add_peer(2, 21.70, 0.0, 9.0));
    window_of = '{LAG_COUNT / 2, 0, LAG_COUNT / 2};
    wait_until_sample(slot_start_of(QUIET_FRAMES + 3, 0));
    drain_ring();
    sort_entries();

    // Each record carries the delay after its update, which is the window of the next slot
    for (int p = 0; p < 3; p++) begin
      searched = 0;
      first_frame = -1;
      expected_frame = -1;
      lock_frame = -1;
      passes = 0;
      foreach (by_peer[p][frame]) begin
        entry = by_peer[p][frame];
        if (first_frame < 0) begin
          first_frame = frame;
          check(frame <= 1, $sformatf("search: first entry of peer %0d in frame %0d", p, frame));
        end
        check(frame == first_frame || by_peer[p].exists(frame - 1),
              $sformatf("search: peer %0d has no entry in frame %0d", p, frame - 1));
        if (frame >= QUIET_FRAMES && searched == window_of[p] && expected_frame < 0)
          expected_frame = frame;
        if (entry_locked(entry)) begin
          lock_frame = frame;
          break;
        end
        following = (searched + LAG_COUNT / 2 > SEARCH_STEPS * LAG_COUNT / 2) ? 0 : searched + LAG_COUNT / 2;
        check(entry.word[2] == 32'(following) << 16,
              $sformatf("search: peer %0d searched %0d chips in frame %0d, next window %0.4f chips, expected %0d", p,
                        searched, frame, fixed_16_16(entry.word[2]), following));
        if (following == 0 && frame < QUIET_FRAMES)
          passes++;
        searched = following;
      end
      $display("%t search: peer %0d searched from frame %0d, %0d passes before frame %0d, locked in frame %0d", $realtime,
               p, first_frame, passes, QUIET_FRAMES, lock_frame);
      check(passes >= QUIET_FRAMES / 2 - 1, $sformatf("search: peer %0d made %0d passes before frame %0d", p, passes,
                                                      QUIET_FRAMES));
      check(lock_frame >= 0 && lock_frame == expected_frame,
            $sformatf("search: peer %0d at %0.2f chips locked in frame %0d, its window at %0d chips came in frame %0d", p,
                      peers[p].delay_samples * peers[p].code_rate, lock_frame, window_of[p], expected_frame));
      if (lock_frame >= 0) begin
        entry = by_peer[p][lock_frame];
        check(code_range_error(entry) < code_tolerance && code_range_error(entry) > -code_tolerance,
              $sformatf("search: peer %0d code pseudorange %0.4f at lock, model %0.4f", p, fixed_16_16(entry.word[2]),
                        expected_code_range(p, lock_frame)));
      end
    end
    write_ctrl(32'h0);
  endtask

  // Message bits of an entry that starts in frame `start` and skips frame 79, in which the
  // receiver does not track the peer. The bit of frame 79 is 0, so the bit decoded in frame 80,
  // which spans both frames, is that of frame 80.
  function automatic void send_around_held_frame(int peer, int start, logic [79:0] bits);
    int sent;
    sent = 79 - start;
    peers[peer].messages.push_back('{start_frame: 80, bits: bits << sent});
    peers[peer].messages.push_back('{start_frame: 79, bits: 80'h0});
    peers[peer].messages.push_back('{start_frame: start, bits: bits});
  endfunction

  // Reports that meet no held range. Right after a datapath reset peers 0 and 1 complete entries
  // addressed to this node, tagged 0 and 1. Every held tag reads 1 while nothing is held, so the
  // report tagged 1 passes the tag match and only the held-valid flag stops it. The peers are
  // left out of frame 79, so no range is held for them before the reports complete.
  // The skipped frame makes the last bit arrive one frame later.
  localparam int UNHELD_START = 5;
  localparam int UNHELD_DONE = UNHELD_START + MESSAGE_BITS;

  task automatic test_unheld();
    logic [31:0] reported[2];
    logic [31:0] data;
    ring_entry_t entry;
    int decoded[2];
    int locked[2];
    int twoway;
    watchdog_ns = 2.6e6;

    chip_reset(250.0);
    configure(4, 256, 192, 2, 2, 2, 64'h3, 32'h0100_0000);
    configure_tracking(2);
    write_register(REG_FILTER_Q, 32'h0001_0001);
    write_register(REG_FILTER_R, 32'h0100_0000);
    start_time_base(32'h0);
    // Carrier phases near 0 and 180 degrees, so that the bits decode from the lock on, before the
    // Costas loop has turned the replica
    void'(add_peer(0, 4.40, 0.0, 9.0, 0.05));
    void'(add_peer(1, 5.60, 0.0, 9.0, 0.55));

    // Datapath reset in the own slot of frame 2, with both peers tracked
    wait_until_sample(slot_start_of(2, own_slot) + 8);
    $display("%t unheld: datapath reset in frame 2", $realtime);
    write_ctrl(ctrl | 32'h10);
    write_ctrl(ctrl & ~32'h10);
    expect_register(REG_RING_PTR, 32'h1_0000, 32'h1_0000, "RING_PTR empty after rst_datapath");
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    start_reader();
    reader_ranges = 0;

    reported = '{32'h000C_4000, 32'h0007_8000};
    for (int p = 0; p < 2; p++)
      send_around_held_frame(p, UNHELD_START, message_frame(report_data(node_id, p, reported[p])));

    // Take both peers out of frame 79 alone. Each write lands in the own slot, well clear of the
    // set-ups of slots 0 and 1, which follow the last integrated samples of slots 3 and 0.
    wait_until_sample(slot_start_of(78, 0));
    stop_reader();
    wait_until_sample(slot_start_of(78, own_slot) + 8);
    write_register(REG_PEER_EN_LO, 32'h0);
    wait_until_sample(slot_start_of(79, own_slot) + 8);
    write_register(REG_PEER_EN_LO, peer_enable[31:0]);
    start_reader();

    wait_until_sample(slot_start_of(UNHELD_DONE + 1, 0));
    stop_reader();
    drain_ring();

    decoded = '{-1, -1};
    locked = '{0, 0};
    twoway = 0;
    while (entries.size() > 0) begin
      entry = entries.pop_front();
      if (entry_kind(entry)) begin
        $display("%t unheld: two-way entry %s", $realtime, entry_text(entry));
        twoway++;
        continue;
      end
      check(entry_peer(entry) < 2 && entry_frame(entry) != 79, $sformatf("unheld: entry of an untracked slot: %s",
                                                                        entry_text(entry)));
      if (entry_peer(entry) >= 2)
        continue;
      if (entry_locked(entry) && !entry_invalid(entry) && entry_frame(entry) > 2)
        locked[entry_peer(entry)]++;
      if (entry_message(entry)) begin
        $display("%t unheld: report decoded from peer %0d in frame %0d", $realtime, entry_peer(entry), entry_frame(entry));
        check(decoded[entry_peer(entry)] < 0, $sformatf("unheld: second report from peer %0d in frame %0d",
                                                        entry_peer(entry), entry_frame(entry)));
        decoded[entry_peer(entry)] = entry_frame(entry);
      end
    end

    // Both reports arrived, and none of them reached the ring or the clock filter
    for (int p = 0; p < 2; p++) begin
      check(decoded[p] == UNHELD_DONE,
            $sformatf("unheld: report tagged %0d from peer %0d decoded in frame %0d, expected %0d", p, p, decoded[p],
                      UNHELD_DONE));
      check(locked[p] >= UNHELD_DONE - 4, $sformatf("unheld: peer %0d locked in %0d frames after the reset", p, locked[p]));
    end
    check(twoway == 0, $sformatf("unheld: %0d two-way entries without a held range", twoway));
    expect_register(REG_STATUS, 32'h80, 32'h0, "STATUS.twoway without a held range");
    read_register(REG_OFFSET, data);
    check(data == 0, $sformatf("unheld: OFFSET %0.4f chips, a difference reached the clock filter", signed_16_16(data)));
    read_register(REG_DRIFT, data);
    check(data == 0, $sformatf("unheld: DRIFT %h, a difference reached the clock filter", data));
    write_ctrl(32'h0);
  endtask

  // A two-way update that lands in the last slot of a frame that the filter shortens. S stays on its
  // hold until the whole sample leaves it after that slot's last integrated sample, so the update's
  // word is held and S refills from the next frame's prediction, over which OFFSET moves by DRIFT
  // less the refill. Peer 0's report of frame 79 starts the steering in frame 159, the filter then
  // shortens every odd frame, and peer 2's report of frame 159 completes in slot 2 of frame 239, the
  // first odd frame that a second report can reach. The run is long, so it stays out of the sign-off
  // bench.
  task automatic test_window();
    logic [31:0] reported;
    logic [31:0] data;
    logic [31:0] drift_before;
    real offset[2];
    real drift;
    real refill;
    int count;
    longint burst_before;
    longint burst_after;
    watchdog_ns = 7.0e6;

    chip_reset(250.0);
    configure(4, 256, 190, 1, 1, 1, 64'h5, 32'h0100_0000);
    configure_tracking(2);
    write_register(REG_FILTER_Q, 32'h0001_0001);
    write_register(REG_FILTER_R, 32'h0);
    write_register(REG_STEER_CTRL, 32'h0);
    dac.resume();
    start_time_base(32'h2);
    void'(add_peer(0, 10.40, 0.0, 9.0, 0.10));
    void'(add_peer(2, 11.60, 0.0, 9.0, 0.45));

    // Reports of frames 79 and 159 that measure this node 150 chips late
    wait_until_sample(slot_start_of(79, 0));
    reported = 32'(longint'($floor((expected_code_range(0, 79) + 300.0) * TWO_POW_16)));
    peers[0].messages.push_back('{start_frame: 80, bits: message_frame(report_data(1, 79, reported))});
    wait_until_sample(slot_start_of(159, 0));
    write_ctrl(ctrl | 32'h40);
    dac.steered = 1;
    wait_until_sample(slot_start_of(159, 3));
    reported = 32'(longint'($floor((expected_code_range(2, 159) + 300.0) * TWO_POW_16)));
    peers[2].messages.push_back('{start_frame: 160, bits: message_frame(report_data(1, 159, reported))});

    // Filter state before the second update, then the burst of frame 239
    wait_until_sample(slot_start_of(238, 2));
    read_register(REG_DRIFT, drift_before);
    count = dac.bursts;
    wait_until_sample(slot_start_of(239, own_slot) + int_len + 2 * TX_DAC_LATENCY);
    check(dac.bursts > count, "no burst in frame 239");
    burst_before = dac.burst_starts[dac.burst_starts.size() - 1];

    // OFFSET after the predictions of frames 240 and 241, and the burst of frame 240
    wait_until_sample(slot_start_of(240, own_slot) + int_len + 2 * TX_DAC_LATENCY);
    burst_after = dac.burst_starts[dac.burst_starts.size() - 1];
    read_register(REG_OFFSET, data);
    offset[0] = signed_16_16(data);
    read_register(REG_DRIFT, data);
    drift = real'($signed(data)) / 16777216.0;
    wait_until_sample(slot_start_of(241, own_slot) + int_len + 2 * TX_DAC_LATENCY);
    read_register(REG_OFFSET, data);
    offset[1] = signed_16_16(data);
    refill = offset[0] + drift - offset[1];
    $display("%t window: frame 239 lasted %0d samples, DRIFT %h before its update and %h after, steering of %0.4f chip applied in frame 240",
             $realtime, burst_after - burst_before, drift_before, data, refill);
    check(burst_after - burst_before == frame_len() - 1, $sformatf("frame 239 lasted %0d samples, expected a shortened frame of %0d",
                                                                   burst_after - burst_before, frame_len() - 1));
    read_register(REG_DRIFT, data);
    check(data != drift_before, "DRIFT did not change, so peer 2's report of frame 159 reached no update");
    check(refill >= 0.125, $sformatf("steering of %0.4f chip applied in frame 240, expected the refill of S after the update held in frame 239",
                                     refill));
    dac.pause();
    write_ctrl(32'h0);
  endtask

  // Frequency pull-in at the operating frame of 20 ms, where a Costas loop can lock falsely at
  // multiples of 25 Hz. Peers start above the first and the second false lock, on both sides.
  localparam int PULLIN_FRAMES = 30;
  localparam int PULLIN_SETTLED = 9;

  task automatic test_pullin();
    real false_lock;
    real offsets[3];
    real error;
    int index;
    ring_entry_t entry;
    watchdog_ns = real'(PULLIN_FRAMES + 1) * 20.0e6;

    chip_reset(250.0);
    configure(80, 10000, 9216, 3, 3, 3, 64'h7, 32'h0100_0000);
    configure_tracking(2);
    start_time_base(32'h0);
    start_reader();

    false_lock = 0.5 / real'(frame_len());
    offsets = '{1.15 * false_lock, -2.3 * false_lock, 2.3 * false_lock};
    $display("%t pullin: first false lock at %0.2f Hz, peers at %0.2f, %0.2f and %0.2f Hz", $realtime,
             false_lock * 40.0e6, offsets[0] * 40.0e6, offsets[1] * 40.0e6, offsets[2] * 40.0e6);
    void'(add_peer(0, 10.30, offsets[0], 9.0, 0.2));
    void'(add_peer(1, 14.60, offsets[1], 9.0, 0.45));
    void'(add_peer(2, 19.20, offsets[2], 9.0, 0.05));

    // Report each frame's carrier errors as the run goes
    index = 0;
    for (int frame = 0; frame < PULLIN_FRAMES; frame++) begin
      wait_until_sample(slot_start_of(frame, 3));
      while (index < entries.size()) begin
        entry = entries[index];
        index++;
        if (entry_kind(entry) || entry_peer(entry) > 2)
          continue;
        error = carrier_range_error(entry);
        $display("%t pullin: frame %0d peer %0d locked %0d, carrier error %0.4f cycles", $realtime, entry_frame(entry),
                 entry_peer(entry), entry_locked(entry), error);
      end
    end
    stop_reader();
    sort_entries();

    check_peer_entries(0, PULLIN_SETTLED, -1, "pullin peer 0, above the first false lock");
    check_peer_entries(1, PULLIN_SETTLED, -1, "pullin peer 1, below the second false lock");
    check_peer_entries(2, PULLIN_SETTLED, -1, "pullin peer 2, above the second false lock");
    write_ctrl(32'h0);
  endtask

  // Carrier pseudorange below zero. Word 3 of each locked entry must move from frame to frame by
  // F x N, with F = CARR_FREQ + carr_rate read as a signed number and N the frame length. At
  // CARR_FREQ = 0 the carrier rate of a peer at 0 Hz settles at small values of either sign, and
  // a peer a few hundred hertz low keeps it negative. The receive carrier then stays in one sector
  // through a slot, so the Costas loop wanders by a few tenths of a cycle and the steps are held
  // to half a cycle, which still shows every whole cycle gained. A nominal carrier below zero
  // turns the replica through the sectors, so those runs take the usual tolerances.
  task automatic carrier_sign_run(input logic [31:0] carrier, input int frames, input int settled, input real limit);
    real offsets[4];
    real expected;
    real moved;
    real error;
    int steps;
    logic [31:0] advance;
    ring_entry_t entry;
    ring_entry_t previous;

    chip_reset(250.0);
    adc.clear_peers();
    entries.delete();
    foreach (by_peer[p])
      by_peer[p].delete();
    configure(4, 512, 384, 1, 1, 1, 64'hD, carrier);
    configure_tracking(2);
    start_time_base(32'h0);
    offsets = '{250.0, 0.0, 0.0, -300.0};
    $display("%t carrier_sign: CARR_FREQ %h, peers 0, 2 and 3 at %0.0f, %0.0f and %0.0f Hz from it", $realtime, carrier,
             offsets[0], offsets[2], offsets[3]);
    void'(add_peer(0, 10.30, offsets[0] / 40.0e6, 9.0, 0.15));
    void'(add_peer(2, 12.60, offsets[2] / 40.0e6, 9.0, 0.35));
    void'(add_peer(3, 14.20, offsets[3] / 40.0e6, 9.0, 0.60));
    wait_until_sample(slot_start_of(frames, 0));
    drain_ring();
    sort_entries();

    // Whole tracking check where the loop settles to the usual tolerances
    if (limit <= carrier_tolerance) begin
      check_peer_entries(0, settled, -1, $sformatf("carrier_sign at %h, peer 0 at +250 Hz", carrier));
      check_peer_entries(2, settled, -1, $sformatf("carrier_sign at %h, peer 2 at 0 Hz", carrier));
      check_peer_entries(3, settled, -1, $sformatf("carrier_sign at %h, peer 3 at -300 Hz", carrier));
    end

    // Check each step of word 3 against the signed advance over one frame
    foreach (offsets[p]) begin
      if (!peer_enable[p])
        continue;
      steps = 0;
      for (int frame = settled + 1; frame < frames; frame++) begin
        if (!by_peer[p].exists(frame) || !by_peer[p].exists(frame - 1))
          continue;
        entry = by_peer[p][frame];
        previous = by_peer[p][frame - 1];
        check(entry_locked(entry) && !entry_invalid(entry),
              $sformatf("carrier_sign: peer %0d not locked in frame %0d: %s", p, frame, entry_text(entry)));
        advance = carrier_advance(carrier_word(peers[p].carrier_freq), frame_len());
        moved = signed_16_16(entry.word[3] - previous.word[3]);
        expected = signed_16_16(advance);
        error = signed_16_16(entry.word[3] - previous.word[3] - advance);
        check(error < limit && error > -limit,
              $sformatf("carrier_sign: CARR_FREQ %h, peer %0d word 3 moved %0.4f cycles from frame %0d to %0d (%h to %h), expected F x N = %0.4f cycles with F signed",
                        carrier, p, moved, frame - 1, frame, previous.word[3], entry.word[3], expected));
        steps++;
      end
      $display("%t carrier_sign: CARR_FREQ %h, peer %0d, %0d frame steps of word 3 checked", $realtime, carrier, p, steps);
      check(steps >= frames - settled - 2, $sformatf("carrier_sign: only %0d steps of peer %0d checked", steps, p));
    end
    write_ctrl(32'h0);
  endtask

  task automatic test_carrier_sign();
    watchdog_ns = 4.0e6;
    carrier_sign_run(32'h0, 24, 3, 0.5);
    carrier_sign_run(32'hFF00_0000, 16, 7, carrier_tolerance);
  endtask

  // Own slot 0 after a frame whose last slot FRAME_ADJ has shortened or lengthened. The lead must
  // follow the adjusted slot, so that the burst of the next frame goes out whole and in phase.
  task automatic lead_adjust_frame(input int adjust, input int write_frame);
    longint expected_start;
    int monitor_errors;
    int found;
    string name;
    name = $sformatf("lead_adjust: FRAME_ADJ = %0d", adjust);

    // Write the adjustment after the burst of the write frame
    wait_until_sample(slot_start_of(write_frame, 1));
    write_register(REG_STATUS, 32'h40);
    monitor_errors = dac.errors + dac.idle_errors;
    $display("%t %s in frame %0d, so that frame %0d ends %0d samples off", $realtime, name, write_frame, write_frame + 1,
             adjust);
    write_register(REG_FRAME_ADJ, 32'(adjust) & 32'hFF);
    add_frame_adjustment(write_frame + 1, adjust);

    // Check the bursts of the two frames after the adjusted one
    for (int frame = write_frame + 2; frame <= write_frame + 3; frame++) begin
      expected_start = slot_start_of(frame, 0) + TX_DAC_LATENCY;
      wait_until_sample(expected_start + int_len + 2 * TX_DAC_LATENCY);
      found = -1;
      foreach (dac.burst_starts[k]) begin
        if (dac.burst_starts[k] == expected_start)
          found = k;
      end
      check(found >= 0, $sformatf("%s: no burst starts at bench sample %0d in own slot 0 of frame %0d, sts_tx_en stayed low",
                                  name, expected_start, frame));
      if (found >= 0)
        check(dac.burst_lengths[found] == int_len,
              $sformatf("%s: burst of own slot 0 in frame %0d has %0d samples, expected %0d", name, frame,
                        dac.burst_lengths[found], int_len));
    end
    check(dac.errors + dac.idle_errors == monitor_errors,
          $sformatf("%s: the DAC monitor found %0d bursts or idle samples out of phase after the adjusted frame", name,
                    dac.errors + dac.idle_errors - monitor_errors));
    expect_register(REG_STATUS, 32'h40, 32'h0, $sformatf("STATUS.tx_underrun after own slot 0 follows FRAME_ADJ = %0d", adjust));
    expect_register(REG_STATUS, 32'h200, 32'h0, $sformatf("STATUS.frame_adj_pending after FRAME_ADJ = %0d", adjust));
  endtask

  // The shortest adjustment leaves the slot a guard of 71 samples; both skip or repeat lead positions
  task automatic test_lead_adjust();
    watchdog_ns = 1.0e6;
    chip_reset(250.0);
    configure(4, 384, 192, 0, 5, 5, 64'h0, 32'h0100_0000);
    dac.resume();
    start_time_base(32'h2);
    lead_adjust_frame(-121, 1);
    lead_adjust_frame(21, 5);
    check(dac.bursts >= 8, $sformatf("lead_adjust: %0d bursts in nine frames", dac.bursts));
    dac.pause();
    write_ctrl(32'h0);
  endtask

  // PPS restart detected while slot 0's update runs. The update completes with its record, the
  // restarted slot 0 is not tracked, and tracking goes on from the next slot that is set up. The
  // peers align at the same PPS edge. Peer 0's state must still come from the old slot 0, so its
  // first slot after the restart, in frame 1, is locked and agrees with the model.
  localparam int PPS_UPDATE_FRAME = 7;
  localparam int PPS_UPDATE_DELAY = 3;

  task automatic test_pps_update();
    longint old_start;
    longint detect;
    longint edge_sample;
    longint count;
    longint start;
    ring_entry_t entry;
    ring_entry_t old_entry;
    bit old_record;
    bit peer_seen[4];
    int peer_list[3] = '{0, 1, 3};
    real error;
    watchdog_ns = 1.5e6;

    chip_reset(250.0);
    configure(4, 320, 192, 2, 2, 2, 64'hB, 32'h0100_0000);
    configure_tracking(2);
    start_time_base(32'h0);
    void'(add_peer(0, 10.40, 0.0, 9.0, 0.10));
    void'(add_peer(1, 12.30, 0.0, 9.0, 0.30));
    void'(add_peer(3, 11.60, 0.0, 9.0, 0.45));

    // Arm the alignment with the peers locked. The ring is read after the restart only, as
    // reading it takes longer than the frames.
    wait_until_sample(slot_start_of(PPS_UPDATE_FRAME - 1, 1));
    write_ctrl(ctrl | 32'h4);
    expect_register(REG_STATUS, 32'h400, 32'h400, "STATUS.pps_align_pending before the PPS rise");

    // Rise detected a few samples after the capture of slot 0's last integrated sample
    old_start = slot_start_of(PPS_UPDATE_FRAME, 0);
    detect = old_start + int_len - 1 + PPS_UPDATE_DELAY;
    $display("%t pps_update: PPS rise detected %0d samples after the last integrated sample of slot 0 in frame %0d",
             $realtime, PPS_UPDATE_DELAY, PPS_UPDATE_FRAME);
    pulse_pps_detected_at(detect, edge_sample);
    frame_zero = detect;
    ctrl = ctrl & ~32'h4;
    foreach (peer_list[k]) begin
      peers[peer_list[k]].frame_start = real'(frame_zero);
      peers[peer_list[k]].last_frame = -1;
    end
    #500.0;
    read_pps(count);
    check(bench_of_count(count) == detect, $sformatf("pps_update: PPS stamp at bench sample %0d, rise placed for %0d",
                                                     bench_of_count(count), detect));
    expect_register(REG_STATUS, 32'h400, 32'h0, "STATUS.pps_align_pending after the PPS rise");
    read_time(count);
    check((bench_of_count(count) - frame_zero) % slot_len == 0,
          $sformatf("pps_update: slot start %0d after the restart at %0d", bench_of_count(count), frame_zero));

    // Read the entries of the old frame and of four frames after the restart
    wait_until_sample(slot_start_of(4, 0) + slot_len / 2);
    drain_ring();
    old_record = 0;
    peer_seen = '{0, 0, 0, 0};
    foreach (by_peer[p])
      by_peer[p].delete();
    while (entries.size() > 0) begin
      entry = entries.pop_front();
      if (entry_kind(entry))
        continue;
      start = bench_of_count(longint'(entry.word[1]));
      if (start == old_start && entry_peer(entry) == 0) begin
        old_record = 1;
        old_entry = entry;
        check(entry_locked(entry) && !entry_invalid(entry),
              $sformatf("pps_update: record of slot 0 whose update met the restart is not locked: %s", entry_text(entry)));
      end
      check(start != frame_zero,
            $sformatf("pps_update: restarted slot 0 at bench sample %0d was tracked with the set-up of the old slot 0: %s",
                      frame_zero, entry_text(entry)));
      if (start < frame_zero)
        continue;
      if (entry_frame(entry) == 0 && entry_peer(entry) < 4)
        peer_seen[entry_peer(entry)] = 1;
      by_peer[entry_peer(entry)][entry_frame(entry)] = entry;
    end
    check(old_record, $sformatf("pps_update: no record of slot 0 at bench sample %0d, whose update met the restart",
                                old_start));
    check(peer_seen[1] && peer_seen[3], "pps_update: peers 1 and 3 have no entries in frame 0 after the restart");
    check(!peer_seen[0], "pps_update: peer 0 has an entry in the restarted frame 0");

    // Carrier phase of peer 0 in frame 1, advanced from the state of the old slot 0 over the samples between them
    if (old_record && by_peer[0].exists(1)) begin
      entry = by_peer[0][1];
      count = slot_start_of(1, 0) - old_start;
      error = signed_16_16(entry.word[3] - old_entry.word[3] - carrier_advance(carrier_word(peers[0].carrier_freq), count));
      $display("%t pps_update: peer 0 carrier phase %0.4f cycles off the advance from the old slot 0 to frame 1", $realtime,
               error);
      check(error < carrier_tolerance && error > -carrier_tolerance,
            $sformatf("pps_update: peer 0 carrier phase moved %0.4f cycles from the old slot 0 to frame 1, %0.4f off the %0d samples between them, so its state was written from the restarted slot",
                      signed_16_16(entry.word[3] - old_entry.word[3]), error, count));
    end
    check(by_peer[0].exists(1), "pps_update: no entry of peer 0 in frame 1 after the restart");

    // Peer 0 from frame 1 on, with the state of the old slot 0, and the others from frame 0
    check_peer_entries(0, 1, -1, "pps_update peer 0 after the restart");
    check_peer_entries(1, 0, -1, "pps_update peer 1 after the restart");
    check_peer_entries(3, 0, -1, "pps_update peer 3 after the restart");
    write_ctrl(32'h0);
  endtask

  // Entry that the writer writes after an entry of the 64-peer ring run, every slot but the own one
  function automatic longint next_entry_start(ring_entry_t entry);
    longint start;
    start = bench_of_count(longint'(entry.word[1])) + longint'(slot_len);
    if (entry_peer(entry) == 63)
      start += longint'(slot_len);
    return start;
  endfunction

  // Snapshot of entry X at the read pointer, then the writer overwrites X before RING_DATA3 is read
  // and moves the read pointer to X + 1. The advance of RING_DATA3 must then leave the pointer at
  // X + 1, which is the next entry read. After the ring has filled, three peers alone are received,
  // so that the records come 16 slots apart or more and each step lies between two of them.
  task automatic test_snap_overrun();
    logic [31:0] pointers;
    logic [31:0] pointers_after;
    logic [7:0] snapshot_pointer;
    ring_entry_t snapshot;
    ring_entry_t entry;
    bit seen;
    watchdog_ns = 3.0e6;

    chip_reset(250.0);
    configure(65, 256, 192, 64, 9, 9, '1, 32'h0100_0000);
    configure_tracking(2);
    write_register(REG_ACQ, acq_value(0, 2));
    start_time_base(32'h0);

    $display("%t snap_overrun: filling the ring without reading", $realtime);
    wait_status(1, 1'b1, 2.5e6, seen);
    check(seen, "snap_overrun: STATUS.ring_overrun within 2.5 ms");
    write_register(REG_PEER_EN_HI, 32'h0001_0000);
    write_register(REG_PEER_EN_LO, 32'h0001_0001);

    // Step between two records, right after the overwrite that sets ring_overrun again
    write_register(REG_STATUS, 32'h2);
    wait_status(1, 1'b1, 1.0e6, seen);
    check(seen, "snap_overrun: no record within 1 ms after PEER_EN was cut to three peers");
    read_register(REG_RING_PTR, pointers);
    check(pointers[7:0] == pointers[15:8] && !pointers[16], $sformatf("snap_overrun: RING_PTR %h, the ring is not full", pointers));
    snapshot_pointer = pointers[7:0];
    read_register(REG_RING_DATA0, snapshot.word[0]);
    $display("%t snap_overrun: snapshot of entry %0d, RING_PTR %h", $realtime, snapshot_pointer, pointers);

    // The next record overwrites the snapshot's entry and moves the read pointer past it
    write_register(REG_STATUS, 32'h2);
    wait_status(1, 1'b1, 1.0e6, seen);
    check(seen, "snap_overrun: the writer did not overwrite the snapshot's entry within 1 ms");
    for (int k = 1; k < 4; k++)
      read_register(7'(REG_RING_DATA0 + k), snapshot.word[k]);
    read_register(REG_RING_PTR, pointers_after);
    write_register(REG_PEER_EN_LO, 32'h0);
    write_register(REG_PEER_EN_HI, 32'h0);
    $display("%t snap_overrun: RING_PTR %h after the overwrite and RING_DATA3", $realtime, pointers_after);
    check(bench_of_count(longint'(snapshot.word[1])) == slot_start_of(entry_frame(snapshot), entry_peer(snapshot)),
          $sformatf("snap_overrun: snapshot words disagree: %s", entry_text(snapshot)));
    check(pointers_after[15:8] == 8'(snapshot_pointer + 1), $sformatf("snap_overrun: RING_PTR %h, write pointer not at %0d after one record",
                                                                    pointers_after, 8'(snapshot_pointer + 1)));
    check(pointers_after[7:0] == 8'(snapshot_pointer + 1),
          $sformatf("snap_overrun: RING_PTR %h after RING_DATA3, read pointer at %0d, expected %0d: the advance skipped entry %0d, which was never read",
                    pointers_after, pointers_after[7:0], 8'(snapshot_pointer + 1), 8'(snapshot_pointer + 1)));

    // The next entry read follows the snapshot's
    read_entry(entry);
    check(bench_of_count(longint'(entry.word[1])) == next_entry_start(snapshot),
          $sformatf("snap_overrun: entry after the snapshot's is %s, expected the slot at bench sample %0d after %s",
                    entry_text(entry), next_entry_start(snapshot), entry_text(snapshot)));
    write_ctrl(32'h0);
  endtask

  // CTRL write whose register changes at a core edge 9 ns to one core period after a sample clock
  // edge, well clear of the edges on either side. It returns the bench sample of that sample clock
  // edge, three edges before the time base starts. With a PPS offset of 0 or more, pps_in rises
  // 5 ns after the capture edge that many samples after it.
  task automatic timed_ctrl_write(input logic [31:0] value, input int pps_offset, output longint reference);
    real period;
    real change;
    real margin;
    real offset;
    real call;
    period = core_edge_period();
    change = core_edge_after($realtime + 3000.0, margin);
    forever begin
      offset = change - adc_phase - SAMPLE_PERIOD_NS * $floor((change - adc_phase) / SAMPLE_PERIOD_NS);
      if (offset >= 9.0 && offset < 9.0 + period)
        break;
      change += period;
    end
    reference = longint'($floor((change - adc_phase) / SAMPLE_PERIOD_NS)) + 1;
    call = change - (real'(WRITE_DECODE_EDGE) + 0.5) * period - host.select_lead - 79.0 * host.half_period;
    check(!host.busy && call > $realtime, "the SPI port is busy when a timed write must start");
    if (call > $realtime)
      #(call - $realtime);
    ctrl = value;
    fork
      write_register(REG_CTRL, value);
      if (pps_offset >= 0) begin
        #(sample_edge_time(reference + pps_offset) + 5.0 - $realtime);
        pps_in = 1;
        #200.0;
        pps_in = 0;
      end
    join
  endtask

  // Bursts of own slot in a range of frames
  task automatic check_own_bursts(input int first, input int last, input string name);
    longint expected_start;
    bit found;
    for (int frame = first; frame <= last; frame++) begin
      expected_start = slot_start_of(frame, own_slot) + TX_DAC_LATENCY;
      found = 0;
      foreach (dac.burst_starts[k]) begin
        if (dac.burst_starts[k] == expected_start)
          found = 1;
      end
      check(found, $sformatf("%s: no burst at bench sample %0d, own slot of frame %0d", name, expected_start, frame));
    end
  endtask

  // Enable and a PPS alignment in the same sample. A first start finds the sample in which the
  // synchronized enable starts the time base, for a write placed in the same phase of the sample
  // clock. CTRL = 0x07 is then written with pps_in rising one sample period before that enable, so
  // that the rise is detected in the start's sample. That gives one restart, so pps_align clears,
  // and the next PPS rise must leave the frames where they are.
  task automatic test_enable_align();
    longint reference;
    longint start;
    longint count;
    longint detect;
    longint edge_sample;
    int delay;
    watchdog_ns = 1.0e6;

    chip_reset(250.0);
    configure(4, 256, 192, 3, 3, 3, 64'h0, 32'h0100_0000);

    // Check that an alignment with the time base stopped waits for the enable
    write_ctrl(32'h4);
    pulse_pps(edge_sample);
    wait_samples(16);
    read_time(count);
    check(count == 0, $sformatf("enable_align: TIME reads %0d after a PPS rise with only pps_align set, so the time base started without the enable",
                                count));
    expect_register(REG_CTRL, 32'hFF, 32'h04, "enable_align: CTRL after a PPS rise with the time base stopped (pps_align waits)");
    expect_register(REG_STATUS, 32'h400, 32'h400, "enable_align: STATUS.pps_align_pending with the time base stopped");
    write_ctrl(32'h0);
    wait_samples(16);

    // Find the start of a timed enable
    timed_ctrl_write(32'h1, -1, reference);
    measure_count_base();
    read_time(count);
    start = bench_of_count(count);
    frame_zero = start - longint'(slot_len) * longint'($floor(real'(start - reference - 3) / real'(slot_len) + 0.5));
    delay = int'(frame_zero - reference);
    $display("%t enable_align: a timed enable starts the time base %0d samples after the sample clock edge before it",
             $realtime, delay);
    write_ctrl(32'h0);
    wait_samples(64);

    // Enable and alignment together, with the rise detected in the start's sample
    dac.resume();
    timed_ctrl_write(32'h7, delay - 3, reference);
    frame_zero = reference + delay;
    #500.0;
    $display("%t enable_align: CTRL = 07 with the PPS rise detected at the start, bench sample %0d", $realtime, frame_zero);
    read_pps(count);
    check(bench_of_count(count) == frame_zero, $sformatf("enable_align: PPS stamp at bench sample %0d, the enable's start at %0d",
                                                         bench_of_count(count), frame_zero));
    read_time(count);
    check((bench_of_count(count) - frame_zero) % slot_len == 0,
          $sformatf("enable_align: slot start at bench sample %0d, frame 0 not at the start's sample %0d", bench_of_count(count),
                    frame_zero));
    expect_register(REG_CTRL, 32'hFF, 32'h03, "enable_align: CTRL after an enable and a PPS alignment in the same sample (pps_align clears)");
    expect_register(REG_STATUS, 32'h400, 32'h0, "enable_align: STATUS.pps_align_pending after an enable and a PPS alignment in the same sample");
    ctrl = 32'h3;
    wait_until_sample(slot_start_of(1, own_slot) + int_len + 2 * TX_DAC_LATENCY);
    check_own_bursts(0, 1, "enable_align: bursts after the start");

    // Next PPS rise in the middle of slot 1
    detect = slot_start_of(2, 1) + slot_len / 2;
    pulse_pps_detected_at(detect, edge_sample);
    #500.0;
    read_pps(count);
    check(bench_of_count(count) == detect, $sformatf("enable_align: second PPS stamp at bench sample %0d, rise placed for %0d",
                                                     bench_of_count(count), detect));
    read_time(count);
    check((bench_of_count(count) - frame_zero) % slot_len == 0,
          $sformatf("enable_align: slot start at bench sample %0d after the next PPS rise at %0d, off the frames that started at %0d: the time base restarted",
                    bench_of_count(count), detect, frame_zero));
    expect_register(REG_CTRL, 32'hFF, 32'h03, "enable_align: CTRL after the next PPS rise");
    wait_until_sample(slot_start_of(4, own_slot) + int_len + 2 * TX_DAC_LATENCY);
    check_own_bursts(2, 4, "enable_align: bursts after the next PPS rise");
    expect_register(REG_STATUS, 32'h41, 32'h0, "enable_align: STATUS.time_lost and tx_underrun");
    dac.pause();
    write_ctrl(32'h0);
  endtask


  // Tests of one run, in the order given
  function automatic string first_test(string names);
    int last = names.len() - 1;
    for (int k = names.len() - 1; k >= 0; k--) begin
      if (names[k] == ",")
        last = k - 1;
    end
    return names.substr(0, last);
  endfunction

  function automatic void split_tests(string names, ref string tests[$]);
    int start = 0;
    for (int k = 0; k <= names.len(); k++) begin
      if (k == names.len() || names[k] == ",") begin
        tests.push_back(names.substr(start, k - 1));
        start = k + 1;
      end
    end
  endfunction

  // Run each test of the list from a reset of the chip, with the bench's frame and peer state cleared
  initial begin
    string tests[$];
    #(100.0);
    split_tests(test_name, tests);
    foreach (tests[t]) begin
      if (t > 0) begin
        $display("%t bench: next test %s", $realtime, tests[t]);
        adjusted_frames.delete();
        adjusted_samples.delete();
        adc.clear_peers();
      end
      watchdog_start = $realtime;
      case (tests[t])
        "smoke": test_smoke();
        "resets": test_resets();
        "bist": test_bist();
        "ring": test_ring();
        "workload": test_workload();
        "track": test_track();
        "twoway": test_twoway();
        "steer": test_steer();
        "frame": test_frame();
        "lags": test_lags();
        "search": test_search();
        "unheld": test_unheld();
        "pullin": test_pullin();
        "window": test_window();
        "carrier_sign": test_carrier_sign();
        "lead_adjust": test_lead_adjust();
        "pps_update": test_pps_update();
        "snap_overrun": test_snap_overrun();
        "enable_align": test_enable_align();
        default: begin
          $display("bench: unknown test %s", tests[t]);
          errors++;
        end
      endcase
    end
    finish();
  end

endmodule
