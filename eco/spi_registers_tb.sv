// Register block unit test

`timescale 1ns / 1ps

module spi_registers_tb;

  import helmsman_pkg::*;

  localparam real PERIOD = 10.0;

  logic clk_core;
  logic rst_core_n;
  logic write_toggle;
  logic [6:0] write_addr;
  logic [31:0] write_data;
  logic read_toggle;
  logic [6:0] read_addr;
  logic [31:0] read_data;
  logic frame_adj_pending;
  logic frame_adj_req;
  logic frame_adj_write;
  logic signed [7:0] frame_adj;
  logic ring_overrun_clear;
  logic soft_rst_sample;
  logic soft_rst_datapath;
  logic irq;

  spi_registers dut (
    .clk_core           (clk_core),
    .scan_en            (1'b0),
    .rst_core_n         (rst_core_n),
    .write_toggle       (write_toggle),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .read_toggle        (read_toggle),
    .read_addr          (read_addr),
    .read_data          (read_data),
    .cfg_enable         (),
    .cfg_tx_enable      (),
    .cfg_pps_align      (),
    .cfg_filter_enable  (),
    .cfg_host_msg       (),
    .soft_rst_sample    (soft_rst_sample),
    .soft_rst_datapath  (soft_rst_datapath),
    .bist_start         (),
    .cfg_node_id        (),
    .cfg_own_slot       (),
    .cfg_own_code       (),
    .cfg_slot_len       (),
    .cfg_int_len        (),
    .cfg_frame_slots    (),
    .frame_adj_req      (frame_adj_req),
    .frame_adj_write    (frame_adj_write),
    .frame_adj          (frame_adj),
    .cfg_peer_en        (),
    .cfg_code_freq      (),
    .cfg_carr_freq      (),
    .cfg_loop_gain      (),
    .cfg_acq            (),
    .cfg_filter_q       (),
    .cfg_filter_r       (),
    .cfg_steer_ctrl     (),
    .cfg_tx_msg         (),
    .pps_align_done     (1'b0),
    .frame_adj_pending  (frame_adj_pending),
    .time_lost          (1'b0),
    .tx_underrun        (1'b0),
    .pps_event          (1'b0),
    .pps_count          ('0),
    .slot_count         ('0),
    .offset_est         ('0),
    .drift_est          ('0),
    .code_steer         ('0),
    .carr_steer         ('0),
    .track_latency      ('0),
    .track_done         (1'b0),
    .tx_bit_index       ('0),
    .tx_msg_pending     (1'b0),
    .bist_running       (1'b0),
    .bist_done          (1'b0),
    .bist_fail          ('0),
    .ring_snap_req      (),
    .ring_snap_ack      (1'b0),
    .ring_snap_data     ('0),
    .ring_advance       (),
    .ring_overrun_clear (ring_overrun_clear),
    .ring_rd_ptr        ('0),
    .ring_wr_ptr        ('0),
    .ring_empty         (1'b1),
    .ring_overrun       (1'b0),
    .twoway_event       (1'b0),
    .irq                (irq)
  );

  int checks = 0;
  int errors = 0;

  // Core cycles are numbered by their starting rising edge
  // Inputs change and outputs are sampled at falling edges. A toggle that changes between two core edges is decoded
  // in the cycle that starts at the third edge after the change, and the FRAME_ADJ strobe follows a cycle later.
  longint cycle = 0;

  initial begin
    clk_core = 1'b0;
    forever #(PERIOD / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    cycle++;

  // Cycles of the latest FRAME_ADJ decode, strobe, STATUS clear (seen one cycle late on ring_overrun_clear), and
  // rise of irq
  longint decode_cycle = -1;
  longint strobe_cycle = -1;
  longint clear_cycle = -1;
  longint irq_cycle = -1;
  logic irq_previous = 1'b0;

  always @(negedge clk_core) begin
    if (frame_adj_write === 1'b1)
      decode_cycle = cycle;
    if (frame_adj_req === 1'b1)
      strobe_cycle = cycle;
    if (ring_overrun_clear === 1'b1)
      clear_cycle = cycle - 1;
    if (irq === 1'b1 && irq_previous !== 1'b1)
      irq_cycle = cycle;
    irq_previous = irq;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("spi_registers_tb: check failed: %s", message);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // One word, decoded three cycles after the toggle changes; the task returns once the interrupt has followed
  task automatic write_word(input logic [6:0] address, input logic [31:0] data);
    @(negedge clk_core);
    write_addr = address;
    write_data = data;
    write_toggle = ~write_toggle;
    cycles(8);
  endtask

  // Two words whose toggles change in consecutive cycles, so that the second is decoded in the cycle after the
  // first. Each word is held until the edge that takes it, the third after its toggle.
  task automatic write_pair(input logic [6:0] first_address, input logic [31:0] first_data,
                            input logic [6:0] second_address, input logic [31:0] second_data);
    @(negedge clk_core);
    write_addr = first_address;
    write_data = first_data;
    write_toggle = ~write_toggle;
    @(negedge clk_core);
    write_toggle = ~write_toggle;
    cycles(2);
    write_addr = second_address;
    write_data = second_data;
    cycles(6);
  endtask

  task automatic read_word(input logic [6:0] address, output logic [31:0] data);
    @(negedge clk_core);
    read_addr = address;
    read_toggle = ~read_toggle;
    cycles(6);
    data = read_data;
  endtask

  task automatic expect_word(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string name);
    logic [31:0] data;
    read_word(address, data);
    check((data & mask) === (expected & mask), $sformatf("%s reads %h, expected %h under mask %h", name, data, expected,
                                                         mask));
  endtask

  // A FRAME_ADJ write that the time control refuses: frame_adj_pending is high when its strobe comes
  task automatic refused_write(input logic [31:0] value);
    frame_adj_pending = 1'b1;
    write_word(REG_FRAME_ADJ, value);
    frame_adj_pending = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    rst_core_n = 1'b0;
    write_toggle = 1'b0;
    write_addr = '0;
    write_data = '0;
    read_toggle = 1'b0;
    read_addr = '0;
    frame_adj_pending = 1'b0;
    cycles(3);
    rst_core_n = 1'b1;
    cycles(3);

    $display("spi_registers_tb: reset values");
    expect_word(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after rst_n");
    expect_word(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h0, "IRQ_EN after rst_n");
    check(irq === 1'b0, "irq after rst_n");

    $display("spi_registers_tb: IRQ_EN bit 11 read back");
    write_word(REG_IRQ_EN, 32'hFFFF_FFFF);
    expect_word(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h0000_0FFF, "IRQ_EN after writing all ones");
    write_word(REG_IRQ_EN, 32'h0000_0800);
    expect_word(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h0000_0800, "IRQ_EN after writing bit 11");
    check(irq === 1'b0, "irq with IRQ_EN bit 11 set and STATUS bit 11 clear");

    $display("spi_registers_tb: a FRAME_ADJ write while nothing is pending is taken");
    write_word(REG_FRAME_ADJ, 32'h0000_0012);
    check(strobe_cycle == decode_cycle + 1, $sformatf("FRAME_ADJ strobe in cycle %0d, decode in %0d", strobe_cycle,
                                                       decode_cycle));
    expect_word(REG_STATUS, 32'h800, 32'h0, "STATUS bit 11 after a write that was taken");
    expect_word(REG_FRAME_ADJ, 32'hFFFF_FFFF, 32'h0000_0012, "FRAME_ADJ after a write that was taken");

    $display("spi_registers_tb: a refused write sets STATUS bit 11 in the cycle after its strobe");
    irq_cycle = -1;
    refused_write(32'h0000_00F3);
    check(irq_cycle == strobe_cycle + 2, $sformatf("irq rose in cycle %0d, the refused strobe was in cycle %0d", irq_cycle,
                                                    strobe_cycle));
    expect_word(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_0800, "STATUS after a refused write");
    expect_word(REG_FRAME_ADJ, 32'hFFFF_FFFF, 32'h0000_00F3, "FRAME_ADJ after a refused write");
    check(frame_adj === -8'sd13, $sformatf("frame_adj %0d after a refused write of -13", frame_adj));

    $display("spi_registers_tb: STATUS bit 11 holds");
    cycles(50);
    write_word(REG_STATUS, 32'hFFFF_F7FF);
    write_word(REG_FRAME_ADJ, 32'h0000_0001);
    write_word(REG_CTRL, 32'h0000_0018);
    check(soft_rst_sample === 1'b1 && soft_rst_datapath === 1'b1, "CTRL soft resets set");
    write_word(REG_CTRL, 32'h0000_0000);
    expect_word(REG_STATUS, 32'h800, 32'h800,
                "STATUS bit 11 after a write of 1 to every other bit, a write that was taken and both soft resets");
    check(irq === 1'b1, "irq with STATUS bit 11 and IRQ_EN bit 11 set");

    $display("spi_registers_tb: the interrupt enable");
    write_word(REG_IRQ_EN, 32'h0000_07FF);
    check(irq === 1'b0, "irq with IRQ_EN bit 11 clear and every other bit set");
    write_word(REG_IRQ_EN, 32'h0000_0800);
    check(irq === 1'b1, "irq with IRQ_EN bit 11 set again");

    $display("spi_registers_tb: a write of 1 to bit 11 clears it");
    write_word(REG_STATUS, 32'h0000_0800);
    expect_word(REG_STATUS, 32'h800, 32'h0, "STATUS bit 11 after its clearing write");
    check(irq === 1'b0, "irq after clearing STATUS bit 11");

    // Build a STATUS clear in the cycle of a refused strobe, which the ports cannot do
    // At the ports the clear is a second SPI transfer, decoded some 290 core cycles after the write. The STATUS
    // write carries bit 1 as well, so that ring_overrun_clear shows the cycle in which it is decoded.
    $display("spi_registers_tb: a clear in the cycle of a refused strobe loses to it");
    refused_write(32'h0000_0021);
    frame_adj_pending = 1'b1;
    write_pair(REG_FRAME_ADJ, 32'h0000_0022, REG_STATUS, 32'h0000_0802);
    frame_adj_pending = 1'b0;
    check(clear_cycle == strobe_cycle && strobe_cycle > 0,
          $sformatf("STATUS clear decoded in cycle %0d, FRAME_ADJ strobe in cycle %0d", clear_cycle, strobe_cycle));
    read_word(REG_STATUS, data);
    check(data[11] === 1'b1,
          $sformatf("a clear of STATUS bit 11 won over a refusal in the same cycle: STATUS reads %h", data));
    check(irq === 1'b1, "irq after a clear and a refusal in the same cycle");
    expect_word(REG_FRAME_ADJ, 32'hFFFF_FFFF, 32'h0000_0022, "FRAME_ADJ after a refused write");

    $display("spi_registers_tb: a clear in the cycle of a strobe that is taken clears bit 11");
    write_pair(REG_FRAME_ADJ, 32'h0000_0023, REG_STATUS, 32'h0000_0802);
    check(clear_cycle == strobe_cycle, $sformatf("STATUS clear decoded in cycle %0d, FRAME_ADJ strobe in cycle %0d",
                                                 clear_cycle, strobe_cycle));
    expect_word(REG_STATUS, 32'h800, 32'h0, "STATUS bit 11 after a clear in the cycle of a strobe that was taken");

    $display("spi_registers_tb: a refusal in the cycle of a write of 1 to the other bits sets bit 11");
    frame_adj_pending = 1'b1;
    write_pair(REG_FRAME_ADJ, 32'h0000_0024, REG_STATUS, 32'hFFFF_F7FF);
    frame_adj_pending = 1'b0;
    expect_word(REG_STATUS, 32'h800, 32'h800, "STATUS bit 11 after a refusal in the cycle of a write to the other bits");

    $display("spi_registers_tb: rst_n clears bit 11 and IRQ_EN");
    write_word(REG_IRQ_EN, 32'h0000_0FFF);
    check(irq === 1'b1, "irq before rst_n");
    // rst_n also clears the toggles of the SPI shift logic
    @(negedge clk_core);
    rst_core_n = 1'b0;
    write_toggle = 1'b0;
    read_toggle = 1'b0;
    #1.0;
    check(irq === 1'b0, "irq during rst_n");
    cycles(2);
    rst_core_n = 1'b1;
    cycles(2);
    expect_word(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after rst_n");
    expect_word(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h0, "IRQ_EN after rst_n");
    expect_word(REG_FRAME_ADJ, 32'hFFFF_FFFF, 32'h0, "FRAME_ADJ after rst_n");

    $display("spi_registers_tb: %0d checks, %0d failed", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("spi_registers_tb: BENCH FAIL, %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
