// Transmit sample generator

module tx_nco
  import helmsman_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // configuration
  input  logic                        cfg_tx_enable,
  input  logic [SLOT_BITS-1:0]        cfg_own_slot,
  input  logic [PEER_BITS-1:0]        cfg_own_code,
  input  logic [INDEX_BITS-1:0]       cfg_int_len,
  input  logic [SLOT_BITS-1:0]        cfg_frame_slots,
  input  logic [PHASE_WIDTH-1:0]      cfg_code_freq,
  input  logic [PHASE_WIDTH-1:0]      cfg_carr_freq,

  // steering words from the filter's output register
  input  logic [PHASE_WIDTH-1:0]      code_steer,
  input  logic [PHASE_WIDTH-1:0]      carr_steer,
  output logic [PHASE_WIDTH-1:0]      code_steer_local,
  output logic [PHASE_WIDTH-1:0]      carr_steer_local,

  // accumulated code steering, the code position at each burst start
  input  logic signed [OFFSET_WIDTH-1:0] code_start,

  // core-side sample timing
  input  logic                        smp_valid,
  input  logic [SLOT_BITS-1:0]        smp_slot,
  input  logic [INDEX_BITS-1:0]       smp_index,
  input  logic                        smp_lead_wrap,
  input  logic [LEAD_BITS-1:0]        smp_lead_index,

  // message
  output logic                        slot_start,
  input  logic                        chip_sign,

  // tagged samples to the FIFO
  output logic                        push,
  output logic [TX_ENTRY_BITS-1:0]    push_data
);

  // lead stage
  logic [INDEX_BITS-1:0] lead_sum;
  logic [SLOT_BITS:0]    slot_after;
  logic                  slot_after_last;
  logic [SLOT_BITS:0]    frame_slots_full;
  logic                  lead_valid;
  logic [SLOT_BITS-1:0]  lead_slot;
  logic [INDEX_BITS-1:0] lead_index;
  logic [INDEX_BITS-1:0] lead_previous;
  logic                  lead_in_burst;
  logic                  lead_follows;
  logic                  lead_burst;

  // burst decode stage
  logic                  own_valid;
  logic                  own_burst;
  logic                  own_send;
  logic                  own_start;
  logic [SLOT_BITS-1:0]  own_slot_tag;
  logic [INDEX_BITS-1:0] own_index_tag;
  logic                  load_code;
  logic                  code_ready;

  // oscillator stage
  logic [PHASE_WIDTH-1:0] code_phase;
  logic                   code_before;
  logic [PHASE_WIDTH-1:0] carr_phase;
  logic [PHASE_WIDTH+1:0] code_sum;
  logic [PHASE_WIDTH+1:0] code_addend_phase;
  logic [PHASE_WIDTH+1:0] code_addend_freq;
  logic [PHASE_WIDTH+1:0] code_addend_steer;
  logic [PHASE_WIDTH+1:0] code_save;
  logic [PHASE_WIDTH+1:0] code_carry;
  logic [PHASE_WIDTH-1:0] carr_save;
  logic [PHASE_WIDTH-1:0] carr_carry;
  logic                   code_advance;
  logic                   code_chip;

  // output stage
  logic                  out_valid;
  logic                  out_chip;
  logic [7:0]            out_phase;
  logic [SLOT_BITS-1:0]  out_slot;
  logic [INDEX_BITS-1:0] out_sample;

  // Carry the steering words to the oscillators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_steer_local <= '0;
      carr_steer_local <= '0;
    end else begin
      code_steer_local <= code_steer;
      carr_steer_local <= carr_steer;
    end
  end

  // Look TX_LEAD samples ahead, into the next slot and frame where the stream marks the lead past
  // the slot's end, adjusted or not; zero slots stands for 128
  assign lead_sum = smp_index + INDEX_BITS'(TX_LEAD);
  assign slot_after = {1'b0, smp_slot} + 1'b1;
  assign frame_slots_full = (cfg_frame_slots == '0) ? 8'd128 : {1'b0, cfg_frame_slots};
  assign slot_after_last = slot_after == frame_slots_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_valid <= 1'b0;
      lead_slot <= '0;
      lead_index <= '0;
      lead_previous <= '0;
    end else begin
      lead_valid <= smp_valid;
      if (lead_valid) begin
        lead_previous <= lead_index;
      end
      if (smp_valid) begin
        if (smp_lead_wrap) begin
          lead_index <= INDEX_BITS'(smp_lead_index);
          lead_slot <= slot_after_last ? '0 : slot_after[SLOT_BITS-1:0];
        end else begin
          lead_index <= lead_sum;
          lead_slot <= smp_slot;
        end
      end
    end
  end

  // Mark burst samples; the code runs through a burst also while transmit is off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
      own_burst <= 1'b0;
      own_send <= 1'b0;
      own_start <= 1'b0;
      own_slot_tag <= '0;
      own_index_tag <= '0;
    end else begin
      own_valid <= lead_valid;
      own_burst <= lead_valid && lead_burst;
      own_send <= lead_valid && lead_burst && cfg_tx_enable;
      own_start <= load_code;
      own_slot_tag <= lead_slot;
      own_index_tag <= lead_index;
    end
  end

  // Restart the code one cycle ahead of the burst's first sample
  assign load_code = lead_valid && lead_slot == cfg_own_slot && lead_index == '0;

  // A burst is sent from its first sample on and stops at the first lead position that does not
  // follow the previous one, so the code is never sent from a stale or skipped generator state
  assign lead_in_burst = lead_slot == cfg_own_slot && lead_index < cfg_int_len;
  assign lead_follows = lead_index == lead_previous + 1'b1;
  assign lead_burst = lead_in_burst && (load_code || (code_ready && lead_follows));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_ready <= 1'b0;
    end else if (load_code) begin
      code_ready <= 1'b1;
    end else if (lead_valid && !(lead_in_burst && lead_follows)) begin
      code_ready <= 1'b0;
    end
  end

  assign slot_start = own_start;

  // Add the three phase inputs through a carry-save stage. A position below zero is held as its
  // fraction, one chip higher, so its carry out marks the code start instead of a chip step.
  assign code_addend_phase = {2'b00, code_phase};
  assign code_addend_freq = {2'b00, cfg_code_freq};
  assign code_addend_steer = {{2{code_steer_local[PHASE_WIDTH-1]}}, code_steer_local};
  assign code_save = code_addend_phase ^ code_addend_freq ^ code_addend_steer;
  assign code_carry = (code_addend_phase & code_addend_freq) | (code_addend_phase & code_addend_steer)
                    | (code_addend_freq & code_addend_steer);
  assign code_sum = code_save + {code_carry[PHASE_WIDTH:0], 1'b0};
  assign code_advance = own_valid && own_burst && !code_before && code_sum[PHASE_WIDTH];

  assign carr_save = carr_phase ^ cfg_carr_freq ^ carr_steer_local;
  assign carr_carry = (carr_phase & cfg_carr_freq) | (carr_phase & carr_steer_local) | (cfg_carr_freq & carr_steer_local);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_phase <= '0;
      code_before <= 1'b0;
      carr_phase <= '0;
    end else begin
      if (load_code) begin
        code_phase <= code_start[PHASE_WIDTH-1:0];
        code_before <= code_start[OFFSET_WIDTH-1];
      end else if (own_valid && own_burst) begin
        code_phase <= code_sum[PHASE_WIDTH-1:0];
        code_before <= code_before && !code_sum[PHASE_WIDTH];
      end
      if (own_valid) begin
        carr_phase <= carr_save + {carr_carry[PHASE_WIDTH-2:0], 1'b0};
      end
    end
  end

  gold_generator u_code (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (load_code),
    .code_number (cfg_own_code),
    .load_skip   (5'd0),
    .advance     (code_advance),
    .chip        (code_chip)
  );

  // Register chip and carrier phase of each burst sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_chip <= 1'b0;
      out_phase <= '0;
      out_slot <= '0;
      out_sample <= '0;
    end else begin
      out_valid <= own_valid && own_send && !code_before;
      out_chip <= code_chip;
      out_phase <= carr_phase[PHASE_WIDTH-1:PHASE_WIDTH-8];
      out_slot <= own_slot_tag;
      out_sample <= own_index_tag;
    end
  end

  // The burst starts within one chip of its slot
  start_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    load_code |-> code_start[OFFSET_WIDTH-1] == code_start[PHASE_WIDTH]);

  // Chip value 1 is -1; the message state inverts the chips
  assign push = out_valid;
  assign push_data = {out_chip ^ chip_sign, out_phase, out_slot, out_sample};

endmodule
