// SPI register file

module spi_registers
  import helmsman_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                scan_en,
  input  logic                                rst_core_n,

  // words from the SPI shift logic
  input  logic                                write_toggle,
  input  logic [6:0]                          write_addr,
  input  logic [31:0]                         write_data,
  input  logic                                read_toggle,
  input  logic [6:0]                          read_addr,
  output logic [31:0]                         read_data,

  // configuration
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

  // status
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

  output logic                                irq
);

  // Synchronize the word toggles
  logic write_toggle_sync;
  logic read_toggle_sync;
  logic write_toggle_seen;
  logic read_toggle_seen;
  logic write_go;
  logic read_go;
  logic [6:0] write_addr_core;
  logic [31:0] write_data_core;
  logic [6:0] read_addr_core;

  sync_cell u_write_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_toggle),
    .q     (write_toggle_sync)
  );

  sync_cell u_read_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (read_toggle),
    .q     (read_toggle_sync)
  );

  // Detect each toggle
  logic write_arrived;
  logic read_arrived;

  assign write_arrived = write_toggle_sync != write_toggle_seen;
  assign read_arrived = read_toggle_sync != read_toggle_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_toggle_seen <= 1'b0;
      read_toggle_seen <= 1'b0;
      write_go <= 1'b0;
      read_go <= 1'b0;
    end else begin
      write_toggle_seen <= write_toggle_sync;
      read_toggle_seen <= read_toggle_sync;
      write_go <= write_arrived;
      read_go <= read_arrived;
    end
  end

  // Take each word into the core when its toggle arrives
  // The word was held for several SPI clocks before its toggle, so it is stable when taken.
  logic write_word_clk;
  logic read_word_clk;

  clock_gate u_write_word_gate (
    .clk         (clk_core),
    .enable      (write_arrived),
    .test_enable (scan_en),
    .gated_clk   (write_word_clk)
  );

  clock_gate u_read_word_gate (
    .clk         (clk_core),
    .enable      (read_arrived),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always_ff @(posedge write_word_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_addr_core <= '0;
      write_data_core <= '0;
    end else begin
      write_addr_core <= write_addr;
      write_data_core <= write_data;
    end
  end

  always_ff @(posedge read_word_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_addr_core <= '0;
    end else begin
      read_addr_core <= read_addr;
    end
  end

  // Decode the write
  logic write_ctrl;
  logic write_status;
  logic write_frame_adj;
  logic write_track_max;

  assign write_ctrl = write_go && write_addr_core == REG_CTRL;
  assign write_status = write_go && write_addr_core == REG_STATUS;
  assign write_frame_adj = write_go && write_addr_core == REG_FRAME_ADJ;
  assign frame_adj_write = write_frame_adj;
  assign write_track_max = write_go && write_addr_core == REG_TRACK_MAX && write_data_core != '0;

  // Configuration registers, each clocked only by a write to its address
  localparam int WORD_COUNT = 17;
  localparam logic [6:0] WORD_ADDR [WORD_COUNT] = '{
    REG_CTRL,
    REG_NODE,
    REG_SLOT,
    REG_FRAME,
    REG_FRAME_ADJ,
    REG_PEER_EN_LO,
    REG_PEER_EN_HI,
    REG_CODE_FREQ,
    REG_CARR_FREQ,
    REG_LOOP_GAIN,
    REG_ACQ,
    REG_FILTER_Q,
    REG_FILTER_R,
    REG_STEER_CTRL,
    REG_TX_MSG_LO,
    REG_TX_MSG_HI,
    REG_IRQ_EN
  };

  logic [11:0] irq_enable;
  logic [WORD_COUNT-1:0] word_clk;
  logic [31:0] peer_en_low;
  logic [31:0] peer_en_high;
  logic [31:0] tx_msg_low;
  logic [31:0] tx_msg_high;

  assign cfg_peer_en = {peer_en_high, peer_en_low};
  assign cfg_tx_msg = {tx_msg_high, tx_msg_low};

  for (genvar i = 0; i < WORD_COUNT; i++) begin : gen_word_gate
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write_go && write_addr_core == WORD_ADDR[i]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[i])
    );
  end

  // CTRL
  always_ff @(posedge word_clk[0] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_enable <= 1'b0;
      cfg_tx_enable <= 1'b0;
      soft_rst_sample <= 1'b0;
      soft_rst_datapath <= 1'b0;
      cfg_filter_enable <= 1'b0;
      cfg_host_msg <= 1'b0;
    end else begin
      cfg_enable <= write_data_core[0];
      cfg_tx_enable <= write_data_core[1];
      soft_rst_sample <= write_data_core[3];
      soft_rst_datapath <= write_data_core[4];
      cfg_filter_enable <= write_data_core[6];
      cfg_host_msg <= write_data_core[7];
    end
  end

  // NODE
  always_ff @(posedge word_clk[1] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_node_id <= '0;
      cfg_own_slot <= '0;
      cfg_own_code <= '0;
    end else begin
      cfg_node_id <= write_data_core[5:0];
      cfg_own_slot <= write_data_core[14:8];
      cfg_own_code <= write_data_core[21:16];
    end
  end

  // SLOT
  always_ff @(posedge word_clk[2] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_slot_len <= INDEX_BITS'(10000);
      cfg_int_len <= INDEX_BITS'(9216);
    end else begin
      cfg_slot_len <= write_data_core[13:0];
      cfg_int_len <= write_data_core[29:16];
    end
  end

  // FRAME
  always_ff @(posedge word_clk[3] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_frame_slots <= SLOT_BITS'(80);
    end else begin
      cfg_frame_slots <= write_data_core[6:0];
    end
  end

  // FRAME_ADJ
  always_ff @(posedge word_clk[4] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_adj <= '0;
    end else begin
      frame_adj <= write_data_core[7:0];
    end
  end

  // PEER_EN low half
  always_ff @(posedge word_clk[5] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      peer_en_low <= '0;
    end else begin
      peer_en_low <= write_data_core;
    end
  end

  // PEER_EN high half
  always_ff @(posedge word_clk[6] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      peer_en_high <= '0;
    end else begin
      peer_en_high <= write_data_core;
    end
  end

  // CODE_FREQ
  always_ff @(posedge word_clk[7] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_code_freq <= 32'h4178_D4FE;
    end else begin
      cfg_code_freq <= write_data_core;
    end
  end

  // CARR_FREQ
  always_ff @(posedge word_clk[8] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_carr_freq <= '0;
    end else begin
      cfg_carr_freq <= write_data_core;
    end
  end

  // LOOP_GAIN
  always_ff @(posedge word_clk[9] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_loop_gain <= '0;
    end else begin
      cfg_loop_gain <= write_data_core;
    end
  end

  // ACQ
  always_ff @(posedge word_clk[10] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_acq <= '0;
    end else begin
      cfg_acq <= write_data_core;
    end
  end

  // FILTER_Q
  always_ff @(posedge word_clk[11] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_filter_q <= '0;
    end else begin
      cfg_filter_q <= write_data_core;
    end
  end

  // FILTER_R
  always_ff @(posedge word_clk[12] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_filter_r <= '0;
    end else begin
      cfg_filter_r <= write_data_core;
    end
  end

  // STEER_CTRL
  always_ff @(posedge word_clk[13] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_steer_ctrl <= '0;
    end else begin
      cfg_steer_ctrl <= write_data_core;
    end
  end

  // TX_MSG low half
  always_ff @(posedge word_clk[14] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tx_msg_low <= '0;
    end else begin
      tx_msg_low <= write_data_core;
    end
  end

  // TX_MSG high half
  always_ff @(posedge word_clk[15] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tx_msg_high <= '0;
    end else begin
      tx_msg_high <= write_data_core;
    end
  end

  // IRQ_EN
  always_ff @(posedge word_clk[16] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= write_data_core[11:0];
    end
  end

  // Strobes and self-clearing bits
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_pps_align <= 1'b0;
      bist_start <= 1'b0;
      frame_adj_req <= 1'b0;
      ring_overrun_clear <= 1'b0;
    end else begin
      bist_start <= write_ctrl & write_data_core[5];
      frame_adj_req <= write_frame_adj;
      ring_overrun_clear <= write_status & write_data_core[1];
      if (write_ctrl) begin
        cfg_pps_align <= write_data_core[2];
      end else if (pps_align_done) begin
        cfg_pps_align <= 1'b0;
      end
    end
  end

  // Sticky status, an event wins over its clearing write
  logic time_lost_flag;
  logic tx_underrun_flag;
  logic twoway_flag;
  logic pps_flag;
  logic frame_adj_dropped;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      time_lost_flag <= 1'b0;
      tx_underrun_flag <= 1'b0;
      twoway_flag <= 1'b0;
      pps_flag <= 1'b0;
      frame_adj_dropped <= 1'b0;
    end else begin
      time_lost_flag <= time_lost | (time_lost_flag & ~(write_status & write_data_core[0]));
      tx_underrun_flag <= tx_underrun | (tx_underrun_flag & ~(write_status & write_data_core[6]));
      twoway_flag <= twoway_event | (twoway_flag & ~(write_status & write_data_core[7]));
      pps_flag <= pps_event | (pps_flag & ~(write_status & write_data_core[8]));
      frame_adj_dropped <= (frame_adj_req & frame_adj_pending) | (frame_adj_dropped & ~(write_status & write_data_core[11]));
    end
  end

  // Longest slot-end latency
  logic [7:0] track_max;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      track_max <= '0;
    end else if (write_track_max) begin
      track_max <= track_done ? track_latency : '0;
    end else if (track_done && track_latency > track_max) begin
      track_max <= track_latency;
    end
  end

  // Status word and interrupt
  logic [11:0] status;

  assign status = {frame_adj_dropped, cfg_pps_align, frame_adj_pending, pps_flag, twoway_flag, tx_underrun_flag,
                   |bist_fail, bist_done, bist_running, ~ring_empty, ring_overrun, time_lost_flag};
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_enable);
    end
  end

  // Register read value
  logic [15:0] time_high;
  logic [31:0] read_value;
  logic snapshot_valid;

  always_comb begin
    read_value = '0;
    case (read_addr_core)
      REG_ID: read_value = CHIP_ID;
      REG_CTRL: read_value = {24'b0, cfg_host_msg, cfg_filter_enable, 1'b0, soft_rst_datapath, soft_rst_sample,
                              cfg_pps_align, cfg_tx_enable, cfg_enable};
      REG_STATUS: read_value = {20'b0, status};
      REG_NODE: read_value = {10'b0, cfg_own_code, 1'b0, cfg_own_slot, 2'b0, cfg_node_id};
      REG_SLOT: read_value = {2'b0, cfg_int_len, 2'b0, cfg_slot_len};
      REG_FRAME: read_value = {25'b0, cfg_frame_slots};
      REG_FRAME_ADJ: read_value = {24'b0, frame_adj};
      REG_PEER_EN_LO: read_value = cfg_peer_en[31:0];
      REG_PEER_EN_HI: read_value = cfg_peer_en[63:32];
      REG_CODE_FREQ: read_value = cfg_code_freq;
      REG_CARR_FREQ: read_value = cfg_carr_freq;
      REG_LOOP_GAIN: read_value = cfg_loop_gain;
      REG_ACQ: read_value = cfg_acq;
      REG_FILTER_Q: read_value = cfg_filter_q;
      REG_FILTER_R: read_value = cfg_filter_r;
      REG_STEER_CTRL: read_value = cfg_steer_ctrl;
      REG_OFFSET: read_value = offset_est;
      REG_DRIFT: read_value = drift_est;
      REG_STEER_CODE: read_value = code_steer;
      REG_STEER_CARR: read_value = carr_steer;
      REG_PPS_LO: read_value = pps_count[31:0];
      REG_PPS_HI: read_value = {16'b0, pps_count[47:32]};
      REG_TIME_LO: read_value = slot_count[31:0];
      REG_TIME_HI: read_value = {16'b0, time_high};
      REG_TX_MSG_LO: read_value = cfg_tx_msg[31:0];
      REG_TX_MSG_HI: read_value = cfg_tx_msg[63:32];
      REG_TX_CTRL: read_value = {23'b0, tx_msg_pending, 1'b0, tx_bit_index};
      REG_TRACK_MAX: read_value = {24'b0, track_max};
      REG_RING_PTR: read_value = {15'b0, ring_empty, ring_wr_ptr, ring_rd_ptr};
      REG_RING_DATA1: read_value = snapshot_valid ? ring_snap_data[63:32] : '0;
      REG_RING_DATA2: read_value = snapshot_valid ? ring_snap_data[95:64] : '0;
      REG_RING_DATA3: read_value = snapshot_valid ? ring_snap_data[127:96] : '0;
      REG_BIST: read_value = {22'b0, bist_running, bist_done, bist_fail};
      REG_IRQ_EN: read_value = {20'b0, irq_enable};
      default: read_value = '0;
    endcase
  end

  // Serve reads, waiting for the ring snapshot on RING_DATA0
  // The ring sits in the datapath, so a read while the datapath is held in reset returns zeros
  // and never waits for an acknowledge that cannot come.
  logic datapath_held;
  logic snapshot_wait;
  logic advance_armed;

  assign datapath_held = soft_rst_datapath | bist_running;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_data <= '0;
      time_high <= '0;
      snapshot_wait <= 1'b0;
      snapshot_valid <= 1'b0;
      advance_armed <= 1'b0;
      ring_snap_req <= 1'b0;
      ring_advance <= 1'b0;
    end else begin
      ring_snap_req <= 1'b0;
      ring_advance <= 1'b0;
      if (datapath_held) begin
        snapshot_valid <= 1'b0;
        advance_armed <= 1'b0;
      end
      if (snapshot_wait) begin
        if (datapath_held) begin
          snapshot_wait <= 1'b0;
          read_data <= '0;
        end else if (ring_snap_ack) begin
          snapshot_wait <= 1'b0;
          snapshot_valid <= 1'b1;
          advance_armed <= 1'b1;
          read_data <= ring_snap_data[31:0];
        end
      end else if (read_go) begin
        if (read_addr_core == REG_RING_DATA0) begin
          if (ring_empty || datapath_held) begin
            snapshot_valid <= 1'b0;
            advance_armed <= 1'b0;
            read_data <= '0;
          end else begin
            snapshot_wait <= 1'b1;
            ring_snap_req <= 1'b1;
          end
        end else begin
          read_data <= read_value;
        end
        if (read_addr_core == REG_TIME_LO) begin
          time_high <= slot_count[47:32];
        end
        if (read_addr_core == REG_RING_DATA3 && advance_armed && !datapath_held) begin
          ring_advance <= 1'b1;
          advance_armed <= 1'b0;
        end
      end
    end
  end

endmodule
