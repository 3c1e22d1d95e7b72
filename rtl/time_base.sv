// Sample time base

module time_base
  import helmsman_pkg::*;
(
  input  logic                     clk_sample,
  input  logic                     rst_n,
  input  logic                     pps_in,
  input  logic                     fifo_ready,

  // configuration and requests from the core domain
  input  logic                     cfg_enable,
  input  logic [INDEX_BITS-1:0]    cfg_slot_len,
  input  logic [INDEX_BITS-1:0]    cfg_int_len,
  input  logic [SLOT_BITS-1:0]     cfg_frame_slots,
  input  logic                     align_request,
  output logic                     align_acknowledge,
  input  logic                     adjust_request,
  input  logic signed [7:0]        adjust_value,
  output logic                     adjust_acknowledge,
  output logic                     pps_request,
  input  logic                     pps_acknowledge,
  output logic [COUNT_BITS-1:0]    pps_stamp,

  // position of the sample in the capture registers
  output logic                     running,
  output logic [SLOT_BITS-1:0]     slot,
  output logic [INDEX_BITS-1:0]    index,
  output logic                     first,
  output logic                     mid,
  output logic                     last_int,
  output logic                     integrate,
  output logic                     lead_wrap,
  output logic [LEAD_BITS-1:0]     lead_index,
  output logic [COUNT_BITS-1:0]    slot_start_count,
  output logic [15:0]              slot_start_frame
);

  logic                  enable_sync;
  logic                  started;
  logic                  align_sync;
  logic                  adjust_sync;
  logic                  pps_sync;
  logic                  pps_previous;
  logic                  pps_acknowledge_sync;

  logic [INDEX_BITS-1:0] slot_len;
  logic [INDEX_BITS-1:0] int_len;
  logic [SLOT_BITS-1:0]  frame_slots;
  logic signed [7:0]     adjust;
  logic                  adjust_armed;
  logic                  adjust_active;

  logic [15:0]           frame;
  logic [COUNT_BITS-1:0] sample_count;
  logic [COUNT_BITS-1:0] sample_count_next;

  logic                  start;
  logic                  pps_edge;
  logic                  align_now;
  logic                  restart;
  logic                  last_slot;
  logic [INDEX_BITS-1:0] slot_last_index;
  logic [INDEX_BITS-1:0] slot_remaining;
  logic                  slot_end;
  logic                  frame_end;
  logic                  frame_start;

  // Synchronize the core-domain levels and the PPS pin
  sync_cell u_sync_enable (
    .clk   (clk_sample),
    .rst_n (rst_n),
    .d     (cfg_enable),
    .q     (enable_sync)
  );

  sync_cell u_sync_align (
    .clk   (clk_sample),
    .rst_n (rst_n),
    .d     (align_request),
    .q     (align_sync)
  );

  sync_cell u_sync_adjust (
    .clk   (clk_sample),
    .rst_n (rst_n),
    .d     (adjust_request),
    .q     (adjust_sync)
  );

  sync_cell u_sync_pps (
    .clk   (clk_sample),
    .rst_n (rst_n),
    .d     (pps_in),
    .q     (pps_sync)
  );

  sync_cell u_sync_pps_acknowledge (
    .clk   (clk_sample),
    .rst_n (rst_n),
    .d     (pps_acknowledge),
    .q     (pps_acknowledge_sync)
  );

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      pps_previous <= 1'b0;
    end else begin
      started <= enable_sync && (started || fifo_ready);
      pps_previous <= pps_sync;
    end
  end

  // Start once the FIFO takes samples, so that the first frame after a sample path reset is received whole
  assign start = enable_sync && !started && fifo_ready;
  assign pps_edge = pps_sync && !pps_previous;

  // Take a PPS rise in the sample of the start as the alignment, so that the start is its one restart
  assign align_now = align_sync && !align_acknowledge && (running || start) && pps_edge;
  assign restart = start || align_now;

  // Take the slot and frame sizes when the time base is enabled; they are static while enabled
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      slot_len <= '0;
      int_len <= '0;
      frame_slots <= '0;
    end else if (start) begin
      slot_len <= cfg_slot_len;
      int_len <= cfg_int_len;
      frame_slots <= cfg_frame_slots;
    end
  end

  // Slot and frame ends; a frame size of zero stands for 128 slots
  assign last_slot = slot == frame_slots - 1'b1;
  assign slot_last_index = (adjust_active && last_slot) ? slot_len - 1'b1 + INDEX_BITS'(adjust) : slot_len - 1'b1;
  assign slot_end = index == slot_last_index;
  assign frame_end = slot_end && last_slot;
  assign frame_start = restart || (running && frame_end);

  // Frame wrap
  // The frame index wraps at 61,440, a multiple of 80 and of 1024, so that the message period
  // and the frame tags run on across the wrap.
  logic frame_last;

  assign frame_last = frame == 16'd61439;

  // Position counters
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      index <= '0;
      slot <= '0;
      frame <= '0;
    end else if (!enable_sync) begin
      running <= 1'b0;
      index <= '0;
      slot <= '0;
      frame <= '0;
    end else if (restart) begin
      running <= 1'b1;
      index <= '0;
      slot <= '0;
      frame <= '0;
    end else if (running) begin
      if (!slot_end) begin
        index <= index + 1'b1;
      end else begin
        index <= '0;
        if (last_slot) begin
          slot <= '0;
          frame <= frame_last ? '0 : frame + 1'b1;
        end else begin
          slot <= slot + 1'b1;
        end
      end
    end
  end

  // Sample flags
  assign first = index == '0;
  assign integrate = index < int_len;
  assign last_int = index == int_len - 1'b1;
  assign mid = index == {1'b0, int_len[INDEX_BITS-1:1]} - 1'b1;

  // Place the transmit lead in the next slot when it passes this slot's last index, adjusted or not
  assign slot_remaining = slot_last_index - index;
  assign lead_wrap = slot_remaining < INDEX_BITS'(TX_LEAD);
  assign lead_index = LEAD_BITS'(TX_LEAD - 1) - slot_remaining[LEAD_BITS-1:0];

  // Sample counter, all ones in reset so that the first captured sample is number zero
  assign sample_count_next = sample_count + 1'b1;

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '1;
    end else begin
      sample_count <= sample_count_next;
    end
  end

  // Slot start time, read by the core when the slot's first sample leaves the FIFO
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      slot_start_count <= '0;
      slot_start_frame <= '0;
    end else if (running && first) begin
      slot_start_count <= sample_count;
      slot_start_frame <= frame;
    end
  end

  // Frame adjustment: armed by the request, active over the next frame, acknowledged after its last slot
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      adjust <= '0;
      adjust_armed <= 1'b0;
      adjust_active <= 1'b0;
      adjust_acknowledge <= 1'b0;
    end else begin
      if (adjust_sync && !adjust_acknowledge && !adjust_armed && !adjust_active) begin
        adjust <= adjust_value;
        adjust_armed <= 1'b1;
      end else if (adjust_armed && frame_start) begin
        adjust_armed <= 1'b0;
        adjust_active <= 1'b1;
      end else if (adjust_active && running && frame_end && !restart) begin
        adjust_active <= 1'b0;
        adjust_acknowledge <= 1'b1;
      end else if (!adjust_sync) begin
        adjust_armed <= 1'b0;
        adjust_acknowledge <= 1'b0;
      end
    end
  end

  // PPS alignment: acknowledged at the restart, released when the request drops
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      align_acknowledge <= 1'b0;
    end else if (!align_sync) begin
      align_acknowledge <= 1'b0;
    end else if (align_now) begin
      align_acknowledge <= 1'b1;
    end
  end

  // PPS time stamp: the number of the sample captured at the edge that sees the synchronized rise
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      pps_stamp <= '0;
      pps_request <= 1'b0;
    end else if (pps_edge && !pps_request && !pps_acknowledge_sync) begin
      pps_stamp <= sample_count_next;
      pps_request <= 1'b1;
    end else if (pps_request && pps_acknowledge_sync) begin
      pps_request <= 1'b0;
    end
  end

endmodule
