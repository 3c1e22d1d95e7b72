// DAC release and double data rate launch

module dac_launch
  import helmsman_pkg::*;
(
  input  logic                        clk_sample,
  input  logic                        rst_sample_n,

  // time base
  input  logic                        tb_valid,
  input  logic [SLOT_BITS-1:0]        tb_slot,
  input  logic [INDEX_BITS-1:0]       tb_index,

  // FIFO read side
  input  logic [TX_ENTRY_BITS-1:0]    head_data,
  input  logic                        head_empty,
  output logic                        pop,

  // late entry flag towards the core
  output logic                        drop_request,
  input  logic                        drop_acknowledge,

  // pads
  output logic [DAC_WIDTH-1:0]        dac_data,
  output logic                        tx_active
);

  logic                  head_negate;
  logic [7:0]            head_phase;
  logic signed [9:0]     head_cos;
  logic signed [9:0]     head_sin;
  logic [DAC_WIDTH-1:0]  head_i;
  logic [DAC_WIDTH-1:0]  head_q;
  logic [SLOT_BITS-1:0]  head_slot;
  logic [INDEX_BITS-1:0] head_index;
  logic                  head_due;
  logic                  head_early;
  logic                  head_late;
  logic                  drop;
  logic                  acknowledge_sync;

  logic [DAC_WIDTH-1:0]  select_i;
  logic [DAC_WIDTH-1:0]  select_q;
  logic                  select_active;
  logic [DAC_WIDTH-1:0]  delay_i;
  logic [DAC_WIDTH-1:0]  launch_i;
  logic [DAC_WIDTH-1:0]  launch_q;
  logic                  clk_sample_inverted;

  assign {head_negate, head_phase, head_slot, head_index} = head_data;

  // I = c cos, Q = c sin, with c = -1 where the entry says so
  sincos_table u_table (
    .index  (head_phase),
    .cosine (head_cos),
    .sine   (head_sin)
  );

  assign head_i = head_negate ? -head_cos : head_cos;
  assign head_q = head_negate ? -head_sin : head_sin;

  // Release the head at its own position; a head up to two leads ahead of its slot start waits
  assign head_due = head_slot == tb_slot && head_index == tb_index;
  assign head_early = (head_slot == tb_slot) ? head_index > tb_index : head_index < INDEX_BITS'(2 * TX_LEAD);
  assign head_late = !head_due && !head_early;
  assign pop = tb_valid && !head_empty && (head_due || head_late);
  assign drop = tb_valid && !head_empty && head_late;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      select_i <= '0;
      select_q <= '0;
      select_active <= 1'b0;
    end else if (tb_valid && !head_empty && head_due) begin
      select_i <= head_i;
      select_q <= head_q;
      select_active <= 1'b1;
    end else begin
      select_i <= '0;
      select_q <= '0;
      select_active <= 1'b0;
    end
  end

  // Four-phase flag for dropped entries
  sync_cell u_acknowledge_sync (
    .clk   (clk_sample),
    .rst_n (rst_sample_n),
    .d     (drop_acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      drop_request <= 1'b0;
    end else if (drop && !drop_request && !acknowledge_sync) begin
      drop_request <= 1'b1;
    end else if (drop_request && acknowledge_sync) begin
      drop_request <= 1'b0;
    end
  end

  // Q launches at the rising edge, I half a period later from the inverted clock
  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      launch_q <= '0;
      delay_i <= '0;
      tx_active <= 1'b0;
    end else begin
      launch_q <= select_q;
      delay_i <= select_i;
      tx_active <= select_active;
    end
  end

  assign clk_sample_inverted = ~clk_sample;

  always_ff @(posedge clk_sample_inverted or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      launch_i <= '0;
    end else begin
      launch_i <= delay_i;
    end
  end

  // Select by the clock, one kit mux a bit: Q while high, I while low
  for (genvar bit_index = 0; bit_index < DAC_WIDTH; bit_index++) begin : g_output_mux
    clock_mux u_output_mux (
      .clk0    (launch_i[bit_index]),
      .clk1    (launch_q[bit_index]),
      .select  (clk_sample),
      .clk_out (dac_data[bit_index])
    );
  end

endmodule
