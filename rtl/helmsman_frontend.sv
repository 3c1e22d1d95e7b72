// Sample front end

module helmsman_frontend
  import helmsman_pkg::*;
(
  // sample domain
  input  logic                         clk_sample,
  input  logic                         rst_sample_n,
  input  logic [ADC_WIDTH-1:0]         adc_data,
  input  logic                         pps_in,
  output logic                         tb_valid,
  output logic [SLOT_BITS-1:0]         tb_slot,
  output logic [INDEX_BITS-1:0]        tb_index,

  // core domain
  input  logic                         clk_core,
  input  logic                                scan_en,
  input  logic                         rst_core_n,
  input  logic                         rst_datapath_n,
  // The sample reset arrives on rst_sample_n and no flop here drives a reset, so neither input needs logic
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         test_mode,
  /* verilator lint_on UNUSEDSIGNAL */

  // configuration, core domain, quasi-static
  input  logic                         cfg_enable,
  input  logic [INDEX_BITS-1:0]        cfg_slot_len,
  input  logic [INDEX_BITS-1:0]        cfg_int_len,
  input  logic [SLOT_BITS-1:0]         cfg_frame_slots,
  input  logic                         cfg_pps_align,
  output logic                         pps_align_done,
  input  logic                         frame_adj_req,
  input  logic signed [7:0]            frame_adj,
  output logic                         frame_adj_pending,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         soft_rst_sample,
  /* verilator lint_on UNUSEDSIGNAL */

  // receive carrier NCO
  input  logic [PHASE_WIDTH-1:0]       carr_init_phase,
  input  logic [PHASE_WIDTH-1:0]       carr_freq,
  input  logic [PHASE_WIDTH-1:0]       carr_steer,
  output logic [PHASE_WIDTH-1:0]       carr_end_phase,

  // sample stream to the bank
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
  output logic [COUNT_BITS-1:0]        slot_count,

  // time and status, core domain
  output logic [COUNT_BITS-1:0]        pps_count,
  output logic                         pps_event,
  output logic                         time_lost
);

  localparam int ENTRY_WIDTH = 1 + LEAD_BITS + 2 * ADC_WIDTH + SLOT_BITS + INDEX_BITS + 4;

  typedef struct packed {
    logic                        lead_wrap;
    logic [LEAD_BITS-1:0]        lead_index;
    logic signed [ADC_WIDTH-1:0] i;
    logic signed [ADC_WIDTH-1:0] q;
    logic [SLOT_BITS-1:0]        slot;
    logic [INDEX_BITS-1:0]       index;
    logic                        first;
    logic                        mid;
    logic                        last_int;
    logic                        integrate;
  } fifo_entry_t;

  logic signed [ADC_WIDTH-1:0] sample_i;
  logic signed [ADC_WIDTH-1:0] sample_q;
  logic                        tag_first;
  logic                        tag_mid;
  logic                        tag_last_int;
  logic                        tag_integrate;
  logic                        tag_lead_wrap;
  logic [LEAD_BITS-1:0]        tag_lead_index;
  logic [COUNT_BITS-1:0]       slot_start_count;
  logic [15:0]                 slot_start_frame;

  logic                        align_acknowledge;
  logic                        adjust_request;
  logic signed [7:0]           adjust_value;
  logic                        adjust_acknowledge;
  logic                        pps_request;
  logic                        pps_acknowledge;
  logic [COUNT_BITS-1:0]       pps_stamp;

  fifo_entry_t                 write_entry;
  fifo_entry_t                 read_entry;
  logic                        write_full;
  logic                        write_ready;
  logic                        read_empty;
  logic                        read_ready;
  logic                        read_reset_seen;
  logic                        read_enable;
  logic                        popped;

  logic                        interrupted;
  logic                        after_chip_reset;

  // Sample capture and time base
  adc_capture u_capture (
    .clk_sample (clk_sample),
    .rst_n      (rst_sample_n),
    .adc_data   (adc_data),
    .sample_i   (sample_i),
    .sample_q   (sample_q)
  );

  time_base u_time_base (
    .clk_sample         (clk_sample),
    .rst_n              (rst_sample_n),
    .pps_in             (pps_in),
    .fifo_ready         (write_ready),
    .cfg_enable         (cfg_enable),
    .cfg_slot_len       (cfg_slot_len),
    .cfg_int_len        (cfg_int_len),
    .cfg_frame_slots    (cfg_frame_slots),
    .align_request      (cfg_pps_align),
    .align_acknowledge  (align_acknowledge),
    .adjust_request     (adjust_request),
    .adjust_value       (adjust_value),
    .adjust_acknowledge (adjust_acknowledge),
    .pps_request        (pps_request),
    .pps_acknowledge    (pps_acknowledge),
    .pps_stamp          (pps_stamp),
    .running            (tb_valid),
    .slot               (tb_slot),
    .index              (tb_index),
    .first              (tag_first),
    .mid                (tag_mid),
    .last_int           (tag_last_int),
    .integrate          (tag_integrate),
    .lead_wrap          (tag_lead_wrap),
    .lead_index         (tag_lead_index),
    .slot_start_count   (slot_start_count),
    .slot_start_frame   (slot_start_frame)
  );

  time_control u_time_control (
    .clk_core           (clk_core),
    .rst_n              (rst_core_n),
    .frame_adj_req      (frame_adj_req),
    .frame_adj          (frame_adj),
    .frame_adj_pending  (frame_adj_pending),
    .pps_align_done     (pps_align_done),
    .pps_count          (pps_count),
    .pps_event          (pps_event),
    .adjust_request     (adjust_request),
    .adjust_value       (adjust_value),
    .adjust_acknowledge (adjust_acknowledge),
    .align_acknowledge  (align_acknowledge),
    .pps_request        (pps_request),
    .pps_acknowledge    (pps_acknowledge),
    .pps_stamp          (pps_stamp)
  );

  // Receive FIFO, written with each tagged sample while the time base runs
  assign write_entry.i = sample_i;
  assign write_entry.q = sample_q;
  assign write_entry.slot = tb_slot;
  assign write_entry.index = tb_index;
  assign write_entry.first = tag_first;
  assign write_entry.mid = tag_mid;
  assign write_entry.last_int = tag_last_int;
  assign write_entry.integrate = tag_integrate;
  assign write_entry.lead_wrap = tag_lead_wrap;
  assign write_entry.lead_index = tag_lead_index;

  async_fifo #(
    .WIDTH      (ENTRY_WIDTH),
    .DEPTH_BITS (4)
  ) u_rx_fifo (
    .scan_en       (scan_en),
    .wr_clk        (clk_sample),
    .wr_rst_n      (rst_sample_n),
    .wr_en         (tb_valid),
    .wr_data       (write_entry),
    .wr_full       (write_full),
    .wr_ready      (write_ready),
    .wr_reset_seen (),
    .rd_clk        (clk_core),
    .rd_rst_n      (rst_datapath_n),
    .rd_en         (read_enable),
    .rd_data       (read_entry),
    .rd_empty      (read_empty),
    .rd_ready      (read_ready),
    .rd_reset_seen (read_reset_seen)
  );

  // Pop at most every other cycle, so the look-ahead NCOs always have their next phase ready
  assign read_enable = !popped;

  always_ff @(posedge clk_core or negedge rst_datapath_n) begin
    if (!rst_datapath_n) begin
      popped <= 1'b0;
    end else begin
      popped <= read_enable && !read_empty;
    end
  end

  // Mark samples until the first slot start after a unit reset of the FIFO
  always_ff @(posedge clk_core or negedge rst_datapath_n) begin
    if (!rst_datapath_n) begin
      interrupted <= 1'b1;
    end else if (!read_ready) begin
      interrupted <= 1'b1;
    end else if (read_enable && !read_empty && read_entry.first) begin
      interrupted <= 1'b0;
    end
  end

  // Report lost time for every unit reset except the one that follows a chip reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      after_chip_reset <= 1'b1;
      time_lost <= 1'b0;
    end else begin
      time_lost <= read_reset_seen && !after_chip_reset;
      if (read_reset_seen) begin
        after_chip_reset <= 1'b0;
      end
    end
  end

  // Carrier wipe-off
  carrier_wipeoff u_wipeoff (
    .clk_core         (clk_core),
    .rst_n            (rst_datapath_n),
    .entry_valid      (read_enable && !read_empty),
    .entry_i          (read_entry.i),
    .entry_q          (read_entry.q),
    .entry_slot       (read_entry.slot),
    .entry_index      (read_entry.index),
    .entry_first      (read_entry.first),
    .entry_mid        (read_entry.mid),
    .entry_last_int   (read_entry.last_int),
    .entry_integrate  (read_entry.integrate),
    .entry_lead_wrap  (read_entry.lead_wrap),
    .entry_lead_index (read_entry.lead_index),
    .entry_invalid    (interrupted && !read_entry.first),
    .mark_invalid     (interrupted),
    .start_frame      (slot_start_frame),
    .start_count      (slot_start_count),
    .carr_init_phase  (carr_init_phase),
    .carr_freq        (carr_freq),
    .carr_steer       (carr_steer),
    .carr_end_phase   (carr_end_phase),
    .smp_valid        (smp_valid),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .smp_slot         (smp_slot),
    .smp_index        (smp_index),
    .smp_first        (smp_first),
    .smp_mid          (smp_mid),
    .smp_last_int     (smp_last_int),
    .smp_integrate    (smp_integrate),
    .smp_invalid      (smp_invalid),
    .smp_lead_wrap    (smp_lead_wrap),
    .smp_lead_index   (smp_lead_index),
    .cur_frame        (cur_frame),
    .slot_count       (slot_count)
  );

  // Samples are never dropped in operation, because the core reads faster than the ADC writes. The ready flag is
  // sampled with the full flag: as a disable condition it would be read after the edge at which it rises, against
  // a full flag sampled before that edge, which still shows the unit reset.
  no_overflow : assert property (@(posedge clk_sample) disable iff (!rst_sample_n)
    tb_valid && write_ready |-> !write_full);

endmodule
