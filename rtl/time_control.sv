// Time base requests, core side

module time_control
  import helmsman_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_n,

  // register port side
  input  logic                     frame_adj_req,
  input  logic signed [7:0]        frame_adj,
  output logic                     frame_adj_pending,
  output logic                     pps_align_done,
  output logic [COUNT_BITS-1:0]    pps_count,
  output logic                     pps_event,

  // sample domain side
  output logic                     adjust_request,
  output logic signed [7:0]        adjust_value,
  input  logic                     adjust_acknowledge,
  input  logic                     align_acknowledge,
  input  logic                     pps_request,
  output logic                     pps_acknowledge,
  input  logic [COUNT_BITS-1:0]    pps_stamp
);

  logic adjust_acknowledge_sync;
  logic align_acknowledge_sync;
  logic align_acknowledge_previous;
  logic pps_request_sync;

  sync_cell u_sync_adjust (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (adjust_acknowledge),
    .q     (adjust_acknowledge_sync)
  );

  sync_cell u_sync_align (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (align_acknowledge),
    .q     (align_acknowledge_sync)
  );

  sync_cell u_sync_pps (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (pps_request),
    .q     (pps_request_sync)
  );

  // Frame adjustment request, held with its value until acknowledged
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      adjust_request <= 1'b0;
      adjust_value <= '0;
    end else if (frame_adj_req && !frame_adj_pending) begin
      adjust_request <= 1'b1;
      adjust_value <= frame_adj;
    end else if (adjust_acknowledge_sync) begin
      adjust_request <= 1'b0;
    end
  end

  assign frame_adj_pending = adjust_request || adjust_acknowledge_sync;

  // Alignment done on the rising acknowledge
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      align_acknowledge_previous <= 1'b0;
      pps_align_done <= 1'b0;
    end else begin
      align_acknowledge_previous <= align_acknowledge_sync;
      pps_align_done <= align_acknowledge_sync && !align_acknowledge_previous;
    end
  end

  // Take the PPS stamp on the rising request; the stamp is held until the acknowledge returns
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pps_acknowledge <= 1'b0;
      pps_event <= 1'b0;
      pps_count <= '0;
    end else begin
      pps_acknowledge <= pps_request_sync;
      pps_event <= pps_request_sync && !pps_acknowledge;
      if (pps_request_sync && !pps_acknowledge) begin
        pps_count <= pps_stamp;
      end
    end
  end

endmodule
