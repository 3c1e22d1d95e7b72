// Correlator bank

module helmsman_bank
  import helmsman_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                scan_en,
  input  logic                                rst_n,

  // sample stream
  input  logic                                smp_valid,
  input  logic signed [IQ_WIDTH-1:0]          smp_i,
  input  logic signed [IQ_WIDTH-1:0]          smp_q,
  input  logic                                smp_first,
  input  logic                                smp_mid,
  input  logic                                smp_last_int,
  input  logic                                smp_integrate,

  // code replica set-up, stable before the slot's first sample
  input  logic                                slot_active,
  input  logic signed [47:0]                  code_init_pos,
  input  logic [PHASE_WIDTH-1:0]              code_freq,
  input  logic [PEER_BITS-1:0]                code_number,
  input  logic [PHASE_WIDTH-1:0]              code_steer,

  // shadow readout, two lags a cycle
  input  logic [LAG_BITS-2:0]                 rd_pair,
  output logic signed [ACC_WIDTH-1:0]         rd_i0,
  output logic signed [ACC_WIDTH-1:0]         rd_q0,
  output logic signed [ACC_WIDTH-1:0]         rd_i1,
  output logic signed [ACC_WIDTH-1:0]         rd_q1,
  output logic                                dump,
  output logic signed [ACC_WIDTH-1:0]         half_i,
  output logic signed [ACC_WIDTH-1:0]         half_q
);

  localparam int QUARTERS = 4;
  localparam int CENTRE = LAG_COUNT / 2;
  localparam int START_BITS = $clog2(LAG_COUNT / 2 + 1);

  typedef struct packed {
    logic signed [IQ_WIDTH-1:0] i;
    logic signed [IQ_WIDTH-1:0] q;
    logic                       first;
    logic                       accumulate;
    logic                       dump;
    logic                       half;
  } broadcast_t;

  logic                        code_load;
  logic                        code_shift;
  logic                        code_advance;
  logic                        code_start_valid;
  logic [START_BITS-1:0]       code_start_halves;
  logic [LAG_COUNT-1:0]        tap_valid;
  logic [LAG_COUNT-1:0]        tap_chip;

  logic                        slot_active_held;
  logic                        active;
  broadcast_t                  broadcast_next;
  broadcast_t                  broadcast [QUARTERS];

  logic signed [ACC_WIDTH-1:0] sum_i [LAG_COUNT];
  logic signed [ACC_WIDTH-1:0] sum_q [LAG_COUNT];
  logic signed [ACC_WIDTH-1:0] shadow_i [LAG_COUNT];
  logic signed [ACC_WIDTH-1:0] shadow_q [LAG_COUNT];
  logic                        half_clk;
  logic signed [ACC_WIDTH-1:0] read_i0;
  logic signed [ACC_WIDTH-1:0] read_q0;
  logic signed [ACC_WIDTH-1:0] read_i1;
  logic signed [ACC_WIDTH-1:0] read_q1;

  // Code replica
  code_nco #(
    .START_BITS (START_BITS)
  ) u_code_nco (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .sample_valid  (smp_valid),
    .sample_first  (smp_first),
    .code_init_pos (code_init_pos),
    .code_freq     (code_freq),
    .code_steer    (code_steer),
    .load          (code_load),
    .shift         (code_shift),
    .advance       (code_advance),
    .start_valid   (code_start_valid),
    .start_halves  (code_start_halves)
  );

  code_delay_line #(
    .START_BITS (START_BITS)
  ) u_delay_line (
    .clk_core     (clk_core),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .load         (code_load),
    .code_number  (code_number),
    .shift        (code_shift),
    .advance      (code_advance),
    .start_valid  (code_start_valid),
    .start_halves (code_start_halves),
    .tap_valid    (tap_valid),
    .tap_chip     (tap_chip)
  );

  // Slot activity, taken at the first sample because the set-up for the next slot is written in the guard
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slot_active_held <= 1'b0;
    end else if (smp_valid && smp_first) begin
      slot_active_held <= slot_active;
    end
  end

  assign active = smp_first ? slot_active : slot_active_held;

  // Broadcast registers, one copy for each quarter of the bank
  assign broadcast_next.i = smp_i;
  assign broadcast_next.q = smp_q;
  assign broadcast_next.first = smp_valid && smp_first;
  assign broadcast_next.accumulate = smp_valid && smp_integrate && active;
  assign broadcast_next.dump = smp_valid && smp_last_int && active;
  assign broadcast_next.half = smp_valid && smp_mid && active;

  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_quarter
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        broadcast[quarter] <= '0;
      end else begin
        broadcast[quarter] <= broadcast_next;
      end
    end
  end

  // Lags
  for (genvar lag = 0; lag < LAG_COUNT; lag++) begin : g_lag
    localparam int QUARTER = lag * QUARTERS / LAG_COUNT;

    correlator_lag u_lag (
      .clk_core          (clk_core),
      .scan_en           (scan_en),
      .rst_n             (rst_n),
      .sample_i          (broadcast[QUARTER].i),
      .sample_q          (broadcast[QUARTER].q),
      .sample_first      (broadcast[QUARTER].first),
      .sample_accumulate (broadcast[QUARTER].accumulate),
      .sample_dump       (broadcast[QUARTER].dump),
      .tap_valid         (tap_valid[lag]),
      .tap_chip          (tap_chip[lag]),
      .sum_i             (sum_i[lag]),
      .sum_q             (sum_q[lag]),
      .shadow_i          (shadow_i[lag]),
      .shadow_q          (shadow_q[lag])
    );
  end

  // Dump strobe, high in the first cycle that the shadow registers hold the slot result
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      dump <= 1'b0;
    end else begin
      dump <= broadcast[0].dump;
    end
  end

  // First-half latch of the centre lag
  clock_gate u_half_gate (
    .clk         (clk_core),
    .enable      (broadcast[CENTRE * QUARTERS / LAG_COUNT].half),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_i <= '0;
      half_q <= '0;
    end else begin
      half_i <= sum_i[CENTRE];
      half_q <= sum_q[CENTRE];
    end
  end

  // Readout, lags 2j and 2j+1 one cycle after address j; unused addresses read zero
  always_comb begin
    read_i0 = '0;
    read_q0 = '0;
    read_i1 = '0;
    read_q1 = '0;
    for (int pair = 0; pair < PAIR_COUNT; pair++) begin
      if (rd_pair == (LAG_BITS-1)'(pair)) begin
        read_i0 = shadow_i[2 * pair];
        read_q0 = shadow_q[2 * pair];
        read_i1 = shadow_i[2 * pair + 1];
        read_q1 = shadow_q[2 * pair + 1];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rd_i0 <= '0;
      rd_q0 <= '0;
      rd_i1 <= '0;
      rd_q1 <= '0;
    end else begin
      rd_i0 <= read_i0;
      rd_q0 <= read_q0;
      rd_i1 <= read_i1;
      rd_q1 <= read_q1;
    end
  end

  // The look-ahead code NCO needs a free cycle between samples
  sample_spacing : assert property (@(posedge clk_core) smp_valid |=> !smp_valid);

endmodule
