// Measurement unit

module helmsman_meas
  import helmsman_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                scan_en,
  input  logic                                rst_n,

  // configuration
  input  logic [63:0]                         cfg_peer_en,
  input  logic [PEER_BITS-1:0]                cfg_node_id,
  input  logic                                cfg_host_msg,
  input  logic [63:0]                         cfg_tx_msg,

  // frame timing
  input  logic                                smp_valid,
  input  logic                                smp_first,
  input  logic [SLOT_BITS-1:0]                smp_slot,
  input  logic [15:0]                         cur_frame,

  // measurement record from the tracking update
  input  logic                                meas_valid,
  input  logic [PEER_BITS-1:0]                meas_peer,
  input  logic [15:0]                         meas_frame,
  input  logic [31:0]                         meas_slot_time,
  input  logic [31:0]                         meas_code_range,
  input  logic [31:0]                         meas_carr_range,
  input  logic [31:0]                         meas_held_range,
  input  logic [9:0]                          meas_held_tag,
  input  logic                                meas_held_valid,
  input  logic                                meas_locked,
  input  logic                                meas_invalid,
  input  logic                                meas_report,
  input  logic [7:0]                          meas_report_addr,

  // report memory, port B
  output logic                                rpt_b_men,
  output logic                                rpt_b_ren,
  output logic [7:0]                          rpt_b_addr,
  input  logic [63:0]                         rpt_b_rdata,

  // measurement ring memories, one address for both
  output logic                                ring_men,
  output logic                                ring_wen,
  output logic [7:0]                          ring_addr,
  output logic [127:0]                        ring_wdata,
  input  logic [127:0]                        ring_rdata,

  // ring readout for the register port
  input  logic                                ring_snap_req,
  output logic                                ring_snap_ack,
  output logic [127:0]                        ring_snap_data,
  input  logic                                ring_advance,
  input  logic                                ring_overrun_clear,
  output logic [7:0]                          ring_rd_ptr,
  output logic [7:0]                          ring_wr_ptr,
  output logic                                ring_empty,
  output logic                                ring_overrun,
  output logic                                twoway_event,

  // transmit message and two-way difference to the clock filter
  output logic                                msg_load,
  output logic [63:0]                         msg_data,
  output logic                                diff_valid,
  output logic signed [31:0]                  diff_value
);

  logic                                       twoway_valid;
  logic signed [31:0]                         twoway_diff;
  logic [31:0]                                twoway_range;

  // two-way difference from report port B
  twoway_difference u_twoway (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .cfg_node_id      (cfg_node_id),
    .meas_valid       (meas_valid),
    .meas_held_range  (meas_held_range),
    .meas_held_tag    (meas_held_tag),
    .meas_held_valid  (meas_held_valid),
    .meas_report      (meas_report),
    .meas_report_addr (meas_report_addr),
    .rpt_b_men        (rpt_b_men),
    .rpt_b_ren        (rpt_b_ren),
    .rpt_b_addr       (rpt_b_addr),
    .rpt_b_rdata      (rpt_b_rdata),
    .twoway_valid     (twoway_valid),
    .twoway_diff      (twoway_diff),
    .twoway_range     (twoway_range)
  );

  assign diff_valid = twoway_valid;
  assign diff_value = twoway_diff;
  assign twoway_event = twoway_valid;

  // measurement ring
  ring_writer u_ring (
    .clk                (clk_core),
    .scan_en            (scan_en),
    .rst_n              (rst_n),
    .meas_valid         (meas_valid),
    .meas_peer          (meas_peer),
    .meas_frame         (meas_frame),
    .meas_slot_time     (meas_slot_time),
    .meas_code_range    (meas_code_range),
    .meas_carr_range    (meas_carr_range),
    .meas_locked        (meas_locked),
    .meas_invalid       (meas_invalid),
    .meas_report        (meas_report),
    .twoway_valid       (twoway_valid),
    .twoway_diff        (twoway_diff),
    .twoway_range       (twoway_range),
    .ring_men           (ring_men),
    .ring_wen           (ring_wen),
    .ring_addr          (ring_addr),
    .ring_wdata         (ring_wdata),
    .ring_rdata         (ring_rdata),
    .ring_snap_req      (ring_snap_req),
    .ring_snap_ack      (ring_snap_ack),
    .ring_snap_data     (ring_snap_data),
    .ring_advance       (ring_advance),
    .ring_overrun_clear (ring_overrun_clear),
    .ring_rd_ptr        (ring_rd_ptr),
    .ring_wr_ptr        (ring_wr_ptr),
    .ring_empty         (ring_empty),
    .ring_overrun       (ring_overrun)
  );

  // next transmit message
  message_loader u_loader (
    .clk             (clk_core),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .cfg_peer_en     (cfg_peer_en),
    .cfg_node_id     (cfg_node_id),
    .cfg_host_msg    (cfg_host_msg),
    .cfg_tx_msg      (cfg_tx_msg),
    .smp_valid       (smp_valid),
    .smp_first       (smp_first),
    .smp_slot        (smp_slot),
    .cur_frame       (cur_frame),
    .meas_valid      (meas_valid),
    .meas_peer       (meas_peer),
    .meas_frame      (meas_frame),
    .meas_code_range (meas_code_range),
    .meas_locked     (meas_locked),
    .meas_invalid    (meas_invalid),
    .msg_load        (msg_load),
    .msg_data        (msg_data)
  );

endmodule
