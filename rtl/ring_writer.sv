// Measurement ring writer

module ring_writer
  import helmsman_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_n,

  // measurement record
  input  logic                    meas_valid,
  input  logic [PEER_BITS-1:0]    meas_peer,
  input  logic [15:0]             meas_frame,
  input  logic [31:0]             meas_slot_time,
  input  logic [31:0]             meas_code_range,
  input  logic [31:0]             meas_carr_range,
  input  logic                    meas_locked,
  input  logic                    meas_invalid,
  input  logic                    meas_report,

  // two-way result
  input  logic                    twoway_valid,
  input  logic [31:0]             twoway_diff,
  input  logic [31:0]             twoway_range,

  // ring memories
  output logic                    ring_men,
  output logic                    ring_wen,
  output logic [7:0]              ring_addr,
  output logic [127:0]            ring_wdata,
  input  logic [127:0]            ring_rdata,

  // readout
  input  logic                    ring_snap_req,
  output logic                    ring_snap_ack,
  output logic [127:0]            ring_snap_data,
  input  logic                    ring_advance,
  input  logic                    ring_overrun_clear,
  output logic [7:0]              ring_rd_ptr,
  output logic [7:0]              ring_wr_ptr,
  output logic                    ring_empty,
  output logic                    ring_overrun
);

  logic                   head_clk;
  logic                   body_clk;
  logic                   snap_clk;
  logic                   body_load;

  logic [PEER_BITS-1:0]   entry_peer;
  logic                   entry_kind;
  logic                   entry_locked;
  logic                   entry_invalid;
  logic                   entry_msg_ok;
  logic [15:0]            entry_frame;
  logic [31:0]            entry_slot_time;
  logic [31:0]            entry_word2;
  logic [31:0]            entry_word3;

  logic                   write_go;
  logic                   read_go;
  logic [8:0]             wr_ptr;
  logic [8:0]             rd_ptr;
  logic [8:0]             snap_ptr;
  logic                   full;
  logic                   advance;
  logic                   push;

  logic                   snap_req_prev;
  logic                   snap_pending;
  logic                   snap_edge;
  logic                   snap_busy;
  logic                   snap_request;
  logic                   read_stage1;
  logic                   read_stage2;

  // gate the entry and snapshot clocks
  assign body_load = meas_valid | twoway_valid;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (meas_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_body_gate (
    .clk         (clk),
    .enable      (body_load),
    .test_enable (scan_en),
    .gated_clk   (body_clk)
  );

  clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (read_stage2),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  // capture the record fields shared by both kinds
  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_peer <= '0;
      entry_locked <= 1'b0;
      entry_invalid <= 1'b0;
      entry_msg_ok <= 1'b0;
      entry_frame <= '0;
      entry_slot_time <= '0;
    end else begin
      entry_peer <= meas_peer;
      entry_locked <= meas_locked;
      entry_invalid <= meas_invalid;
      entry_msg_ok <= meas_report;
      entry_frame <= meas_frame;
      entry_slot_time <= meas_slot_time;
    end
  end

  // load words 2 and 3 for a measurement or a two-way entry
  always_ff @(posedge body_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_kind <= 1'b0;
      entry_word2 <= '0;
      entry_word3 <= '0;
    end else if (meas_valid) begin
      entry_kind <= 1'b0;
      entry_word2 <= meas_code_range;
      entry_word3 <= meas_carr_range;
    end else begin
      entry_kind <= 1'b1;
      entry_word2 <= twoway_diff;
      entry_word3 <= twoway_range;
    end
  end

  assign ring_wdata[31:26] = entry_peer;
  assign ring_wdata[25] = entry_kind;
  assign ring_wdata[24] = entry_locked;
  assign ring_wdata[23] = entry_invalid;
  assign ring_wdata[22] = entry_msg_ok;
  assign ring_wdata[21:16] = 6'b0;
  assign ring_wdata[15:0] = entry_frame;
  assign ring_wdata[63:32] = entry_slot_time;
  assign ring_wdata[95:64] = entry_word2;
  assign ring_wdata[127:96] = entry_word3;

  // write the entry in the cycle after it is loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_go <= 1'b0;
    end else begin
      write_go <= body_load;
    end
  end

  // ring occupancy
  assign full = (wr_ptr[7:0] == rd_ptr[7:0]) && (wr_ptr[8] != rd_ptr[8]);
  assign ring_empty = (wr_ptr == rd_ptr);
  assign advance = ring_advance && !ring_empty && (rd_ptr == snap_ptr);
  assign push = write_go && full && !advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      ring_overrun <= 1'b0;
    end else begin
      if (write_go) begin
        wr_ptr <= wr_ptr + 9'd1;
      end
      if (advance || push) begin
        rd_ptr <= rd_ptr + 9'd1;
      end
      if (push) begin
        ring_overrun <= 1'b1;
      end else if (ring_overrun_clear) begin
        ring_overrun <= 1'b0;
      end
    end
  end

  assign ring_wr_ptr = wr_ptr[7:0];
  assign ring_rd_ptr = rd_ptr[7:0];

  // accept a snapshot request on its rising edge
  assign snap_edge = ring_snap_req && !snap_req_prev;
  assign snap_busy = snap_pending || read_stage1 || read_stage2;
  assign snap_request = snap_pending || (snap_edge && !snap_busy);
  assign read_go = snap_request && !write_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_req_prev <= 1'b0;
      snap_pending <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      ring_snap_ack <= 1'b0;
    end else begin
      snap_req_prev <= ring_snap_req;
      snap_pending <= snap_request && write_go;
      read_stage1 <= read_go;
      read_stage2 <= read_stage1;
      ring_snap_ack <= read_stage2;
    end
  end

  // keep the address the snapshot was read from
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ptr <= '0;
    end else if (read_go) begin
      snap_ptr <= rd_ptr;
    end
  end

  // drive the memory port from registers, writer first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_men <= 1'b0;
      ring_wen <= 1'b0;
      ring_addr <= '0;
    end else begin
      ring_men <= write_go || read_go;
      ring_wen <= write_go;
      if (write_go) begin
        ring_addr <= wr_ptr[7:0];
      end else if (read_go) begin
        ring_addr <= rd_ptr[7:0];
      end
    end
  end

  // take the read data straight into the snapshot
  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_snap_data <= '0;
    end else begin
      ring_snap_data <= ring_rdata;
    end
  end

  // keep the entry until its write command has been issued
  assert property (@(posedge clk) disable iff (!rst_n) !(meas_valid && twoway_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(body_load && write_go));
  assert property (@(posedge clk) disable iff (!rst_n) !(write_go && read_go));

endmodule
