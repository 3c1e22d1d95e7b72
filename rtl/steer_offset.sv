// Own time offset and frame steering

module steer_offset
  import helmsman_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [SLOT_BITS-1:0]           cfg_frame_slots,
  input  logic [PHASE_WIDTH-1:0]         cfg_code_freq,

  // code steering output register
  input  logic [PHASE_WIDTH-1:0]         code_steer,

  // core sample stream
  input  logic                           smp_valid,
  input  logic                           smp_first,
  input  logic                           smp_last_int,
  input  logic [SLOT_BITS-1:0]           smp_slot,

  // whole-sample frame adjustment
  output logic                           adjust_request,
  output logic signed [7:0]              adjust_value,
  input  logic                           adjust_taken,

  // accumulated steering in 2^-32 chip, its limits, and its copy in 2^-16 chip
  output logic signed [OFFSET_WIDTH-1:0] offset,
  output logic                           hold_ahead,
  output logic                           hold_behind,
  output logic signed [17:0]             offset_track
);

  localparam int LOW_WIDTH = 17;
  localparam int HIGH_WIDTH = OFFSET_WIDTH - LOW_WIDTH;

  typedef enum logic [1:0] {
    ADJUST_IDLE,
    ADJUST_WAIT,
    ADJUST_ACTIVE
  } adjust_state_t;

  adjust_state_t                 adjust_state;
  logic                          adjust_shorten;

  logic [SLOT_BITS-1:0]          last_slot;
  logic                          frame_start;
  logic                          decide_start;
  logic                          adjust_end;

  logic [OFFSET_WIDTH-1:0]       sample_span;
  logic [OFFSET_WIDTH-1:0]       addend;
  logic                          addend_carry;
  logic                          apply;
  logic [2:0]                    apply_pipe;
  logic                          pending_shorten;
  logic                          pending_lengthen;
  logic                          offset_negative;
  logic                          offset_above;
  logic                          offset_below;
  logic [OFFSET_WIDTH-1:0]       addend_held;
  logic                          addend_held_carry;
  logic [LOW_WIDTH:0]            low_sum;
  logic [LOW_WIDTH-1:0]          offset_low;
  logic [HIGH_WIDTH-1:0]         offset_high;
  logic [HIGH_WIDTH-1:0]         addend_high;
  logic                          low_carry;

  logic [1:0]                    decide_step;
  logic [LOW_WIDTH:0]            ahead_low;
  logic [LOW_WIDTH:0]            behind_low;
  logic [HIGH_WIDTH-1:0]         ahead_high;
  logic [HIGH_WIDTH-1:0]         behind_high;
  logic                          ahead_borrow;
  logic                          behind_carry;
  logic                          decided;
  logic                          ahead;
  logic                          behind;

  // Stream positions; a frame size of zero stands for 128 slots
  assign last_slot = cfg_frame_slots - 1'b1;
  assign frame_start = smp_valid && smp_first && smp_slot == '0;
  assign decide_start = smp_valid && smp_first && smp_slot == SLOT_BITS'(1);
  assign adjust_end = smp_valid && smp_last_int && smp_slot == last_slot && adjust_state == ADJUST_ACTIVE;

  // Take the steering of every sample, and the whole sample handed to the frame in the cycle
  // after the adjusted slot's last integrated sample, which never carries a sample because the
  // front end pops at most every other cycle
  assign sample_span = OFFSET_WIDTH'(cfg_code_freq);
  assign addend = smp_valid ? OFFSET_WIDTH'($signed(code_steer))
                : !apply ? '0
                : adjust_shorten ? ~sample_span : sample_span;
  assign addend_carry = !smp_valid && apply && adjust_shorten;

  // Accumulate in two halves, the high half a cycle after the low half. So a sample is in the
  // low half two cycles after its smp_valid and in the whole offset three cycles after it.
  assign low_sum = {1'b0, offset_low} + {1'b0, addend_held[LOW_WIDTH-1:0]} + (LOW_WIDTH+1)'(addend_held_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_held <= '0;
      addend_held_carry <= 1'b0;
      apply <= 1'b0;
      offset_low <= '0;
      low_carry <= 1'b0;
      addend_high <= '0;
      offset_high <= '0;
    end else begin
      addend_held <= addend;
      addend_held_carry <= addend_carry;
      apply <= adjust_end;
      offset_low <= low_sum[LOW_WIDTH-1:0];
      low_carry <= low_sum[LOW_WIDTH];
      addend_high <= addend_held[OFFSET_WIDTH-1:LOW_WIDTH];
      offset_high <= offset_high + addend_high + HIGH_WIDTH'(low_carry);
    end
  end

  assign offset = {offset_high, offset_low};

  // Limits at 3/8 chip, and at zero towards a whole sample that is still to be added, so that
  // the offset stays within 3/4 chip
  assign offset_negative = offset[OFFSET_WIDTH-1];
  assign offset_above = !offset_negative && (offset[PHASE_WIDTH] || offset[PHASE_WIDTH-1]
                                             || (offset[PHASE_WIDTH-2] && offset[PHASE_WIDTH-3]));
  assign offset_below = offset_negative && !(offset[PHASE_WIDTH] && offset[PHASE_WIDTH-1]
                                             && (offset[PHASE_WIDTH-2] || offset[PHASE_WIDTH-3]));
  assign pending_shorten = (adjust_state != ADJUST_IDLE || apply || apply_pipe != '0) && adjust_shorten;
  assign pending_lengthen = (adjust_state != ADJUST_IDLE || apply || apply_pipe != '0) && !adjust_shorten;

  // Copy for the tracking update and the limit flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_pipe <= '0;
      offset_track <= '0;
      hold_ahead <= 1'b0;
      hold_behind <= 1'b0;
    end else begin
      apply_pipe <= {apply_pipe[1:0], apply};
      offset_track <= offset[OFFSET_WIDTH-1:16];
      hold_ahead <= offset_above || (pending_lengthen && !offset_negative);
      hold_behind <= offset_below || (pending_shorten && offset_negative);
    end
  end

  // Compare the offset before the first sample of slot 1 with one sample, low halves in the cycle
  // after that sample, while the offset holds still, and high halves in the next
  assign ahead_low = {1'b0, offset_low} - {1'b0, sample_span[LOW_WIDTH-1:0]};
  assign behind_low = {1'b0, offset_low} + {1'b0, sample_span[LOW_WIDTH-1:0]};
  assign ahead_high = offset_high - sample_span[OFFSET_WIDTH-1:LOW_WIDTH] - HIGH_WIDTH'(ahead_borrow);
  assign behind_high = offset_high + sample_span[OFFSET_WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(behind_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_step <= '0;
      ahead_borrow <= 1'b0;
      behind_carry <= 1'b0;
      decided <= 1'b0;
      ahead <= 1'b0;
      behind <= 1'b0;
    end else begin
      decide_step <= {decide_step[0], decide_start};
      decided <= decide_step[1];
      if (decide_step[0]) begin
        ahead_borrow <= ahead_low[LOW_WIDTH];
        behind_carry <= behind_low[LOW_WIDTH];
      end
      if (decide_step[1]) begin
        ahead <= !ahead_high[HIGH_WIDTH-1];
        behind <= behind_high[HIGH_WIDTH-1];
      end
    end
  end

  // Request one sample; the adjusted frame is the next one in the stream, because the request
  // reaches the sample side long before slot 1 ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adjust_request <= 1'b0;
      adjust_value <= '0;
      adjust_state <= ADJUST_IDLE;
      adjust_shorten <= 1'b0;
    end else begin
      adjust_request <= decided && adjust_state == ADJUST_IDLE && (ahead || behind);
      if (decided) begin
        adjust_value <= ahead ? -8'sd1 : 8'sd1;
      end
      case (adjust_state)
        ADJUST_IDLE: begin
          if (adjust_request && adjust_taken) begin
            adjust_state <= ADJUST_WAIT;
            adjust_shorten <= adjust_value[7];
          end
        end
        ADJUST_WAIT: begin
          if (frame_start) begin
            adjust_state <= ADJUST_ACTIVE;
          end
        end
        default: begin
          if (adjust_end) begin
            adjust_state <= ADJUST_IDLE;
          end
        end
      endcase
    end
  end

  // The whole-sample step needs a cycle without a sample
  apply_alone : assert property (@(posedge clk) disable iff (!rst_n) apply |-> !smp_valid);

  // The hold keeps the offset within 3/4 chip, and the transmit code start needs less than one
  offset_bounded : assert property (@(posedge clk) disable iff (!rst_n)
    offset[OFFSET_WIDTH-1] == offset[PHASE_WIDTH]
    && (offset_negative ? offset[PHASE_WIDTH-1:PHASE_WIDTH-2] != 2'b00 : offset[PHASE_WIDTH-1:PHASE_WIDTH-2] != 2'b11));

endmodule
