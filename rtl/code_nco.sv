// Receive code NCO

module code_nco
  import helmsman_pkg::*;
#(
  parameter int START_BITS = $clog2(LAG_COUNT / 2 + 1)
) (
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   sample_valid,
  input  logic                   sample_first,
  input  logic signed [47:0]     code_init_pos,
  input  logic [PHASE_WIDTH-1:0] code_freq,
  input  logic [PHASE_WIDTH-1:0] code_steer,
  output logic                   load,
  output logic                   shift,
  output logic                   advance,
  output logic                   start_valid,
  output logic [START_BITS-1:0]  start_halves
);

  localparam logic signed [47:0] START_LIMIT = 48'(LAG_COUNT / 4) << 32;

  logic signed [47:0]     position;
  logic signed [47:0]     position_next;
  logic [PHASE_WIDTH-1:0] frequency;
  logic [PHASE_WIDTH-1:0] steer;
  logic [33:0]            fraction_sum;
  logic [15:0]            integer_next;
  logic                   half_crossing;

  // Fraction: three-input sum; integer: carry select, because the step stays below half a chip
  assign fraction_sum = {2'b00, position[31:0]} + {2'b00, frequency} + {{2{steer[31]}}, steer};
  assign integer_next = fraction_sum[32] ? position[47:32] + 1'b1 : position[47:32];

  // Look-ahead position for the next sample
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      steer <= '0;
      position_next <= '0;
    end else begin
      steer <= code_steer;
      position_next <= {integer_next, fraction_sum[31:0]};
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      frequency <= '0;
    end else if (sample_valid) begin
      if (sample_first) begin
        position <= code_init_pos;
        frequency <= code_freq;
      end else begin
        position <= position_next;
      end
    end
  end

  // Crossings of half-chip and whole-chip boundaries by this sample
  assign half_crossing = position_next[31] != position[31];
  assign load = sample_valid && sample_first;
  assign shift = sample_valid && !sample_first && half_crossing;
  assign advance = shift && !position_next[31] && !position[47];
  assign start_valid = sample_first ? !code_init_pos[47] : !position_next[47];

  // Count the half chips of code before lag 0 at a start at or above zero
  assign start_halves = code_init_pos[47] ? '0 : code_init_pos[31+START_BITS-1:31];

  // A start above zero lies within LAG_COUNT/4 chips, so that the filled taps reach at most the centre lag
  start_bounded : assert property (@(posedge clk_core)
    load |-> code_init_pos <= START_LIMIT);

  // The step must stay in [0, 1/2) chip, or the code would need two shifts or a step back; a frequency of zero
  // only occurs between a reset and the next slot start, where no tap is valid
  step_bounded : assert property (@(posedge clk_core)
    sample_valid && !sample_first && frequency != '0 |-> fraction_sum[33] == 1'b0 && ({1'b0, frequency} + {steer[31], steer}) < 33'h0_8000_0000);

endmodule
