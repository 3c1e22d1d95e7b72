// Steering output register

module steering
  import helmsman_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cfg_filter_enable,

  // accumulated steering at its limit, ahead or behind
  input  logic                      hold_ahead,
  input  logic                      hold_behind,

  // words from the filter sequencer, valid with steer_valid
  input  logic                      steer_valid,
  input  logic signed [31:0]        steer_code_next,
  input  logic [31:0]               steer_carr_next,

  // sample count and frame boundary
  input  logic                      smp_valid,
  input  logic                      frame_change,

  // output register and the code steering applied over the last frame (2^-24 chip)
  output logic [PHASE_WIDTH-1:0]    code_steer,
  output logic [PHASE_WIDTH-1:0]    carr_steer,
  output logic signed [43:0]        applied_steer
);

  logic [32:0] low_sum;
  logic [31:0] low_part;
  logic        low_carry;
  logic [23:0] high_part;
  logic [31:0] sample_low;
  logic [23:0] sample_high;
  logic [23:0] high_total;
  logic        new_held;
  logic        current_held;

  // Output register, cleared while steering is off and loaded by each new pair of words. A pair
  // that would drive the accumulated steering further past its limit is cleared instead, and the
  // sum below counts only what was applied.
  assign new_held = steer_code_next[31] ? hold_behind : hold_ahead;
  assign current_held = code_steer[31] ? hold_behind : hold_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_steer <= '0;
      carr_steer <= '0;
    end else if (!cfg_filter_enable) begin
      code_steer <= '0;
      carr_steer <= '0;
    end else if (steer_valid) begin
      code_steer <= new_held ? '0 : steer_code_next;
      carr_steer <= new_held ? '0 : steer_carr_next;
    end else if (current_held) begin
      code_steer <= '0;
      carr_steer <= '0;
    end
  end

  // Sum of the code word over every sample, split at bit 32 with the carry one cycle behind
  assign sample_low = smp_valid ? code_steer : 32'd0;
  assign sample_high = (smp_valid && code_steer[31]) ? 24'hFF_FFFF : 24'd0;
  assign low_sum = {1'b0, low_part} + {1'b0, sample_low};
  assign high_total = high_part + 24'(low_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_part <= '0;
      low_carry <= 1'b0;
      high_part <= '0;
      applied_steer <= '0;
    end else if (frame_change) begin
      applied_steer <= {high_total[19:0], low_part[31:8]};
      low_part <= sample_low;
      low_carry <= 1'b0;
      high_part <= sample_high;
    end else begin
      low_part <= low_sum[31:0];
      low_carry <= low_sum[32];
      high_part <= high_total + sample_high;
    end
  end

endmodule
