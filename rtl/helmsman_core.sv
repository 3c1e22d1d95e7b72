// Helmsman core

module helmsman_core
  import helmsman_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         clk_sample,
  input  logic                         clk_spi,
  input  logic                         rst_n_pad,
  input  logic                         rst_core_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic                         bist_mode,

  // converters and time reference
  input  logic [ADC_WIDTH-1:0]         adc_data,
  input  logic                         pps_in,
  output logic [DAC_WIDTH-1:0]         dac_data,

  // register port and status
  input  logic                         spi_cs_n,
  input  logic                         spi_mosi,
  output logic                         spi_miso,
  output logic                         sts_irq,
  output logic                         sts_tx_en
);

  // Register port outputs
  logic cfg_enable;
  logic [INDEX_BITS-1:0] cfg_slot_len;
  logic [INDEX_BITS-1:0] cfg_int_len;
  logic [SLOT_BITS-1:0] cfg_frame_slots;
  logic cfg_pps_align;
  logic frame_adj_req;
  logic frame_adj_write;
  logic signed [7:0] frame_adj;
  logic soft_rst_sample;
  logic [63:0] cfg_peer_en;
  logic [SLOT_BITS-1:0] cfg_own_slot;
  logic [PHASE_WIDTH-1:0] cfg_code_freq;
  logic [PHASE_WIDTH-1:0] cfg_carr_freq;
  logic [31:0] cfg_loop_gain;
  logic [31:0] cfg_acq;
  logic [PEER_BITS-1:0] cfg_node_id;
  logic cfg_host_msg;
  logic [63:0] cfg_tx_msg;
  logic ring_snap_req;
  logic ring_advance;
  logic ring_overrun_clear;
  logic cfg_tx_enable;
  logic cfg_filter_enable;
  logic [PEER_BITS-1:0] cfg_own_code;
  logic [31:0] cfg_filter_q;
  logic [31:0] cfg_filter_r;
  logic [31:0] cfg_steer_ctrl;
  logic soft_rst_datapath;
  logic bist_start;
  logic irq;

  // Front end outputs
  logic tb_valid;
  logic [SLOT_BITS-1:0] tb_slot;
  logic [INDEX_BITS-1:0] tb_index;
  logic pps_align_done;
  logic frame_adj_pending;
  logic [PHASE_WIDTH-1:0] carr_end_phase;
  logic smp_valid;
  logic signed [IQ_WIDTH-1:0] smp_i;
  logic signed [IQ_WIDTH-1:0] smp_q;
  logic [SLOT_BITS-1:0] smp_slot;
  logic [INDEX_BITS-1:0] smp_index;
  logic smp_first;
  logic smp_mid;
  logic smp_last_int;
  logic smp_integrate;
  logic smp_invalid;
  logic smp_lead_wrap;
  logic [LEAD_BITS-1:0] smp_lead_index;
  logic [15:0] cur_frame;
  logic [COUNT_BITS-1:0] slot_count;
  logic [COUNT_BITS-1:0] pps_count;
  logic pps_event;
  logic time_lost;

  // Correlator bank outputs
  logic signed [ACC_WIDTH-1:0] rd_i0;
  logic signed [ACC_WIDTH-1:0] rd_q0;
  logic signed [ACC_WIDTH-1:0] rd_i1;
  logic signed [ACC_WIDTH-1:0] rd_q1;
  logic dump;
  logic signed [ACC_WIDTH-1:0] half_i;
  logic signed [ACC_WIDTH-1:0] half_q;

  // Tracking update outputs
  logic [PHASE_WIDTH-1:0] carr_init_phase;
  logic [PHASE_WIDTH-1:0] carr_freq;
  logic slot_active;
  logic signed [47:0] code_init_pos;
  logic [PHASE_WIDTH-1:0] code_freq;
  logic [PEER_BITS-1:0] code_number;
  logic [LAG_BITS-2:0] rd_pair;
  logic loop_men;
  logic loop_wen;
  logic [PEER_BITS-1:0] loop_addr;
  logic [255:0] loop_wdata;
  logic rpt_a_men;
  logic rpt_a_wen;
  logic [7:0] rpt_a_addr;
  logic [63:0] rpt_a_wdata;
  logic meas_valid;
  logic [PEER_BITS-1:0] meas_peer;
  logic [15:0] meas_frame;
  logic [31:0] meas_slot_time;
  logic [31:0] meas_code_range;
  logic [31:0] meas_carr_range;
  logic [31:0] meas_held_range;
  logic [9:0] meas_held_tag;
  logic meas_held_valid;
  logic meas_locked;
  logic meas_invalid;
  logic meas_report;
  logic [7:0] meas_report_addr;
  logic [7:0] track_latency;
  logic track_done;

  // Measurement unit outputs
  logic rpt_b_men;
  logic rpt_b_ren;
  logic [7:0] rpt_b_addr;
  logic ring_men;
  logic ring_wen;
  logic [7:0] ring_addr;
  logic [127:0] ring_wdata;
  logic ring_snap_ack;
  logic [127:0] ring_snap_data;
  logic [7:0] ring_rd_ptr;
  logic [7:0] ring_wr_ptr;
  logic ring_empty;
  logic ring_overrun;
  logic twoway_event;
  logic msg_load;
  logic [63:0] msg_data;
  logic diff_valid;
  logic signed [31:0] diff_value;

  // Clock filter outputs
  logic [PHASE_WIDTH-1:0] carr_steer;
  logic [PHASE_WIDTH-1:0] code_steer;
  logic signed [31:0] offset_est;
  logic signed [31:0] drift_est;
  logic tx_underrun;
  logic tx_active;
  logic [6:0] tx_bit_index;
  logic tx_msg_pending;
  logic signed [17:0] steer_offset;
  logic filter_adj_req;
  logic signed [7:0] filter_adj;
  logic filter_adj_taken;

  // Frame adjustment requests of the register port and the clock filter
  logic adjust_req;
  logic signed [7:0] adjust_value;
  logic filter_adj_req_gated;

  // Memory BIST outputs
  logic bist_running;
  logic bist_done;
  logic [7:0] bist_fail;
  logic [7:0] mem_bist_en;
  logic [7:0] mem_bist_men;
  logic [7:0] mem_bist_wen;
  logic [7:0] mem_bist_ren;
  logic [7:0] mem_bist_addr;
  logic [63:0] mem_bist_din;
  logic rpt_b_bist_en;
  logic rpt_b_bist_ren;
  logic [7:0] rpt_b_bist_addr;

  // Memory read data
  logic [255:0] loop_rdata;
  logic [63:0] rpt_a_rdata;
  logic [63:0] rpt_b_rdata;
  logic [127:0] ring_rdata;
  logic [7:0][63:0] mem_bist_dout;
  logic [1:0][31:0] rpt_b_bist_dout;

  // Sample-path reset
  // The soft reset is a scan flop, so test_mode leaves the pad reset alone to drive the sample path.
  logic rst_sample_request_n;
  logic rst_sample_n;

  assign rst_sample_request_n = rst_n_pad & ~(soft_rst_sample & ~test_mode);

  reset_sync u_sample_reset_sync (
    .clk       (clk_sample),
    .rst_n     (rst_sample_request_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sample_n)
  );

  // Datapath reset, asserted and released on clk_core from one flop
  logic rst_datapath_q;
  logic rst_datapath_n;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rst_datapath_q <= 1'b0;
    end else begin
      rst_datapath_q <= ~soft_rst_datapath & ~bist_running;
    end
  end

  reset_mux u_datapath_reset_mux (
    .rst0_n    (rst_datapath_q),
    .rst1_n    (rst_n_pad),
    .select    (test_mode),
    .rst_out_n (rst_datapath_n)
  );

  // Frame adjustment: a host write wins a tie, and the front end ignores either request while
  // one is pending, so the filter learns here whether its request was taken
  // The host's strobe comes a cycle after its write is decoded, so the filter's request is cut once, at its source,
  // in the decode cycle. The time control and the filter then see the same request, and a cut request is decided
  // again at the filter's next frame.
  assign filter_adj_req_gated = filter_adj_req & ~frame_adj_write;
  assign adjust_req = frame_adj_req | filter_adj_req_gated;
  assign adjust_value = frame_adj_req ? frame_adj : filter_adj;
  assign filter_adj_taken = filter_adj_req_gated && !frame_adj_req && !frame_adj_pending;

  // Units
  helmsman_frontend u_frontend (
    .clk_sample        (clk_sample),
    .rst_sample_n      (rst_sample_n),
    .adc_data          (adc_data),
    .pps_in            (pps_in),
    .tb_valid          (tb_valid),
    .tb_slot           (tb_slot),
    .tb_index          (tb_index),
    .clk_core          (clk_core),
    .scan_en           (scan_en),
    .rst_core_n        (rst_core_n),
    .rst_datapath_n    (rst_datapath_n),
    .test_mode         (test_mode),
    .cfg_enable        (cfg_enable),
    .cfg_slot_len      (cfg_slot_len),
    .cfg_int_len       (cfg_int_len),
    .cfg_frame_slots   (cfg_frame_slots),
    .cfg_pps_align     (cfg_pps_align),
    .pps_align_done    (pps_align_done),
    .frame_adj_req     (adjust_req),
    .frame_adj         (adjust_value),
    .frame_adj_pending (frame_adj_pending),
    .soft_rst_sample   (soft_rst_sample),
    .carr_init_phase   (carr_init_phase),
    .carr_freq         (carr_freq),
    .carr_steer        (carr_steer),
    .carr_end_phase    (carr_end_phase),
    .smp_valid         (smp_valid),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .smp_slot          (smp_slot),
    .smp_index         (smp_index),
    .smp_first         (smp_first),
    .smp_mid           (smp_mid),
    .smp_last_int      (smp_last_int),
    .smp_integrate     (smp_integrate),
    .smp_invalid       (smp_invalid),
    .smp_lead_wrap     (smp_lead_wrap),
    .smp_lead_index    (smp_lead_index),
    .cur_frame         (cur_frame),
    .slot_count        (slot_count),
    .pps_count         (pps_count),
    .pps_event         (pps_event),
    .time_lost         (time_lost)
  );

  helmsman_bank u_bank (
    .clk_core      (clk_core),
    .scan_en       (scan_en),
    .rst_n         (rst_datapath_n),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_first     (smp_first),
    .smp_mid       (smp_mid),
    .smp_last_int  (smp_last_int),
    .smp_integrate (smp_integrate),
    .slot_active   (slot_active),
    .code_init_pos (code_init_pos),
    .code_freq     (code_freq),
    .code_number   (code_number),
    .code_steer    (code_steer),
    .rd_pair       (rd_pair),
    .rd_i0         (rd_i0),
    .rd_q0         (rd_q0),
    .rd_i1         (rd_i1),
    .rd_q1         (rd_q1),
    .dump          (dump),
    .half_i        (half_i),
    .half_q        (half_q)
  );

  helmsman_track u_track (
    .clk_core         (clk_core),
    .scan_en          (scan_en),
    .rst_n            (rst_datapath_n),
    .cfg_peer_en      (cfg_peer_en),
    .cfg_own_slot     (cfg_own_slot),
    .cfg_int_len      (cfg_int_len),
    .cfg_slot_len     (cfg_slot_len),
    .cfg_frame_slots  (cfg_frame_slots),
    .cfg_code_freq    (cfg_code_freq),
    .cfg_carr_freq    (cfg_carr_freq),
    .cfg_loop_gain    (cfg_loop_gain),
    .cfg_acq          (cfg_acq),
    .smp_valid        (smp_valid),
    .smp_slot         (smp_slot),
    .smp_first        (smp_first),
    .smp_last_int     (smp_last_int),
    .smp_invalid      (smp_invalid),
    .cur_frame        (cur_frame),
    .slot_count       (slot_count),
    .steer_offset     (steer_offset),
    .slot_active      (slot_active),
    .code_init_pos    (code_init_pos),
    .code_freq        (code_freq),
    .code_number      (code_number),
    .carr_init_phase  (carr_init_phase),
    .carr_freq        (carr_freq),
    .carr_end_phase   (carr_end_phase),
    .rd_pair          (rd_pair),
    .rd_i0            (rd_i0),
    .rd_q0            (rd_q0),
    .rd_i1            (rd_i1),
    .rd_q1            (rd_q1),
    .dump             (dump),
    .half_i           (half_i),
    .half_q           (half_q),
    .loop_men         (loop_men),
    .loop_wen         (loop_wen),
    .loop_addr        (loop_addr),
    .loop_wdata       (loop_wdata),
    .loop_rdata       (loop_rdata),
    .rpt_a_men        (rpt_a_men),
    .rpt_a_wen        (rpt_a_wen),
    .rpt_a_addr       (rpt_a_addr),
    .rpt_a_wdata      (rpt_a_wdata),
    .rpt_a_rdata      (rpt_a_rdata),
    .meas_valid       (meas_valid),
    .meas_peer        (meas_peer),
    .meas_frame       (meas_frame),
    .meas_slot_time   (meas_slot_time),
    .meas_code_range  (meas_code_range),
    .meas_carr_range  (meas_carr_range),
    .meas_held_range  (meas_held_range),
    .meas_held_tag    (meas_held_tag),
    .meas_held_valid  (meas_held_valid),
    .meas_locked      (meas_locked),
    .meas_invalid     (meas_invalid),
    .meas_report      (meas_report),
    .meas_report_addr (meas_report_addr),
    .track_latency    (track_latency),
    .track_done       (track_done)
  );

  helmsman_meas u_meas (
    .clk_core           (clk_core),
    .scan_en            (scan_en),
    .rst_n              (rst_datapath_n),
    .cfg_peer_en        (cfg_peer_en),
    .cfg_node_id        (cfg_node_id),
    .cfg_host_msg       (cfg_host_msg),
    .cfg_tx_msg         (cfg_tx_msg),
    .smp_valid          (smp_valid),
    .smp_first          (smp_first),
    .smp_slot           (smp_slot),
    .cur_frame          (cur_frame),
    .meas_valid         (meas_valid),
    .meas_peer          (meas_peer),
    .meas_frame         (meas_frame),
    .meas_slot_time     (meas_slot_time),
    .meas_code_range    (meas_code_range),
    .meas_carr_range    (meas_carr_range),
    .meas_held_range    (meas_held_range),
    .meas_held_tag      (meas_held_tag),
    .meas_held_valid    (meas_held_valid),
    .meas_locked        (meas_locked),
    .meas_invalid       (meas_invalid),
    .meas_report        (meas_report),
    .meas_report_addr   (meas_report_addr),
    .rpt_b_men          (rpt_b_men),
    .rpt_b_ren          (rpt_b_ren),
    .rpt_b_addr         (rpt_b_addr),
    .rpt_b_rdata        (rpt_b_rdata),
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
    .ring_overrun       (ring_overrun),
    .twoway_event       (twoway_event),
    .msg_load           (msg_load),
    .msg_data           (msg_data),
    .diff_valid         (diff_valid),
    .diff_value         (diff_value)
  );

  helmsman_filter u_filter (
    .clk_core          (clk_core),
    .scan_en           (scan_en),
    .rst_n             (rst_datapath_n),
    .cfg_tx_enable     (cfg_tx_enable),
    .cfg_filter_enable (cfg_filter_enable),
    .cfg_own_slot      (cfg_own_slot),
    .cfg_own_code      (cfg_own_code),
    .cfg_slot_len      (cfg_slot_len),
    .cfg_int_len       (cfg_int_len),
    .cfg_frame_slots   (cfg_frame_slots),
    .cfg_code_freq     (cfg_code_freq),
    .cfg_carr_freq     (cfg_carr_freq),
    .cfg_filter_q      (cfg_filter_q),
    .cfg_filter_r      (cfg_filter_r),
    .cfg_steer_ctrl    (cfg_steer_ctrl),
    .smp_valid         (smp_valid),
    .smp_slot          (smp_slot),
    .smp_index         (smp_index),
    .smp_lead_wrap     (smp_lead_wrap),
    .smp_lead_index    (smp_lead_index),
    .smp_first         (smp_first),
    .smp_last_int      (smp_last_int),
    .cur_frame         (cur_frame),
    .diff_valid        (diff_valid),
    .diff_value        (diff_value),
    .msg_load          (msg_load),
    .msg_data          (msg_data),
    .code_steer        (code_steer),
    .carr_steer        (carr_steer),
    .offset_est        (offset_est),
    .drift_est         (drift_est),
    .tx_underrun       (tx_underrun),
    .steer_offset      (steer_offset),
    .filter_adj_req    (filter_adj_req),
    .filter_adj        (filter_adj),
    .filter_adj_taken  (filter_adj_taken),
    .clk_sample        (clk_sample),
    .rst_sample_n      (rst_sample_n),
    .tb_valid          (tb_valid),
    .tb_slot           (tb_slot),
    .tb_index          (tb_index),
    .dac_data          (dac_data),
    .tx_active         (tx_active),
    .tx_bit_index      (tx_bit_index),
    .tx_msg_pending    (tx_msg_pending)
  );

  helmsman_spi u_spi (
    .clk_spi            (clk_spi),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .rst_n_pad          (rst_n_pad),
    .test_mode          (test_mode),
    .clk_core           (clk_core),
    .scan_en            (scan_en),
    .rst_core_n         (rst_core_n),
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

  helmsman_mbist u_mbist (
    .clk_core        (clk_core),
    .scan_en         (scan_en),
    .rst_core_n      (rst_core_n),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .mem_bist_en     (mem_bist_en),
    .mem_bist_men    (mem_bist_men),
    .mem_bist_wen    (mem_bist_wen),
    .mem_bist_ren    (mem_bist_ren),
    .mem_bist_addr   (mem_bist_addr),
    .mem_bist_din    (mem_bist_din),
    .mem_bist_dout   (mem_bist_dout),
    .rpt_b_bist_en   (rpt_b_bist_en),
    .rpt_b_bist_ren  (rpt_b_bist_ren),
    .rpt_b_bist_addr (rpt_b_bist_addr),
    .rpt_b_bist_dout (rpt_b_bist_dout)
  );

  // Loop-state memories, one address for all four

  sram_sp_64x64 u_loop_ram0 (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .men        (loop_men),
    .wen        (loop_wen),
    .addr       (loop_addr),
    .wdata      (loop_wdata[63:0]),
    .rdata      (loop_rdata[63:0]),
    .bist_en    (mem_bist_en[0]),
    .bist_men   (mem_bist_men[0]),
    .bist_wen   (mem_bist_wen[0]),
    .bist_ren   (mem_bist_ren[0]),
    .bist_addr  (mem_bist_addr[5:0]),
    .bist_wdata (mem_bist_din)
  );

  sram_sp_64x64 u_loop_ram1 (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .men        (loop_men),
    .wen        (loop_wen),
    .addr       (loop_addr),
    .wdata      (loop_wdata[127:64]),
    .rdata      (loop_rdata[127:64]),
    .bist_en    (mem_bist_en[1]),
    .bist_men   (mem_bist_men[1]),
    .bist_wen   (mem_bist_wen[1]),
    .bist_ren   (mem_bist_ren[1]),
    .bist_addr  (mem_bist_addr[5:0]),
    .bist_wdata (mem_bist_din)
  );

  sram_sp_64x64 u_loop_ram2 (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .men        (loop_men),
    .wen        (loop_wen),
    .addr       (loop_addr),
    .wdata      (loop_wdata[191:128]),
    .rdata      (loop_rdata[191:128]),
    .bist_en    (mem_bist_en[2]),
    .bist_men   (mem_bist_men[2]),
    .bist_wen   (mem_bist_wen[2]),
    .bist_ren   (mem_bist_ren[2]),
    .bist_addr  (mem_bist_addr[5:0]),
    .bist_wdata (mem_bist_din)
  );

  sram_sp_64x64 u_loop_ram3 (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .men        (loop_men),
    .wen        (loop_wen),
    .addr       (loop_addr),
    .wdata      (loop_wdata[255:192]),
    .rdata      (loop_rdata[255:192]),
    .bist_en    (mem_bist_en[3]),
    .bist_men   (mem_bist_men[3]),
    .bist_wen   (mem_bist_wen[3]),
    .bist_ren   (mem_bist_ren[3]),
    .bist_addr  (mem_bist_addr[5:0]),
    .bist_wdata (mem_bist_din)
  );

  // Measurement ring, words 0 and 1 in u_ring_ram0

  sram_sp_256x64 u_ring_ram0 (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .men        (ring_men),
    .wen        (ring_wen),
    .addr       (ring_addr),
    .wdata      (ring_wdata[63:0]),
    .rdata      (ring_rdata[63:0]),
    .bist_en    (mem_bist_en[4]),
    .bist_men   (mem_bist_men[4]),
    .bist_wen   (mem_bist_wen[4]),
    .bist_ren   (mem_bist_ren[4]),
    .bist_addr  (mem_bist_addr),
    .bist_wdata (mem_bist_din)
  );

  sram_sp_256x64 u_ring_ram1 (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .men        (ring_men),
    .wen        (ring_wen),
    .addr       (ring_addr),
    .wdata      (ring_wdata[127:64]),
    .rdata      (ring_rdata[127:64]),
    .bist_en    (mem_bist_en[5]),
    .bist_men   (mem_bist_men[5]),
    .bist_wen   (mem_bist_wen[5]),
    .bist_ren   (mem_bist_ren[5]),
    .bist_addr  (mem_bist_addr),
    .bist_wdata (mem_bist_din)
  );

  // Report memory, bits 31:0 in u_report_ram0

  sram_tp_256x32 u_report_ram0 (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .a_men        (rpt_a_men),
    .a_wen        (rpt_a_wen),
    .a_addr       (rpt_a_addr),
    .a_wdata      (rpt_a_wdata[31:0]),
    .a_rdata      (rpt_a_rdata[31:0]),
    .a_bist_en    (mem_bist_en[6]),
    .a_bist_men   (mem_bist_men[6]),
    .a_bist_wen   (mem_bist_wen[6]),
    .a_bist_ren   (mem_bist_ren[6]),
    .a_bist_addr  (mem_bist_addr),
    .a_bist_wdata (mem_bist_din[31:0]),
    .b_men        (rpt_b_men),
    .b_ren        (rpt_b_ren),
    .b_addr       (rpt_b_addr),
    .b_rdata      (rpt_b_rdata[31:0]),
    .b_bist_en    (rpt_b_bist_en),
    .b_bist_ren   (rpt_b_bist_ren),
    .b_bist_addr  (rpt_b_bist_addr)
  );

  sram_tp_256x32 u_report_ram1 (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .a_men        (rpt_a_men),
    .a_wen        (rpt_a_wen),
    .a_addr       (rpt_a_addr),
    .a_wdata      (rpt_a_wdata[63:32]),
    .a_rdata      (rpt_a_rdata[63:32]),
    .a_bist_en    (mem_bist_en[7]),
    .a_bist_men   (mem_bist_men[7]),
    .a_bist_wen   (mem_bist_wen[7]),
    .a_bist_ren   (mem_bist_ren[7]),
    .a_bist_addr  (mem_bist_addr),
    .a_bist_wdata (mem_bist_din[31:0]),
    .b_men        (rpt_b_men),
    .b_ren        (rpt_b_ren),
    .b_addr       (rpt_b_addr),
    .b_rdata      (rpt_b_rdata[63:32]),
    .b_bist_en    (rpt_b_bist_en),
    .b_bist_ren   (rpt_b_bist_ren),
    .b_bist_addr  (rpt_b_bist_addr)
  );

  // Read data seen by the BIST controller
  assign mem_bist_dout[0] = loop_rdata[63:0];
  assign mem_bist_dout[1] = loop_rdata[127:64];
  assign mem_bist_dout[2] = loop_rdata[191:128];
  assign mem_bist_dout[3] = loop_rdata[255:192];
  assign mem_bist_dout[4] = ring_rdata[63:0];
  assign mem_bist_dout[5] = ring_rdata[127:64];
  assign mem_bist_dout[6] = {32'b0, rpt_a_rdata[31:0]};
  assign mem_bist_dout[7] = {32'b0, rpt_a_rdata[63:32]};
  assign rpt_b_bist_dout[0] = rpt_b_rdata[31:0];
  assign rpt_b_bist_dout[1] = rpt_b_rdata[63:32];

  // Status pins, which show the BIST result while the bist_mode pin is high
  assign sts_irq = bist_mode ? bist_done : irq;
  assign sts_tx_en = bist_mode ? |bist_fail : tx_active;

  // Report memory ports never meet on one entry
  report_ports_apart : assert property (@(posedge clk_core) disable iff (!rst_core_n)
                                        (rpt_a_men && rpt_b_men && rpt_b_ren) |-> (rpt_a_addr != rpt_b_addr))
    else $error("report ports A and B address entry %0d in one cycle", rpt_a_addr);

endmodule
