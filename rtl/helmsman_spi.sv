// SPI register port

module helmsman_spi
  import helmsman_pkg::*;
(
  // SPI pins
  input  logic                                clk_spi,
  input  logic                                spi_cs_n,
  input  logic                                spi_mosi,
  output logic                                spi_miso,
  input  logic                                rst_n_pad,
  input  logic                                test_mode,

  // register file, core domain
  input  logic                                clk_core,
  input  logic                                scan_en,
  input  logic                                rst_core_n,

  output logic                                cfg_enable,
  output logic                                cfg_tx_enable,
  output logic                                cfg_pps_align,
  output logic                                cfg_filter_enable,
  output logic                                cfg_host_msg,
  output logic                                soft_rst_sample,
  output logic                                soft_rst_datapath,
  output logic                                bist_start,
  output logic [PEER_BITS-1:0]                cfg_node_id,
  output logic [SLOT_BITS-1:0]                cfg_own_slot,
  output logic [PEER_BITS-1:0]                cfg_own_code,
  output logic [INDEX_BITS-1:0]               cfg_slot_len,
  output logic [INDEX_BITS-1:0]               cfg_int_len,
  output logic [SLOT_BITS-1:0]                cfg_frame_slots,
  output logic                                frame_adj_req,
  output logic                                frame_adj_write,
  output logic signed [7:0]                   frame_adj,
  output logic [63:0]                         cfg_peer_en,
  output logic [PHASE_WIDTH-1:0]              cfg_code_freq,
  output logic [PHASE_WIDTH-1:0]              cfg_carr_freq,
  output logic [31:0]                         cfg_loop_gain,
  output logic [31:0]                         cfg_acq,
  output logic [31:0]                         cfg_filter_q,
  output logic [31:0]                         cfg_filter_r,
  output logic [31:0]                         cfg_steer_ctrl,
  output logic [63:0]                         cfg_tx_msg,

  // status inputs, core domain
  input  logic                                pps_align_done,
  input  logic                                frame_adj_pending,
  input  logic                                time_lost,
  input  logic                                tx_underrun,
  input  logic                                pps_event,
  input  logic [COUNT_BITS-1:0]               pps_count,
  input  logic [COUNT_BITS-1:0]               slot_count,
  input  logic signed [31:0]                  offset_est,
  input  logic signed [31:0]                  drift_est,
  input  logic [PHASE_WIDTH-1:0]              code_steer,
  input  logic [PHASE_WIDTH-1:0]              carr_steer,
  input  logic [7:0]                          track_latency,
  input  logic                                track_done,
  input  logic [6:0]                          tx_bit_index,
  input  logic                                tx_msg_pending,
  input  logic                                bist_running,
  input  logic                                bist_done,
  input  logic [7:0]                          bist_fail,

  // ring readout
  output logic                                ring_snap_req,
  input  logic                                ring_snap_ack,
  input  logic [127:0]                        ring_snap_data,
  output logic                                ring_advance,
  output logic                                ring_overrun_clear,
  input  logic [7:0]                          ring_rd_ptr,
  input  logic [7:0]                          ring_wr_ptr,
  input  logic                                ring_empty,
  input  logic                                ring_overrun,
  input  logic                                twoway_event,

  // interrupt
  output logic                                irq
);

  // Reset the shift logic while spi_cs_n is high, so the falling edge of spi_cs_n releases it
  // Scan needs the SPI flops out of reset while shifting, so test_mode leaves only the pad reset.
  logic transfer_rst_n;
  logic select_rst_n;

  assign select_rst_n = rst_n_pad & ~spi_cs_n;

  reset_mux u_transfer_reset_mux (
    .rst0_n    (select_rst_n),
    .rst1_n    (rst_n_pad),
    .select    (test_mode),
    .rst_out_n (transfer_rst_n)
  );

  logic write_toggle;
  logic [6:0] write_addr;
  logic [31:0] write_data;
  logic read_toggle;
  logic [6:0] read_addr;
  logic [31:0] read_data;

  spi_shift u_shift (
    .clk_spi        (clk_spi),
    .rst_n          (rst_n_pad),
    .transfer_rst_n (transfer_rst_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .write_toggle   (write_toggle),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .read_toggle    (read_toggle),
    .read_addr      (read_addr),
    .read_data      (read_data)
  );

  spi_registers u_registers (
    .clk_core           (clk_core),
    .scan_en            (scan_en),
    .rst_core_n         (rst_core_n),
    .write_toggle       (write_toggle),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .read_toggle        (read_toggle),
    .read_addr          (read_addr),
    .read_data          (read_data),
    .cfg_enable         (cfg_enable),
    .cfg_tx_enable      (cfg_tx_enable),
    .cfg_pps_align      (cfg_pps_align),
    .cfg_filter_enable  (cfg_filter_enable),
    .cfg_host_msg       (cfg_host_msg),
    .soft_rst_sample    (soft_rst_sample),
    .soft_rst_datapath  (soft_rst_datapath),
    .bist_start         (bist_start),
    .cfg_node_id        (cfg_node_id),
    .cfg_own_slot       (cfg_own_slot),
    .cfg_own_code       (cfg_own_code),
    .cfg_slot_len       (cfg_slot_len),
    .cfg_int_len        (cfg_int_len),
    .cfg_frame_slots    (cfg_frame_slots),
    .frame_adj_req      (frame_adj_req),
    .frame_adj_write    (frame_adj_write),
    .frame_adj          (frame_adj),
    .cfg_peer_en        (cfg_peer_en),
    .cfg_code_freq      (cfg_code_freq),
    .cfg_carr_freq      (cfg_carr_freq),
    .cfg_loop_gain      (cfg_loop_gain),
    .cfg_acq            (cfg_acq),
    .cfg_filter_q       (cfg_filter_q),
    .cfg_filter_r       (cfg_filter_r),
    .cfg_steer_ctrl     (cfg_steer_ctrl),
    .cfg_tx_msg         (cfg_tx_msg),
    .pps_align_done     (pps_align_done),
    .frame_adj_pending  (frame_adj_pending),
    .time_lost          (time_lost),
    .tx_underrun        (tx_underrun),
    .pps_event          (pps_event),
    .pps_count          (pps_count),
    .slot_count         (slot_count),
    .offset_est         (offset_est),
    .drift_est          (drift_est),
    .code_steer         (code_steer),
    .carr_steer         (carr_steer),
    .track_latency      (track_latency),
    .track_done         (track_done),
    .tx_bit_index       (tx_bit_index),
    .tx_msg_pending     (tx_msg_pending),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .ring_snap_req      (ring_snap_req),
    .ring_snap_ack      (ring_snap_ack),
    .ring_snap_data     (ring_snap_data),
    .ring_advance       (ring_advance),
    .ring_overrun_clear (ring_overrun_clear),
    .ring_rd_ptr        (ring_rd_ptr),
    .ring_wr_ptr        (ring_wr_ptr),
    .ring_empty         (ring_empty),
    .ring_overrun       (ring_overrun),
    .twoway_event       (twoway_event),
    .irq                (irq)
  );

endmodule
