// Clock filter and transmit path

module helmsman_filter
  import helmsman_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                scan_en,
  input  logic                                rst_n,

  // configuration
  input  logic                                cfg_tx_enable,
  input  logic                                cfg_filter_enable,
  input  logic [SLOT_BITS-1:0]                cfg_own_slot,
  input  logic [PEER_BITS-1:0]                cfg_own_code,
  input  logic [INDEX_BITS-1:0]               cfg_slot_len,
  input  logic [INDEX_BITS-1:0]               cfg_int_len,
  input  logic [SLOT_BITS-1:0]                cfg_frame_slots,
  input  logic [PHASE_WIDTH-1:0]              cfg_code_freq,
  input  logic [PHASE_WIDTH-1:0]              cfg_carr_freq,
  input  logic [31:0]                         cfg_filter_q,
  input  logic [31:0]                         cfg_filter_r,
  input  logic [31:0]                         cfg_steer_ctrl,

  // sample timing, core side
  input  logic                                smp_valid,
  input  logic [SLOT_BITS-1:0]                smp_slot,
  input  logic [INDEX_BITS-1:0]               smp_index,
  input  logic                                smp_lead_wrap,
  input  logic [LEAD_BITS-1:0]                smp_lead_index,
  input  logic                                smp_first,
  input  logic                                smp_last_int,
  input  logic [15:0]                         cur_frame,

  // two-way difference and message from the measurement unit
  input  logic                                diff_valid,
  input  logic signed [31:0]                  diff_value,
  input  logic                                msg_load,
  input  logic [63:0]                         msg_data,

  // steering of the receive replicas
  output logic [PHASE_WIDTH-1:0]              code_steer,
  output logic [PHASE_WIDTH-1:0]              carr_steer,
  output logic signed [31:0]                  offset_est,
  output logic signed [31:0]                  drift_est,
  output logic                                tx_underrun,

  // accumulated code steering for the tracking update, signed, 2^-16 chip
  output logic signed [17:0]                  steer_offset,

  // whole-sample frame adjustment, merged with the register port's
  output logic                                filter_adj_req,
  output logic signed [7:0]                   filter_adj,
  input  logic                                filter_adj_taken,

  // sample domain: DAC launch
  input  logic                                clk_sample,
  input  logic                                rst_sample_n,
  input  logic                                tb_valid,
  input  logic [SLOT_BITS-1:0]                tb_slot,
  input  logic [INDEX_BITS-1:0]               tb_index,
  output logic [DAC_WIDTH-1:0]                dac_data,
  output logic                                tx_active,

  // transmit message status
  output logic [6:0]                          tx_bit_index,
  output logic                                tx_msg_pending
);

  localparam int ENTRY_WIDTH = TX_ENTRY_BITS;

  logic [15:0]            frame_seen;
  logic                   frame_change;

  logic                   steer_valid;
  logic signed [31:0]     steer_code_next;
  logic [31:0]            steer_carr_next;
  logic signed [43:0]     applied_steer;
  logic [PHASE_WIDTH-1:0] code_steer_local;
  logic [PHASE_WIDTH-1:0] carr_steer_local;
  logic signed [OFFSET_WIDTH-1:0] code_offset;
  logic                   hold_ahead;
  logic                   hold_behind;

  logic                   slot_start;
  logic                   chip_sign;

  logic                   push;
  logic [ENTRY_WIDTH-1:0] push_data;
  logic                   fifo_full;
  logic                   fifo_write_ready;
  logic                   fifo_write_reset_seen;
  logic                   pop;
  logic [ENTRY_WIDTH-1:0] head_data;
  logic                   head_empty;
  logic                   fifo_read_ready;
  logic                   fifo_read_reset_seen;

  logic                   drop_request;
  logic                   drop_seen;
  logic                   drop_seen_last;

  // Frame boundary: any change of the frame number
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen <= '0;
    end else begin
      frame_seen <= cur_frame;
    end
  end

  assign frame_change = cur_frame != frame_seen;

  // Offset and drift estimation and the steering words
  kalman_filter u_kalman (
    .clk             (clk_core),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .cfg_filter_q    (cfg_filter_q),
    .cfg_filter_r    (cfg_filter_r),
    .cfg_steer_ctrl  (cfg_steer_ctrl),
    .cfg_slot_len    (cfg_slot_len),
    .cfg_frame_slots (cfg_frame_slots),
    .predict_request (frame_change),
    .applied_steer   (applied_steer),
    .diff_valid      (diff_valid),
    .diff_value      (diff_value),
    .offset_est      (offset_est),
    .drift_est       (drift_est),
    .steer_valid     (steer_valid),
    .steer_code      (steer_code_next),
    .steer_carr      (steer_carr_next)
  );

  steering u_steering (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .cfg_filter_enable (cfg_filter_enable),
    .hold_ahead        (hold_ahead),
    .hold_behind       (hold_behind),
    .steer_valid       (steer_valid),
    .steer_code_next   (steer_code_next),
    .steer_carr_next   (steer_carr_next),
    .smp_valid         (smp_valid),
    .frame_change      (frame_change),
    .code_steer        (code_steer),
    .carr_steer        (carr_steer),
    .applied_steer     (applied_steer)
  );

  // Own time offset carried by the code, and its whole samples handed to the frame
  steer_offset u_steer_offset (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .cfg_frame_slots (cfg_frame_slots),
    .cfg_code_freq   (cfg_code_freq),
    .code_steer      (code_steer),
    .smp_valid       (smp_valid),
    .smp_first       (smp_first),
    .smp_last_int    (smp_last_int),
    .smp_slot        (smp_slot),
    .adjust_request  (filter_adj_req),
    .adjust_value    (filter_adj),
    .adjust_taken    (filter_adj_taken),
    .offset          (code_offset),
    .hold_ahead      (hold_ahead),
    .hold_behind     (hold_behind),
    .offset_track    (steer_offset)
  );

  // Transmit samples, TX_LEAD samples ahead
  tx_nco u_tx_nco (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .cfg_tx_enable    (cfg_tx_enable),
    .cfg_own_slot     (cfg_own_slot),
    .cfg_own_code     (cfg_own_code),
    .cfg_int_len      (cfg_int_len),
    .cfg_frame_slots  (cfg_frame_slots),
    .cfg_code_freq    (cfg_code_freq),
    .cfg_carr_freq    (cfg_carr_freq),
    .code_steer       (code_steer),
    .carr_steer       (carr_steer),
    .code_steer_local (code_steer_local),
    .carr_steer_local (carr_steer_local),
    .code_start       (code_offset),
    .smp_valid        (smp_valid),
    .smp_slot         (smp_slot),
    .smp_index        (smp_index),
    .smp_lead_wrap    (smp_lead_wrap),
    .smp_lead_index   (smp_lead_index),
    .slot_start       (slot_start),
    .chip_sign        (chip_sign),
    .push             (push),
    .push_data        (push_data)
  );

  tx_message u_tx_message (
    .clk             (clk_core),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .cur_frame       (cur_frame),
    .frame_change    (frame_change),
    .slot_start      (slot_start),
    .msg_load        (msg_load),
    .msg_data        (msg_data),
    .chip_sign       (chip_sign),
    .bit_index       (tx_bit_index),
    .msg_pending     (tx_msg_pending)
  );

  // Crossing to the sample clock
  async_fifo #(
    .WIDTH      (ENTRY_WIDTH),
    .DEPTH_BITS (4)
  ) u_tx_fifo (
    .scan_en       (scan_en),
    .wr_clk        (clk_core),
    .wr_rst_n      (rst_n),
    .wr_en         (push),
    .wr_data       (push_data),
    .wr_full       (fifo_full),
    .wr_ready      (fifo_write_ready),
    .wr_reset_seen (fifo_write_reset_seen),
    .rd_clk        (clk_sample),
    .rd_rst_n      (rst_sample_n),
    .rd_en         (pop),
    .rd_data       (head_data),
    .rd_empty      (head_empty),
    .rd_ready      (fifo_read_ready),
    .rd_reset_seen (fifo_read_reset_seen)
  );

  dac_launch u_dac_launch (
    .clk_sample       (clk_sample),
    .rst_sample_n     (rst_sample_n),
    .tb_valid         (tb_valid),
    .tb_slot          (tb_slot),
    .tb_index         (tb_index),
    .head_data        (head_data),
    .head_empty       (head_empty),
    .pop              (pop),
    .drop_request     (drop_request),
    .drop_acknowledge (drop_seen),
    .dac_data         (dac_data),
    .tx_active        (tx_active)
  );

  // Late entries seen by the sample side, and samples the FIFO could not take
  sync_cell u_drop_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (drop_request),
    .q     (drop_seen)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen_last <= 1'b0;
      tx_underrun <= 1'b0;
    end else begin
      drop_seen_last <= drop_seen;
      tx_underrun <= (drop_seen && !drop_seen_last) || (push && fifo_full);
    end
  end

  // The oscillators' steering input repeats the output register one cycle later, so a new word
  // enters the transmit phase sums two cycles after the output register, within the limit of five
  assert property (@(posedge clk_core) disable iff (!rst_n)
    code_steer_local == $past(code_steer) && carr_steer_local == $past(carr_steer));

endmodule
