// Two-way range difference

module twoway_difference
  import helmsman_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_n,
  input  logic [PEER_BITS-1:0]    cfg_node_id,

  // measurement record
  input  logic                    meas_valid,
  input  logic [31:0]             meas_held_range,
  input  logic [9:0]              meas_held_tag,
  input  logic                    meas_held_valid,
  input  logic                    meas_report,
  input  logic [7:0]              meas_report_addr,

  // report memory, port B
  output logic                    rpt_b_men,
  output logic                    rpt_b_ren,
  output logic [7:0]              rpt_b_addr,
  // The reserved field [47:33] of a report is not checked.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]             rpt_b_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // result
  output logic                    twoway_valid,
  output logic signed [31:0]      twoway_diff,
  output logic [31:0]             twoway_range
);

  logic                   held_clk;
  logic                   report_clk;
  logic                   diff_clk;
  logic                   read_request;

  logic [31:0]            held_range;
  logic [9:0]             held_tag;
  logic                   held_valid;
  logic                   read_stage1;
  logic                   compare_stage;
  logic [PEER_BITS-1:0]   report_addressee;
  logic [9:0]             report_tag;
  logic                   report_range_valid;
  logic [31:0]            report_range;
  logic                   report_match;

  assign read_request = meas_valid && meas_report;

  // gate the record, report and difference clocks
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (meas_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  clock_gate u_report_gate (
    .clk         (clk),
    .enable      (read_stage1),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  clock_gate u_diff_gate (
    .clk         (clk),
    .enable      (compare_stage),
    .test_enable (scan_en),
    .gated_clk   (diff_clk)
  );

  // hold the range and tag this node measured
  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_range <= '0;
      held_tag <= '0;
      held_valid <= 1'b0;
    end else begin
      held_range <= meas_held_range;
      held_tag <= meas_held_tag;
      held_valid <= meas_held_valid;
    end
  end

  // read the report entry through port B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_b_men <= 1'b0;
      rpt_b_ren <= 1'b0;
      rpt_b_addr <= '0;
      read_stage1 <= 1'b0;
      compare_stage <= 1'b0;
    end else begin
      rpt_b_men <= read_request;
      rpt_b_ren <= read_request;
      if (read_request) begin
        rpt_b_addr <= meas_report_addr;
      end
      read_stage1 <= rpt_b_men;
      compare_stage <= read_stage1;
    end
  end

  // take the read data straight into registers, without the zero field
  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_addressee <= '0;
      report_tag <= '0;
      report_range_valid <= 1'b0;
      report_range <= '0;
    end else begin
      report_addressee <= rpt_b_rdata[63:58];
      report_tag <= rpt_b_rdata[57:48];
      report_range_valid <= rpt_b_rdata[32];
      report_range <= rpt_b_rdata[31:0];
    end
  end

  // match addressee, frame tag and both range-valid flags
  assign report_match = (report_addressee == cfg_node_id) && (report_tag == held_tag) && report_range_valid && held_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twoway_valid <= 1'b0;
    end else begin
      twoway_valid <= compare_stage && report_match;
    end
  end

  // form the difference alone in its stage
  always_ff @(posedge diff_clk or negedge rst_n) begin
    if (!rst_n) begin
      twoway_diff <= '0;
    end else begin
      twoway_diff <= held_range - report_range;
    end
  end

  assign twoway_range = report_range;

  // port B reads only at the tracking update's done strobe
  assert property (@(posedge clk) disable iff (!rst_n) !rpt_b_men || $past(meas_valid && meas_report));
  assert property (@(posedge clk) disable iff (!rst_n) !(meas_valid && (rpt_b_men || read_stage1 || compare_stage || twoway_valid)));

endmodule
