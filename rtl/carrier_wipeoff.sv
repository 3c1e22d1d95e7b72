// Carrier NCO and wipe-off

module carrier_wipeoff
  import helmsman_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_n,

  // popped FIFO entry
  input  logic                         entry_valid,
  input  logic signed [ADC_WIDTH-1:0]  entry_i,
  input  logic signed [ADC_WIDTH-1:0]  entry_q,
  input  logic [SLOT_BITS-1:0]         entry_slot,
  input  logic [INDEX_BITS-1:0]        entry_index,
  input  logic                         entry_first,
  input  logic                         entry_mid,
  input  logic                         entry_last_int,
  input  logic                         entry_integrate,
  input  logic                         entry_lead_wrap,
  input  logic [LEAD_BITS-1:0]         entry_lead_index,
  input  logic                         entry_invalid,
  input  logic                         mark_invalid,

  // slot start, held in the sample domain for the whole slot
  input  logic [15:0]                  start_frame,
  input  logic [COUNT_BITS-1:0]        start_count,

  // carrier NCO
  input  logic [PHASE_WIDTH-1:0]       carr_init_phase,
  input  logic [PHASE_WIDTH-1:0]       carr_freq,
  input  logic [PHASE_WIDTH-1:0]       carr_steer,
  output logic [PHASE_WIDTH-1:0]       carr_end_phase,

  // sample stream
  output logic                         smp_valid,
  output logic signed [IQ_WIDTH-1:0]   smp_i,
  output logic signed [IQ_WIDTH-1:0]   smp_q,
  output logic [SLOT_BITS-1:0]         smp_slot,
  output logic [INDEX_BITS-1:0]        smp_index,
  output logic                         smp_first,
  output logic                         smp_mid,
  output logic                         smp_last_int,
  output logic                         smp_integrate,
  output logic                         smp_invalid,
  output logic                         smp_lead_wrap,
  output logic [LEAD_BITS-1:0]         smp_lead_index,
  output logic [15:0]                  cur_frame,
  output logic [COUNT_BITS-1:0]        slot_count
);

  typedef struct packed {
    logic                  valid;
    logic [SLOT_BITS-1:0]  slot;
    logic [INDEX_BITS-1:0] index;
    logic                  first;
    logic                  mid;
    logic                  last_int;
    logic                  integrate;
    logic                  invalid;
    logic                  lead_wrap;
    logic [LEAD_BITS-1:0]  lead_index;
  } sample_tag_t;

  sample_tag_t                 entry_tag;
  sample_tag_t                 tag_1;
  sample_tag_t                 tag_2;
  logic signed [ADC_WIDTH-1:0] sample_i;
  logic signed [ADC_WIDTH-1:0] sample_q;

  logic [PHASE_WIDTH-1:0]      phase;
  logic [PHASE_WIDTH-1:0]      phase_next;
  logic [PHASE_WIDTH-1:0]      frequency;
  logic [PHASE_WIDTH-1:0]      steer;
  logic [PHASE_WIDTH-1:0]      sample_phase;

  logic [2:0]                  sector;
  logic                        cos_negative;
  logic                        cos_double;
  logic                        sin_negative;
  logic                        sin_double;
  logic signed [IQ_WIDTH-1:0]  i_cos;
  logic signed [IQ_WIDTH-1:0]  q_sin;
  logic signed [IQ_WIDTH-1:0]  q_cos;
  logic signed [IQ_WIDTH-1:0]  i_sin;
  logic signed [IQ_WIDTH-1:0]  i_scaled;
  logic signed [IQ_WIDTH-1:0]  q_scaled;

  // Register the popped entry
  assign entry_tag.valid = entry_valid;
  assign entry_tag.slot = entry_slot;
  assign entry_tag.index = entry_index;
  assign entry_tag.first = entry_first;
  assign entry_tag.mid = entry_mid;
  assign entry_tag.last_int = entry_last_int;
  assign entry_tag.integrate = entry_integrate;
  assign entry_tag.invalid = entry_invalid;
  assign entry_tag.lead_wrap = entry_lead_wrap;
  assign entry_tag.lead_index = entry_lead_index;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tag_1 <= '0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      tag_1 <= entry_tag;
      if (entry_valid) begin
        sample_i <= entry_i;
        sample_q <= entry_q;
      end
    end
  end

  // Look-ahead NCO: the next phase is ready before the next sample, so the three-input sum has a cycle of its own
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      steer <= '0;
      phase_next <= '0;
    end else begin
      steer <= carr_steer;
      phase_next <= phase + frequency + steer;
    end
  end

  assign sample_phase = tag_1.first ? carr_init_phase : phase_next;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      frequency <= '0;
    end else if (tag_1.valid) begin
      phase <= sample_phase;
      if (tag_1.first) begin
        frequency <= carr_freq;
      end
    end
  end

  // Table of the eight sectors centred on (k + 0.5) * 45 degrees
  assign sector = sample_phase[PHASE_WIDTH-1:PHASE_WIDTH-3];

  always_comb begin
    case (sector)
      3'd0: {cos_negative, cos_double, sin_negative, sin_double} = 4'b0100;
      3'd1: {cos_negative, cos_double, sin_negative, sin_double} = 4'b0001;
      3'd2: {cos_negative, cos_double, sin_negative, sin_double} = 4'b1001;
      3'd3: {cos_negative, cos_double, sin_negative, sin_double} = 4'b1100;
      3'd4: {cos_negative, cos_double, sin_negative, sin_double} = 4'b1110;
      3'd5: {cos_negative, cos_double, sin_negative, sin_double} = 4'b1011;
      3'd6: {cos_negative, cos_double, sin_negative, sin_double} = 4'b0011;
      default: {cos_negative, cos_double, sin_negative, sin_double} = 4'b0110;
    endcase
  end

  // Wipe-off stage 1: products
  function automatic logic signed [IQ_WIDTH-1:0] scale(
    input logic signed [ADC_WIDTH-1:0] value,
    input logic                        negative,
    input logic                        double
  );
    logic signed [IQ_WIDTH-1:0] magnitude;
    magnitude = double ? IQ_WIDTH'(value) <<< 1 : IQ_WIDTH'(value);
    return negative ? -magnitude : magnitude;
  endfunction

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tag_2 <= '0;
      i_cos <= '0;
      q_sin <= '0;
      q_cos <= '0;
      i_sin <= '0;
    end else begin
      tag_2 <= tag_1;
      if (tag_1.valid) begin
        i_cos <= scale(sample_i, cos_negative, cos_double);
        q_sin <= scale(sample_q, sin_negative, sin_double);
        q_cos <= scale(sample_q, cos_negative, cos_double);
        i_sin <= scale(sample_i, sin_negative, sin_double);
      end
    end
  end

  // Wipe-off stage 2: rotation sums
  assign i_scaled = i_cos + q_sin;
  assign q_scaled = q_cos - i_sin;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_i <= '0;
      smp_q <= '0;
      smp_slot <= '0;
      smp_index <= '0;
      smp_first <= 1'b0;
      smp_mid <= 1'b0;
      smp_last_int <= 1'b0;
      smp_integrate <= 1'b0;
      smp_invalid <= 1'b0;
      smp_lead_wrap <= 1'b0;
      smp_lead_index <= '0;
    end else begin
      smp_valid <= tag_2.valid;
      smp_first <= tag_2.valid && tag_2.first;
      smp_mid <= tag_2.valid && tag_2.mid;
      smp_last_int <= tag_2.valid && tag_2.last_int;
      smp_integrate <= tag_2.valid && tag_2.integrate;
      smp_invalid <= tag_2.valid && (tag_2.invalid || mark_invalid);
      if (tag_2.valid) begin
        smp_i <= i_scaled;
        smp_q <= q_scaled;
        smp_slot <= tag_2.slot;
        smp_index <= tag_2.index;
        smp_lead_wrap <= tag_2.lead_wrap;
        smp_lead_index <= tag_2.lead_index;
      end
    end
  end

  // Slot start time and frame, taken with the slot's first sample
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cur_frame <= '0;
      slot_count <= '0;
    end else if (tag_2.valid && tag_2.first) begin
      cur_frame <= start_frame;
      slot_count <= start_count;
    end
  end

  // Phase after the last integrated sample
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      carr_end_phase <= '0;
    end else if (smp_last_int) begin
      carr_end_phase <= phase_next;
    end
  end

endmodule
