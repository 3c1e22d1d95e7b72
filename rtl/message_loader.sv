// Transmit message loader

module message_loader
  import helmsman_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_n,

  // configuration
  input  logic [63:0]             cfg_peer_en,
  input  logic [PEER_BITS-1:0]    cfg_node_id,
  input  logic                    cfg_host_msg,
  input  logic [63:0]             cfg_tx_msg,

  // frame timing
  input  logic                    smp_valid,
  input  logic                    smp_first,
  input  logic [SLOT_BITS-1:0]    smp_slot,
  input  logic [15:0]             cur_frame,

  // measurement record
  input  logic                    meas_valid,
  input  logic [PEER_BITS-1:0]    meas_peer,
  input  logic [15:0]             meas_frame,
  input  logic [31:0]             meas_code_range,
  input  logic                    meas_locked,
  input  logic                    meas_invalid,

  // next transmit message
  output logic                    msg_load,
  output logic [63:0]             msg_data
);

  // Residue of a frame index modulo 5. Because 16 = 1 (mod 5), the four
  // nibbles are summed and the sum (0..60) is folded down.
  function automatic logic [2:0] residue5(input logic [15:0] value);
    logic [5:0] sum;
    logic [4:0] fold;
    sum = {2'b00, value[3:0]} + {2'b00, value[7:4]} + {2'b00, value[11:8]} + {2'b00, value[15:12]};
    fold = {3'b000, sum[5:4]} + {1'b0, sum[3:0]};
    if (fold >= 5'd15) begin
      residue5 = 3'(fold - 5'd15);
    end else if (fold >= 5'd10) begin
      residue5 = 3'(fold - 5'd10);
    end else if (fold >= 5'd5) begin
      residue5 = 3'(fold - 5'd5);
    end else begin
      residue5 = fold[2:0];
    end
  endfunction

  logic                   frame_first;
  logic                   start_stage1;
  logic                   start_stage2;
  logic                   start_stage3;
  logic [15:0]            frame;
  logic                   frame_is_load;
  logic                   frame_is_scan;
  logic [9:0]             previous_tag;
  logic                   load_now;
  logic                   scan_start;

  logic                   scan_active;
  logic [PEER_BITS-1:0]   scan_peer;
  logic [PEER_BITS-1:0]   scan_count;
  logic                   scan_hit;
  logic [PEER_BITS-1:0]   last_peer;
  logic [PEER_BITS-1:0]   target_peer;
  logic                   target_valid;

  logic                   record_last_frame;
  logic                   capture;
  logic                   capture_clk;
  logic [31:0]            capture_range;
  logic [9:0]             capture_tag;
  logic                   capture_valid;

  logic                   message_clk;
  logic [PEER_BITS-1:0]   addressee;
  logic [9:0]             message_tag;

  // detect the first sample of a frame
  assign frame_first = smp_valid && smp_first && (smp_slot == '0);

  // Sample the frame index one cycle after the first sample, so that it
  // holds the new frame whether it changes with that sample or after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_stage1 <= 1'b0;
      start_stage2 <= 1'b0;
      start_stage3 <= 1'b0;
      frame <= '0;
    end else begin
      start_stage1 <= frame_first;
      start_stage2 <= start_stage1;
      start_stage3 <= start_stage2;
      if (start_stage1) begin
        frame <= cur_frame;
      end
    end
  end

  // classify the frame modulo 80
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_is_load <= 1'b0;
      frame_is_scan <= 1'b0;
      previous_tag <= '0;
    end else if (start_stage2) begin
      frame_is_load <= (frame[3:0] == 4'd0) && (residue5(frame) == 3'd0);
      frame_is_scan <= (frame[3:0] == 4'd14) && (residue5(frame) == 3'd3);
      previous_tag <= frame[9:0] - 10'd1;
    end
  end

  assign load_now = start_stage3 && frame_is_load;
  assign scan_start = start_stage3 && frame_is_scan;

  // choose the next enabled peer after the last one, one candidate a cycle
  assign scan_hit = cfg_peer_en[scan_peer] && (scan_peer != cfg_node_id);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_peer <= '0;
      scan_count <= '0;
      last_peer <= '1;
      target_peer <= '0;
      target_valid <= 1'b0;
    end else if (scan_start) begin
      scan_active <= 1'b1;
      scan_peer <= last_peer + 1'b1;
      scan_count <= '0;
      target_valid <= 1'b0;
    end else if (scan_active) begin
      if (scan_hit) begin
        scan_active <= 1'b0;
        last_peer <= scan_peer;
        target_peer <= scan_peer;
        target_valid <= 1'b1;
      end else if (scan_count == '1) begin
        scan_active <= 1'b0;
      end else begin
        scan_peer <= scan_peer + 1'b1;
        scan_count <= scan_count + 1'b1;
      end
    end else if (load_now) begin
      target_valid <= 1'b0;
    end
  end

  // capture the addressee's range from its record in the frame before the load
  assign record_last_frame = (meas_frame[3:0] == 4'd15) && (residue5(meas_frame) == 3'd4);
  assign capture = meas_valid && target_valid && !load_now && (meas_peer == target_peer) && meas_locked && !meas_invalid && record_last_frame;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_range <= '0;
      capture_tag <= '0;
    end else begin
      capture_range <= meas_code_range;
      capture_tag <= meas_frame[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (scan_start || load_now) begin
      capture_valid <= 1'b0;
    end else if (capture) begin
      capture_valid <= 1'b1;
    end
  end

  // assemble the message, addressed to this node itself when no peer was chosen
  assign addressee = target_valid ? target_peer : cfg_node_id;
  assign message_tag = capture_valid ? capture_tag : previous_tag;

  clock_gate u_message_gate (
    .clk         (clk),
    .enable      (load_now),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  always_ff @(posedge message_clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_data <= '0;
    end else if (cfg_host_msg) begin
      msg_data <= cfg_tx_msg;
    end else begin
      msg_data[63:58] <= addressee;
      msg_data[57:48] <= message_tag;
      msg_data[47:33] <= '0;
      msg_data[32] <= capture_valid;
      msg_data[31:0] <= capture_valid ? capture_range : 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_load <= 1'b0;
    end else begin
      msg_load <= load_now;
    end
  end

  // a scan ends long before the next frame starts
  assert property (@(posedge clk) disable iff (!rst_n) !(scan_active && start_stage3));

endmodule
