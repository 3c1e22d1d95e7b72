// Tracking update

module helmsman_track
  import helmsman_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                scan_en,
  input  logic                                rst_n,

  // configuration
  input  logic [63:0]                         cfg_peer_en,
  input  logic [SLOT_BITS-1:0]                cfg_own_slot,
  // The integration length only scales the loop gains, which the host sets for it.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [INDEX_BITS-1:0]               cfg_int_len,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [INDEX_BITS-1:0]               cfg_slot_len,
  input  logic [SLOT_BITS-1:0]                cfg_frame_slots,
  input  logic [PHASE_WIDTH-1:0]              cfg_code_freq,
  input  logic [PHASE_WIDTH-1:0]              cfg_carr_freq,
  input  logic [31:0]                         cfg_loop_gain,
  input  logic [31:0]                         cfg_acq,

  // slot timing from the front end
  input  logic                                smp_valid,
  input  logic [SLOT_BITS-1:0]                smp_slot,
  input  logic                                smp_first,
  input  logic                                smp_last_int,
  input  logic                                smp_invalid,
  input  logic [15:0]                         cur_frame,
  // Only the low 32 bits of the slot count are recorded and propagated.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COUNT_BITS-1:0]               slot_count,
  /* verilator lint_on UNUSEDSIGNAL */

  // accumulated code steering of the clock filter, signed, 2^-16 chip
  input  logic signed [17:0]                  steer_offset,

  // per-slot replica set-up
  output logic                                slot_active,
  output logic signed [47:0]                  code_init_pos,
  output logic [PHASE_WIDTH-1:0]              code_freq,
  output logic [PEER_BITS-1:0]                code_number,
  output logic [PHASE_WIDTH-1:0]              carr_init_phase,
  output logic [PHASE_WIDTH-1:0]              carr_freq,
  // The carrier phase is propagated from the loop state, so the NCO's end phase is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PHASE_WIDTH-1:0]              carr_end_phase,
  /* verilator lint_on UNUSEDSIGNAL */

  // correlator readout
  output logic [LAG_BITS-2:0]                 rd_pair,
  input  logic signed [ACC_WIDTH-1:0]         rd_i0,
  input  logic signed [ACC_WIDTH-1:0]         rd_q0,
  input  logic signed [ACC_WIDTH-1:0]         rd_i1,
  input  logic signed [ACC_WIDTH-1:0]         rd_q1,
  input  logic                                dump,
  input  logic signed [ACC_WIDTH-1:0]         half_i,
  input  logic signed [ACC_WIDTH-1:0]         half_q,

  // loop-state memories, one address for all four
  output logic                                loop_men,
  output logic                                loop_wen,
  output logic [PEER_BITS-1:0]                loop_addr,
  output logic [255:0]                        loop_wdata,
  input  logic [255:0]                        loop_rdata,

  // report memory, port A
  output logic                                rpt_a_men,
  output logic                                rpt_a_wen,
  output logic [7:0]                          rpt_a_addr,
  output logic [63:0]                         rpt_a_wdata,
  // Port A only writes.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                         rpt_a_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // measurement record, one per tracked slot
  output logic                                meas_valid,
  output logic [PEER_BITS-1:0]                meas_peer,
  output logic [15:0]                         meas_frame,
  output logic [31:0]                         meas_slot_time,
  output logic [31:0]                         meas_code_range,
  output logic [31:0]                         meas_carr_range,
  output logic [31:0]                         meas_held_range,
  output logic [9:0]                          meas_held_tag,
  output logic                                meas_held_valid,
  output logic                                meas_locked,
  output logic                                meas_invalid,
  output logic                                meas_report,
  output logic [7:0]                          meas_report_addr,

  // slot-end latency, core cycles from the last sample's capture
  output logic [7:0]                          track_latency,
  output logic                                track_done
);

  // Core cycles from the capture of a sample at the ADC pads to its smp_last_int at this unit
  localparam int CAPTURE_LATENCY = 10;
  localparam int LATENCY_LIMIT = 200;

  // Delays count in 2^-16 chip; the search window is PAIR_COUNT chips
  localparam logic [29:0] WINDOW_STEP = 30'(PAIR_COUNT) << 16;
  localparam logic signed [31:0] CENTRE_OFFSET = 32'(PAIR_COUNT) << 15;

  // Multiplier tags
  localparam logic [3:0] TAG_FLL_IQ = 4'd0;
  localparam logic [3:0] TAG_FLL_QI = 4'd1;
  localparam logic [3:0] TAG_FLL_II = 4'd2;
  localparam logic [3:0] TAG_FLL_QQ = 4'd3;
  localparam logic [3:0] TAG_CODE_PHASE = 4'd4;
  localparam logic [3:0] TAG_CODE_RATE = 4'd5;
  localparam logic [3:0] TAG_CARR_PHASE = 4'd6;
  localparam logic [3:0] TAG_CARR_RATE = 4'd7;
  localparam logic [3:0] TAG_DELAY_LOW = 4'd8;
  localparam logic [3:0] TAG_DELAY_HIGH = 4'd9;
  localparam logic [3:0] TAG_PHASE_LOW = 4'd10;
  localparam logic [3:0] TAG_PHASE_HIGH = 4'd11;

  // Divisions, in their order
  localparam logic [1:0] DIVIDE_CODE = 2'd0;
  localparam logic [1:0] DIVIDE_CARRIER = 2'd1;
  localparam logic [1:0] DIVIDE_FREQUENCY = 2'd2;

  typedef struct packed {
    logic [3:0]  pull;
    logic [3:0]  weak_slots;
    logic        locked;
    logic [1:0]  entry;
    logic        prev_sign;
    logic [78:0] history;
    logic [9:1]  held_tag;
    logic        held_valid;
    logic [29:0] held_range;
    logic [22:0] last_start;
    logic [19:0] carr_rate;
    logic [31:0] carr_phase;
    logic [19:0] code_rate;
    logic [29:0] code_delay;
  } loop_state_t;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WAIT_DUMP,
    PHASE_UPDATE,
    PHASE_SETUP
  } phase_t;

  // Register fields
  logic [2:0]  code_phase_mantissa;
  logic [3:0]  code_phase_shift;
  logic [2:0]  code_rate_mantissa;
  logic [3:0]  code_rate_shift;
  logic [2:0]  carr_phase_mantissa;
  logic [3:0]  carr_phase_shift;
  logic [2:0]  carr_rate_mantissa;
  logic [3:0]  carr_rate_shift;
  logic [3:0]  fll_shift;
  logic [15:0] acq_threshold;
  logic [7:0]  search_steps;
  logic [3:0]  lose_count;
  logic [3:0]  pull_slots;

  assign code_phase_mantissa = cfg_loop_gain[2:0];
  assign code_phase_shift = cfg_loop_gain[6:3];
  assign code_rate_mantissa = cfg_loop_gain[9:7];
  assign code_rate_shift = cfg_loop_gain[13:10];
  assign carr_phase_mantissa = cfg_loop_gain[16:14];
  assign carr_phase_shift = cfg_loop_gain[20:17];
  assign carr_rate_mantissa = cfg_loop_gain[23:21];
  assign carr_rate_shift = cfg_loop_gain[27:24];
  assign fll_shift = cfg_loop_gain[31:28];
  assign acq_threshold = cfg_acq[15:0];
  assign search_steps = cfg_acq[23:16];
  assign lose_count = cfg_acq[27:24];
  assign pull_slots = cfg_acq[31:28];

  // Sequencer
  phase_t      phase;
  logic [3:0]  setup_step;
  logic        slot_tracked;
  logic        invalid_seen;
  logic [SLOT_BITS-1:0] current_slot;
  logic [15:0] current_frame;
  logic [31:0] current_start;
  logic        current_invalid;
  logic        tracked_now;
  logic        late_update;
  logic [7:0]  latency_count;
  logic        frame_held;
  logic        dump_accept;

  // Own time offset at the slot start, and the ranges of the record
  logic [1:0]  first_delay;
  logic signed [17:0] start_offset;
  logic signed [17:0] current_offset;
  logic [16:0] range_low;
  logic [29:0] record_range;
  logic [29:0] record_held_range;
  logic [9:1]  record_held_tag;
  logic        record_held_valid;

  // Loop state
  loop_state_t captured;
  loop_state_t state;
  logic [63:0] state_written;

  // Peak search
  logic                        peak_done;
  logic [LAG_BITS-1:0]         peak_lag;
  logic [ACC_WIDTH:0]          peak_mag;
  logic [ACC_WIDTH:0]          early_mag;
  logic [ACC_WIDTH:0]          late_mag;
  logic                        edge_peak;
  logic signed [ACC_WIDTH-1:0] prompt_i;
  logic signed [ACC_WIDTH-1:0] prompt_q;
  logic signed [ACC_WIDTH-1:0] centre_i;
  logic signed [ACC_WIDTH-1:0] centre_q;

  // Update modes
  logic        mode_valid;
  logic        mode_lock;
  logic        mode_search;
  logic        mode_strong;
  logic        mode_weak;
  logic        mode_costas;
  logic        mode_lose;
  logic        mode_centre;
  logic        peak_far;
  logic        peak_strong;
  logic [4:0]  weak_next;

  // Message bits
  logic [MESSAGE_BITS-2:0] history_next;
  logic        entry_match;
  logic        report_match;
  logic        report_step;

  // Discriminator operands
  logic [ACC_WIDTH+1:0] late_minus_early;
  logic [ACC_WIDTH:0]   early_minus_late;
  logic [ACC_WIDTH:0]   code_dividend;
  logic [ACC_WIDTH+1:0] code_divisor;
  logic [ACC_WIDTH-1:0] carr_dividend;
  logic [21:0]          fll_dividend;
  logic [22:0]          fll_divisor;
  logic [ACC_WIDTH:0]   operand_dividend;
  logic [ACC_WIDTH+1:0] operand_divisor;

  // Frequency discriminator
  logic        fll_step1;
  logic signed [ACC_WIDTH:0] second_i;
  logic signed [ACC_WIDTH:0] second_q;
  logic [ACC_WIDTH-1:0]      spread;
  logic [4:0]                bit_length;
  logic [3:0]                normal_shift;
  logic signed [ACC_WIDTH:0] first_operand;
  logic signed [ACC_WIDTH:0] second_operand;
  logic signed [10:0]        first_normal;
  logic signed [10:0]        second_normal;
  logic signed [22:0]        fll_cross;
  logic signed [22:0]        fll_dot;
  logic signed [18:0]        fll_angle;
  logic [17:0]               fll_magnitude;

  // Divider
  logic        div_start;
  logic [1:0]  div_select;
  logic [1:0]  div_running;
  logic [39:0] div_dividend;
  logic [23:0] div_divisor;
  logic        div_busy;
  logic        div_done;
  logic [16:0] div_quotient;
  logic        code_start;

  // Multiplier
  logic               mult_valid;
  logic [3:0]         mult_tag;
  logic signed [23:0] mult_a;
  logic signed [17:0] mult_b;
  logic               product_valid;
  logic [3:0]         product_tag;
  logic signed [41:0] product;
  logic signed [37:0] product_hold;
  logic [4:0]         product_shift;
  logic signed [27:0] product_shifted;

  // Loop filters
  logic [7:1]  code_step;
  logic [5:1]  carr_step;
  logic [4:1]  fll_final_step;
  logic signed [17:0] code_disc;
  logic signed [23:0] code_error;
  logic signed [LAG_BITS:0] lag_offset;
  logic signed [17:0] carr_error;
  logic signed [25:0] fll_term;
  logic signed [27:0] code_rate_term;
  logic signed [21:0] carr_rate_term;
  logic signed [28:0] code_rate_sum;
  logic signed [27:0] carr_rate_sum;
  logic [29:0]        delay_delta;
  logic [31:0]        phase_delta;
  logic [29:0]        delay_sum;
  logic [13:0]        search_limit;
  logic [13:0]        search_next;
  logic               search_wrap;

  // Propagation to the next slot
  logic [SLOT_BITS:0]   slot_after;
  logic [SLOT_BITS:0]   frame_length;
  logic [SLOT_BITS-1:0] next_slot_comb;
  logic                 next_tracked_comb;
  logic [PEER_BITS-1:0] next_slot;
  logic                 next_tracked;
  logic [22:0]          next_start;
  logic [22:0]          elapsed;
  logic                 stale;
  logic [31:0]          freq_word;

  // Clock gates: the loop state and update registers run only while updating or setting up
  logic gated_clk_captured;
  logic gated_clk_state;
  logic gated_clk_setup;
  logic capture_enable;
  logic state_enable;
  logic setup_enable;

  assign capture_enable = (phase == PHASE_SETUP) && (setup_step == 4'd2);
  assign state_enable = (phase == PHASE_UPDATE) || (phase == PHASE_SETUP);
  assign setup_enable = (phase == PHASE_SETUP);

  clock_gate u_gate_captured (
    .clk         (clk_core),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_captured)
  );

  clock_gate u_gate_state (
    .clk         (clk_core),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_state)
  );

  clock_gate u_gate_setup (
    .clk         (clk_core),
    .enable      (setup_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_setup)
  );

  // Frame index mod 80 is 79: low nibble 15 and the upper digits 4 mod 5 (16 is 1 mod 5)
  logic [5:0] digit_sum;
  logic [4:0] digit_fold;

  assign digit_sum = 6'(current_frame[15:12]) + 6'(current_frame[11:8]) + 6'(current_frame[7:4]);
  assign digit_fold = 5'(digit_sum[5:4]) + 5'(digit_sum[3:0]);
  assign frame_held = (current_frame[3:0] == 4'hF)
                    && ((digit_fold == 5'd4) || (digit_fold == 5'd9) || (digit_fold == 5'd14));

  // Slot bookkeeping
  assign tracked_now = slot_tracked && (smp_slot == {1'b0, code_number});

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slot_tracked <= 1'b0;
      invalid_seen <= 1'b0;
    end else if (smp_valid) begin
      if (smp_first) begin
        slot_tracked <= slot_active && (smp_slot == {1'b0, code_number});
        invalid_seen <= smp_invalid;
      end else begin
        invalid_seen <= invalid_seen || smp_invalid;
      end
      if (smp_last_int) begin
        slot_tracked <= 1'b0;
      end
    end
  end

  // Own time offset at the slot start; the filter's copy shows the samples before the first one
  // two cycles after it, and the next sample comes two cycles later at the earliest
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      first_delay <= '0;
      start_offset <= '0;
    end else begin
      first_delay <= {first_delay[0], smp_valid && smp_first};
      if (first_delay[1]) begin
        start_offset <= steer_offset;
      end
    end
  end

  // Phase sequencer
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      setup_step <= '0;
      current_slot <= '0;
      current_frame <= '0;
      current_start <= '0;
      current_invalid <= 1'b0;
      current_offset <= '0;
      late_update <= 1'b0;
      latency_count <= '0;
    end else begin
      if (latency_count != 8'hFF) begin
        latency_count <= latency_count + 1'b1;
      end
      case (phase)
        PHASE_IDLE: begin
          setup_step <= '0;
          if (smp_valid && smp_last_int) begin
            current_slot <= smp_slot;
            current_frame <= cur_frame;
            current_start <= slot_count[31:0];
            current_invalid <= invalid_seen || smp_invalid;
            current_offset <= start_offset;
            latency_count <= '0;
            late_update <= 1'b0;
            phase <= !tracked_now ? PHASE_SETUP : dump ? PHASE_UPDATE : PHASE_WAIT_DUMP;
          end
        end
        PHASE_WAIT_DUMP: begin
          if (dump) begin
            phase <= PHASE_UPDATE;
          end else if (smp_valid && smp_first) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_UPDATE: begin
          if (smp_valid && smp_first) begin
            late_update <= 1'b1;
          end
          if (track_done) begin
            phase <= (late_update || (smp_valid && smp_first)) ? PHASE_IDLE : PHASE_SETUP;
          end
        end
        default: begin
          setup_step <= setup_step + 1'b1;
          if ((smp_valid && smp_first) || (setup_step == 4'd1 && !next_tracked) || setup_step == 4'd13) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Peak search over the shadow registers, from the dump on
  assign dump_accept = dump && ((phase == PHASE_WAIT_DUMP)
                             || (phase == PHASE_IDLE && smp_valid && smp_last_int && tracked_now));

  peak_search u_peak_search (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .start     (dump_accept),
    .rd_pair   (rd_pair),
    .rd_i0     (rd_i0),
    .rd_q0     (rd_q0),
    .rd_i1     (rd_i1),
    .rd_q1     (rd_q1),
    .done      (peak_done),
    .peak_lag  (peak_lag),
    .peak_mag  (peak_mag),
    .early_mag (early_mag),
    .late_mag  (late_mag),
    .edge_peak (edge_peak),
    .prompt_i  (prompt_i),
    .prompt_q  (prompt_q),
    .centre_i  (centre_i),
    .centre_q  (centre_q)
  );

  // Message bit of this slot
  bit_decoder u_bit_decoder (
    .history       (state.history),
    .prompt_sign   (prompt_i[ACC_WIDTH-1]),
    .previous_sign (state.prev_sign),
    .history_next  (history_next),
    .entry_match   (entry_match)
  );

  // Lock decision and peak lag relative to the centre lag
  assign peak_strong = peak_mag > (ACC_WIDTH + 1)'({acq_threshold, 6'b0});
  assign weak_next = 5'(state.weak_slots) + 5'd1;
  assign lag_offset = $signed({1'b0, peak_lag}) - $signed((LAG_BITS + 1)'(PAIR_COUNT));

  // A peak more than one lag from the centre moves the window onto it, because the loop gains and the
  // frequency discriminator at the centre lag hold only near the peak; an unlocked peak at the window's
  // edge has no early or late lag, so it is centred before it may lock
  assign peak_far = (lag_offset > $signed((LAG_BITS + 1)'(1))) || (lag_offset < $signed(-(LAG_BITS + 1)'(1)));

  // Early-late: |L - E| over L + E
  assign late_minus_early = (ACC_WIDTH + 2)'(late_mag) - (ACC_WIDTH + 2)'(early_mag);
  assign early_minus_late = early_mag - late_mag;
  assign code_dividend = late_minus_early[ACC_WIDTH+1] ? early_minus_late : late_minus_early[ACC_WIDTH:0];
  assign code_divisor = (ACC_WIDTH + 2)'(late_mag) + (ACC_WIDTH + 2)'(early_mag);

  // Costas: |Q| over the prompt's magnitude, both in one's complement
  assign carr_dividend = prompt_q ^ {ACC_WIDTH{prompt_q[ACC_WIDTH-1]}};

  // Frequency: |cross| over |cross| + |dot| of the two half-slot sums
  assign fll_dividend = 22'((fll_cross ^ {23{fll_cross[22]}}) + 23'(fll_cross[22]));
  assign fll_divisor = 23'(fll_cross ^ {23{fll_cross[22]}}) + 23'(fll_dot ^ {23{fll_dot[22]}})
                     + 23'(fll_cross[22]) + 23'(fll_dot[22]);

  // Code, carrier and frequency divisions run back to back, each from operands registered the cycle before
  assign div_dividend = {1'b0, operand_dividend, 16'b0};
  assign div_divisor = operand_divisor;

  assign div_select = code_start ? DIVIDE_CODE
                    : (div_running == DIVIDE_CODE) ? DIVIDE_CARRIER : DIVIDE_FREQUENCY;
  assign div_start = code_start || (div_done && div_running != DIVIDE_FREQUENCY);

  serial_divider #(
    .DIVIDEND_WIDTH (40),
    .DIVISOR_WIDTH  (24),
    .QUOTIENT_WIDTH (17)
  ) u_divider (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .start    (div_start),
    .dividend (div_dividend),
    .divisor  (div_divisor),
    .busy     (div_busy),
    .done     (div_done),
    .quotient (div_quotient)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      div_running <= DIVIDE_FREQUENCY;
      code_start <= 1'b0;
      operand_dividend <= '0;
      operand_divisor <= '0;
    end else begin
      code_start <= peak_done;
      if (div_start) begin
        div_running <= div_select;
      end
      if (peak_done) begin
        operand_dividend <= code_dividend;
        operand_divisor <= code_divisor;
      end else if (div_start && div_select == DIVIDE_CODE) begin
        operand_dividend <= (ACC_WIDTH + 1)'(carr_dividend);
        operand_divisor <= (ACC_WIDTH + 2)'(peak_mag);
      end else if (div_start && div_select == DIVIDE_CARRIER) begin
        operand_dividend <= (ACC_WIDTH + 1)'(fll_dividend);
        operand_divisor <= (ACC_WIDTH + 2)'(fll_divisor);
      end
    end
  end

  // Half-slot sums normalized to 11 bits with one shift for all four; the shift comes from the first
  // half and the full sum, whose difference has at most one bit more
  assign second_i = (ACC_WIDTH + 1)'(centre_i) - (ACC_WIDTH + 1)'(half_i);
  assign second_q = (ACC_WIDTH + 1)'(centre_q) - (ACC_WIDTH + 1)'(half_q);

  always_comb begin
    spread = half_i ^ {ACC_WIDTH{half_i[ACC_WIDTH-1]}};
    spread = spread | (half_q ^ {ACC_WIDTH{half_q[ACC_WIDTH-1]}});
    spread = spread | (centre_i ^ {ACC_WIDTH{centre_i[ACC_WIDTH-1]}});
    spread = spread | (centre_q ^ {ACC_WIDTH{centre_q[ACC_WIDTH-1]}});
    bit_length = '0;
    for (int bit_index = 0; bit_index < ACC_WIDTH; bit_index++) begin
      if (spread[bit_index]) begin
        bit_length = 5'(bit_index + 1);
      end
    end
  end

  assign first_operand = (mult_tag == TAG_FLL_IQ || mult_tag == TAG_FLL_II) ? (ACC_WIDTH + 1)'(half_i)
                                                                             : (ACC_WIDTH + 1)'(half_q);
  assign second_operand = (mult_tag == TAG_FLL_QI || mult_tag == TAG_FLL_II) ? second_i : second_q;
  assign first_normal = 11'(first_operand >>> normal_shift);
  assign second_normal = 11'(second_operand >>> normal_shift);

  // Multiplier operand select
  always_comb begin
    case (mult_tag)
      TAG_FLL_IQ, TAG_FLL_QI, TAG_FLL_II, TAG_FLL_QQ: begin
        mult_a = 24'(first_normal);
        mult_b = 18'(second_normal);
      end
      TAG_CODE_PHASE: begin
        mult_a = code_error;
        mult_b = {14'b0, 1'b1, code_phase_mantissa};
      end
      TAG_CODE_RATE: begin
        mult_a = code_error;
        mult_b = {14'b0, 1'b1, code_rate_mantissa};
      end
      TAG_CARR_PHASE: begin
        mult_a = 24'(carr_error);
        mult_b = {14'b0, 1'b1, carr_phase_mantissa};
      end
      TAG_CARR_RATE: begin
        mult_a = 24'(carr_error);
        mult_b = {14'b0, 1'b1, carr_rate_mantissa};
      end
      TAG_DELAY_LOW: begin
        mult_a = 24'($signed(state.code_rate));
        mult_b = {1'b0, elapsed[16:0]};
      end
      TAG_DELAY_HIGH: begin
        mult_a = 24'($signed(state.code_rate));
        mult_b = {13'b0, elapsed[21:17]};
      end
      TAG_PHASE_LOW: begin
        mult_a = {2'b00, elapsed[21:0]};
        mult_b = {2'b00, freq_word[15:0]};
      end
      // Extend the frequency word's high half with its sign, because F is signed
      default: begin
        mult_a = {2'b00, elapsed[21:0]};
        mult_b = {{2{freq_word[31]}}, freq_word[31:16]};
      end
    endcase
  end

  shared_multiplier u_multiplier (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .in_valid  (mult_valid),
    .in_tag    (mult_tag),
    .a         (mult_a),
    .b         (mult_b),
    .out_valid (product_valid),
    .out_tag   (product_tag),
    .product   (product)
  );

  // Issue multiplier groups; each tag is followed by the rest of its group
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mult_valid <= 1'b0;
      mult_tag <= '0;
    end else begin
      mult_valid <= 1'b0;
      if (fll_step1) begin
        mult_valid <= 1'b1;
        mult_tag <= TAG_FLL_IQ;
      end else if (code_step[1]) begin
        mult_valid <= 1'b1;
        mult_tag <= TAG_CODE_PHASE;
      end else if (div_done && div_running == DIVIDE_CARRIER) begin
        mult_valid <= 1'b1;
        mult_tag <= TAG_CARR_PHASE;
      end else if (phase == PHASE_SETUP && setup_step == 4'd4) begin
        mult_valid <= 1'b1;
        mult_tag <= TAG_DELAY_LOW;
      end else if (mult_valid && mult_tag != TAG_FLL_QQ && mult_tag != TAG_CODE_RATE
                   && mult_tag != TAG_CARR_RATE && mult_tag != TAG_PHASE_HIGH) begin
        mult_valid <= 1'b1;
        mult_tag <= mult_tag + 1'b1;
      end
    end
  end

  // Gain products scaled by the shift of their register field
  always_comb begin
    case (product_tag)
      TAG_CODE_PHASE: product_shift = 5'(code_phase_shift) + 5'd3;
      TAG_CODE_RATE: product_shift = 5'(code_rate_shift);
      TAG_CARR_PHASE: product_shift = 5'(carr_phase_shift) + 5'd5;
      default: product_shift = 5'(carr_rate_shift) + 5'd1;
    endcase
  end

  assign product_shifted = $signed(product[27:0]) >>> product_shift;

  // Search steps wrap when the next window's centre passes the search range
  assign search_limit = 14'(search_steps) * 14'(PAIR_COUNT);
  assign search_next = state.code_delay[29:16] + 14'(PAIR_COUNT);
  assign search_wrap = search_next > search_limit;
  assign delay_sum = state.code_delay + delay_delta;

  // Rate sum before saturation, and the frequency angle folded into four quadrants
  assign code_rate_sum = 29'($signed(state.code_rate)) - 29'(code_rate_term);
  assign fll_magnitude = (fll_cross == '0 && fll_dot == '0) ? 18'd0
                       : fll_dot[22] ? 18'd131072 - 18'(div_quotient) : 18'(div_quotient);

  // Update datapath, clocked only while updating or setting up
  always_ff @(posedge gated_clk_state or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      mode_valid <= 1'b0;
      mode_lock <= 1'b0;
      mode_search <= 1'b0;
      mode_strong <= 1'b0;
      mode_weak <= 1'b0;
      mode_costas <= 1'b0;
      mode_lose <= 1'b0;
      mode_centre <= 1'b0;
      report_match <= 1'b0;
      report_step <= 1'b0;
      fll_step1 <= 1'b0;
      normal_shift <= '0;
      product_hold <= '0;
      fll_cross <= '0;
      fll_dot <= '0;
      fll_angle <= '0;
      fll_term <= '0;
      code_step <= '0;
      carr_step <= '0;
      fll_final_step <= '0;
      code_disc <= '0;
      code_error <= '0;
      carr_error <= '0;
      code_rate_term <= '0;
      carr_rate_term <= '0;
      carr_rate_sum <= '0;
      delay_delta <= '0;
      phase_delta <= '0;
      next_slot <= '0;
      next_tracked <= 1'b0;
      next_start <= '0;
      elapsed <= '0;
      stale <= 1'b0;
      freq_word <= '0;
      range_low <= '0;
      record_range <= '0;
      record_held_range <= '0;
      record_held_tag <= '0;
      record_held_valid <= 1'b0;
    end else begin
      fll_step1 <= 1'b0;
      report_step <= 1'b0;
      code_step <= {code_step[6:1], 1'b0};
      carr_step <= {carr_step[4:1], 1'b0};
      fll_final_step <= {fll_final_step[3:1], 1'b0};

      // Modes and message bit at the end of the peak search
      if (peak_done) begin
        mode_valid <= !current_invalid;
        mode_lock <= !current_invalid && !state.locked && peak_strong && !edge_peak;
        mode_search <= !current_invalid && !state.locked && !peak_strong;
        mode_strong <= !current_invalid && state.locked && peak_strong;
        mode_weak <= !current_invalid && state.locked && !peak_strong;
        mode_costas <= !current_invalid && state.locked && peak_strong && !peak_far && state.pull == 4'd0;
        mode_centre <= !current_invalid && peak_strong && (state.locked ? peak_far : edge_peak);
        mode_lose <= !current_invalid && state.locked && !peak_strong && weak_next >= 5'(lose_count);
        report_match <= !current_invalid && state.locked && entry_match;
        if (!current_invalid && state.locked) begin
          state.history <= history_next;
        end
        if (!current_invalid) begin
          state.prev_sign <= prompt_i[ACC_WIDTH-1];
        end
        fll_step1 <= 1'b1;
      end

      // Lock, weak and pull-in counts; shift for the frequency products
      if (fll_step1) begin
        report_step <= report_match;
        normal_shift <= (bit_length > 5'd9) ? 4'(bit_length - 5'd9) : 4'd0;
        if (mode_valid) begin
          state.last_start <= current_start[22:0];
        end
        if (mode_lock) begin
          state.locked <= 1'b1;
          state.weak_slots <= '0;
          state.pull <= pull_slots;
        end
        if (mode_strong) begin
          state.weak_slots <= '0;
          if (state.pull != 4'd0) begin
            state.pull <= state.pull - 1'b1;
          end
        end
        if (mode_weak) begin
          state.weak_slots <= (weak_next > 5'd15) ? 4'd15 : weak_next[3:0];
          if (mode_lose) begin
            state.locked <= 1'b0;
            state.weak_slots <= '0;
          end
        end
      end

      // Clear the bit history once its entry has been written
      if (report_step) begin
        state.history <= '0;
        state.entry <= state.entry + 1'b1;
      end

      // Collect products
      if (product_valid) begin
        case (product_tag)
          TAG_FLL_QI: begin
            fll_cross <= 23'(product_hold) - 23'(product);
          end
          TAG_FLL_QQ: begin
            fll_dot <= 23'(product_hold) + 23'(product);
          end
          TAG_CODE_PHASE: begin
            delay_delta <= (mode_lock || mode_centre) ? 30'(code_error) : mode_search ? WINDOW_STEP : 30'(product_shifted);
          end
          TAG_CODE_RATE: begin
            code_rate_term <= product_shifted;
          end
          TAG_CARR_PHASE: begin
            phase_delta <= 32'(product_shifted);
          end
          TAG_CARR_RATE: begin
            carr_rate_term <= 22'(product_shifted);
          end
          TAG_DELAY_HIGH: begin
            delay_delta <= -30'(product_hold >>> 16) - 30'(product <<< 1);
          end
          // Take the low half's product unsigned, because it can reach bit 37
          TAG_PHASE_HIGH: begin
            phase_delta <= 32'(product_hold[37:16]) + 32'(product);
          end
          default: begin
            product_hold <= 38'(product);
          end
        endcase
      end

      // Code loop
      if (div_done && div_running == DIVIDE_CODE) begin
        code_disc <= (edge_peak || code_divisor == '0) ? 18'sd0
                   : late_minus_early[ACC_WIDTH+1] ? -$signed({1'b0, div_quotient}) : $signed({1'b0, div_quotient});
        code_step[1] <= 1'b1;
      end
      if (code_step[1]) begin
        code_error <= (24'(lag_offset) <<< 15) + 24'(code_disc >>> 1);
      end
      if (code_step[6] && (mode_lock || mode_strong || mode_search || mode_centre)) begin
        state.code_delay <= (mode_search && search_wrap) ? '0 : delay_sum;
      end
      // Delay in the node's own time, modulo 2^14 chips, added in two halves
      if (code_step[7]) begin
        range_low <= {1'b0, state.code_delay[15:0]} + {1'b0, current_offset[15:0]};
      end
      if (fll_final_step[1]) begin
        record_range <= {state.code_delay[29:16] + {{12{current_offset[17]}}, current_offset[17:16]} + 14'(range_low[16]),
                         range_low[15:0]};
      end

      // The record keeps the held range from before this update
      if (fll_final_step[2]) begin
        record_held_range <= state.held_range;
        record_held_tag <= state.held_tag;
        record_held_valid <= state.held_valid;
        if (frame_held && (mode_lock || mode_strong || (mode_weak && !mode_lose))) begin
          state.held_range <= record_range;
          state.held_tag <= current_frame[9:1];
          state.held_valid <= 1'b1;
        end
      end

      if (code_step[7]) begin
        if (mode_strong && !mode_centre) begin
          state.code_rate <= (code_rate_sum > 29'sd524287) ? 20'h7FFFF
                           : (code_rate_sum < -29'sd524288) ? 20'h80000 : 20'(code_rate_sum);
        end
      end

      // Carrier phase loop
      if (div_done && div_running == DIVIDE_CARRIER) begin
        carr_error <= (peak_mag == '0) ? 18'sd0
                    : (prompt_i[ACC_WIDTH-1] ^ prompt_q[ACC_WIDTH-1]) ? -$signed({1'b0, div_quotient})
                                                                     : $signed({1'b0, div_quotient});
        carr_step[1] <= 1'b1;
      end
      if (carr_step[5] && mode_costas) begin
        state.carr_phase <= state.carr_phase + phase_delta;
      end

      // Frequency loop and carrier rate
      if (div_done && div_running == DIVIDE_FREQUENCY) begin
        fll_angle <= fll_cross[22] ? -$signed({1'b0, fll_magnitude}) : $signed({1'b0, fll_magnitude});
        fll_final_step[1] <= 1'b1;
      end
      if (fll_final_step[1]) begin
        fll_term <= (26'(fll_angle) <<< 7) >>> fll_shift;
      end
      if (fll_final_step[2]) begin
        carr_rate_sum <= 28'($signed(state.carr_rate)) + (mode_costas ? 28'(carr_rate_term) : 28'sd0)
                       + 28'(fll_term);
      end
      if (fll_final_step[3] && mode_strong && !mode_centre) begin
        state.carr_rate <= (carr_rate_sum > 28'sd524287) ? 20'h7FFFF
                         : (carr_rate_sum < -28'sd524288) ? 20'h80000 : 20'(carr_rate_sum);
      end

      // Next slot and its loop state
      if (phase == PHASE_SETUP) begin
        if (setup_step == 4'd0) begin
          next_slot <= next_slot_comb[PEER_BITS-1:0];
          next_tracked <= next_tracked_comb;
          next_start <= current_start[22:0] + 23'(cfg_slot_len);
        end
        if (setup_step == 4'd3) begin
          state <= state_written[next_slot] ? captured : '0;
        end
        if (setup_step == 4'd4) begin
          elapsed <= next_start - state.last_start;
          freq_word <= cfg_carr_freq + 32'($signed(state.carr_rate));
        end
        if (setup_step == 4'd5) begin
          stale <= elapsed[22];
          if (elapsed[22]) begin
            state.locked <= 1'b0;
          end
        end
        if (setup_step == 4'd10 && !stale) begin
          state.code_delay <= delay_sum;
        end
        if (setup_step == 4'd12 && !stale) begin
          state.carr_phase <= state.carr_phase + phase_delta;
        end
      end
    end
  end

  // Next slot in the frame; a frame_slots field of 0 stands for 128
  assign frame_length = (cfg_frame_slots == '0) ? (SLOT_BITS + 1)'(128) : {1'b0, cfg_frame_slots};
  assign slot_after = {1'b0, current_slot} + 1'b1;
  assign next_slot_comb = (slot_after >= frame_length) ? '0 : slot_after[SLOT_BITS-1:0];
  assign next_tracked_comb = !next_slot_comb[SLOT_BITS-1] && (next_slot_comb != cfg_own_slot)
                           && cfg_peer_en[next_slot_comb[PEER_BITS-1:0]];

  // Loop-state read data straight into its own register
  always_ff @(posedge gated_clk_captured or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= loop_rdata;
    end
  end

  // Memory ports, latency and done strobe
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      loop_men <= 1'b0;
      loop_wen <= 1'b0;
      loop_addr <= '0;
      state_written <= '0;
      rpt_a_men <= 1'b0;
      rpt_a_wen <= 1'b0;
      rpt_a_addr <= '0;
      meas_report <= 1'b0;
      meas_report_addr <= '0;
      track_done <= 1'b0;
      track_latency <= '0;
    end else begin
      loop_men <= 1'b0;
      loop_wen <= 1'b0;
      rpt_a_men <= 1'b0;
      rpt_a_wen <= 1'b0;
      track_done <= 1'b0;

      // Read the next peer's state
      if (phase == PHASE_SETUP && setup_step == 4'd0 && next_tracked_comb && !(smp_valid && smp_first)) begin
        loop_men <= 1'b1;
        loop_addr <= next_slot_comb[PEER_BITS-1:0];
      end

      // Write this peer's report entry
      if (fll_step1) begin
        meas_report <= report_match;
        meas_report_addr <= {current_slot[PEER_BITS-1:0], state.entry};
        if (report_match) begin
          rpt_a_men <= 1'b1;
          rpt_a_wen <= 1'b1;
          rpt_a_addr <= {current_slot[PEER_BITS-1:0], state.entry};
        end
      end

      // Write this peer's state back
      if (fll_final_step[3] && mode_valid) begin
        loop_men <= 1'b1;
        loop_wen <= 1'b1;
        loop_addr <= current_slot[PEER_BITS-1:0];
      end
      if (fll_final_step[4]) begin
        if (mode_valid) begin
          state_written[current_slot[PEER_BITS-1:0]] <= 1'b1;
        end
        track_done <= 1'b1;
        track_latency <= (latency_count > 8'(254 - CAPTURE_LATENCY)) ? 8'hFF
                       : latency_count + 8'(CAPTURE_LATENCY + 1);
      end
    end
  end

  assign loop_wdata = state;
  assign rpt_a_wdata = state.history[71:8];

  // Code number, set when the set-up is complete
  always_ff @(posedge gated_clk_setup or negedge rst_n) begin
    if (!rst_n) begin
      code_number <= '0;
    end else if (setup_step == 4'd13 && !(smp_valid && smp_first)) begin
      code_number <= next_slot;
    end
  end

  // Clear the slot activity at every first sample, so that a set-up serves only the slot after it.
  // A restart or a late first sample would otherwise meet the code number of the slot that has ended.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
    end else if ((smp_valid && smp_first) || (phase == PHASE_SETUP && setup_step == 4'd0)) begin
      slot_active <= 1'b0;
    end else if (phase == PHASE_SETUP && setup_step == 4'd13) begin
      slot_active <= 1'b1;
    end
  end

  // Replica set-up straight from the loop state, which holds still from the set-up to the next update
  assign code_init_pos = {CENTRE_OFFSET - $signed({2'b00, state.code_delay}), 16'b0};
  assign code_freq = cfg_code_freq + 32'($signed(state.code_rate));
  assign carr_init_phase = {state.carr_phase[15:0], 16'b0};
  assign carr_freq = freq_word;

  // Measurement record
  assign meas_valid = track_done;
  assign meas_peer = current_slot[PEER_BITS-1:0];
  assign meas_frame = current_frame;
  assign meas_slot_time = current_start;
  assign meas_code_range = {2'b00, record_range};
  assign meas_carr_range = state.carr_phase;
  assign meas_held_range = {2'b00, record_held_range};
  assign meas_held_tag = {record_held_tag, 1'b1};
  assign meas_held_valid = record_held_valid;
  assign meas_locked = state.locked;
  assign meas_invalid = current_invalid;

  // The record's delay is final before the frequency loop's last steps
  range_before_frequency : assert property (@(posedge clk_core) disable iff (!rst_n)
    fll_final_step[1] |-> !(|code_step));

  // Held frames are 79 mod 80 and frame indices wrap at a multiple of 1024, so every held tag is odd
  held_tag_odd : assert property (@(posedge clk_core) disable iff (!rst_n)
    fll_final_step[2] && frame_held |-> current_frame[0]);

  // Slot-end latency limit
  latency_limit : assert property (@(posedge clk_core) track_done |-> track_latency <= 8'(LATENCY_LIMIT));

  // The divider is free whenever a division starts
  divider_free : assert property (@(posedge clk_core) div_start |-> !div_busy);

endmodule
