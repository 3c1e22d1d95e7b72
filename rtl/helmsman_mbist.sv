// Memory BIST controller

module helmsman_mbist
  import helmsman_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                scan_en,
  input  logic                                rst_core_n,
  input  logic                                bist_mode,
  input  logic                                bist_start,
  output logic                                bist_running,
  output logic                                bist_done,
  output logic [7:0]                          bist_fail,

  // BIST ports, one per memory: 0..3 loop, 4..5 ring, 6..7 report
  output logic [7:0]                          mem_bist_en,
  output logic [7:0]                          mem_bist_men,
  output logic [7:0]                          mem_bist_wen,
  output logic [7:0]                          mem_bist_ren,
  output logic [7:0]                          mem_bist_addr,
  output logic [63:0]                         mem_bist_din,
  input  logic [7:0][63:0]                    mem_bist_dout,

  // port B of the two-port memories, read pass
  output logic                                rpt_b_bist_en,
  output logic                                rpt_b_bist_ren,
  output logic [7:0]                          rpt_b_bist_addr,
  input  logic [1:0][31:0]                    rpt_b_bist_dout
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    FENCE_IN,
    RUN,
    DRAIN,
    FENCE_OUT
  } state_t;

  // March elements: 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0,
  // then on the report memories 6 write pattern on A, 7 read pattern on B, 8 w0 on A
  localparam logic [3:0] LAST_ELEMENT = 4'd8;
  localparam logic [7:0] LOOP_MEMORIES = 8'b0000_1111;
  localparam logic [7:0] REPORT_MEMORIES = 8'b1100_0000;

  state_t state;
  logic [2:0] wait_count;
  logic [3:0] element;
  logic [7:0] addr;
  logic second_op;
  logic mode_seen;
  logic start;

  // Start on a rising edge of the bist_mode pin or on the register strobe
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mode_seen <= 1'b0;
    end else begin
      mode_seen <= bist_mode;
    end
  end

  assign start = (bist_mode & ~mode_seen) | bist_start;

  // Decode the current element
  logic two_ops;
  logic going_down;
  logic op_write;
  logic op_value;
  logic on_port_b;
  logic report_only;
  logic last_op;
  logic last_addr;

  always_comb begin
    two_ops = (element >= 4'd1) && (element <= 4'd4);
    going_down = (element == 4'd3) || (element == 4'd4);
    on_port_b = element == 4'd7;
    report_only = element >= 4'd6;
    op_write = 1'b0;
    op_value = 1'b0;
    case (element)
      4'd0: op_write = 1'b1;
      4'd1: begin
        op_write = second_op;
        op_value = second_op;
      end
      4'd2: begin
        op_write = second_op;
        op_value = ~second_op;
      end
      4'd3: begin
        op_write = second_op;
        op_value = second_op;
      end
      4'd4: begin
        op_write = second_op;
        op_value = ~second_op;
      end
      4'd6: op_write = 1'b1;
      4'd8: op_write = 1'b1;
      default: op_write = 1'b0;
    endcase
    last_op = ~two_ops | second_op;
    last_addr = going_down ? (addr == 8'd0) : (addr == 8'd255);
  end

  // Sequence the test
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      addr <= '0;
      second_op <= 1'b0;
      bist_running <= 1'b0;
      bist_done <= 1'b0;
      mem_bist_en <= '0;
      rpt_b_bist_en <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETTLE;
            wait_count <= '1;
            bist_running <= 1'b1;
            bist_done <= 1'b0;
          end
        end
        SETTLE: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == '0) begin
            state <= FENCE_IN;
            wait_count <= '1;
            mem_bist_en <= '1;
            rpt_b_bist_en <= 1'b1;
          end
        end
        FENCE_IN: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == '0) begin
            state <= RUN;
            element <= '0;
            addr <= '0;
            second_op <= 1'b0;
          end
        end
        RUN: begin
          second_op <= two_ops & ~second_op;
          if (last_op) begin
            if (last_addr) begin
              element <= element + 4'd1;
              addr <= (element == 4'd2 || element == 4'd3) ? 8'd255 : 8'd0;
              if (element == LAST_ELEMENT) begin
                state <= DRAIN;
                wait_count <= '1;
              end
            end else if (going_down) begin
              addr <= addr - 8'd1;
            end else begin
              addr <= addr + 8'd1;
            end
          end
        end
        DRAIN: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == '0) begin
            state <= FENCE_OUT;
            wait_count <= '1;
            mem_bist_en <= '0;
            rpt_b_bist_en <= 1'b0;
          end
        end
        FENCE_OUT: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == '0) begin
            state <= IDLE;
            bist_running <= 1'b0;
            bist_done <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Register the memory operation
  logic issue;
  logic [7:0] op_select;
  logic expect_value;

  assign issue = state == RUN;

  always_comb begin
    op_select = '0;
    if (issue && !on_port_b) begin
      op_select = report_only ? REPORT_MEMORIES : 8'hFF;
      if (addr[7:6] != 2'b00) begin
        op_select = op_select & ~LOOP_MEMORIES;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mem_bist_men <= '0;
      mem_bist_wen <= '0;
      mem_bist_ren <= '0;
      mem_bist_addr <= '0;
      mem_bist_din <= '0;
      rpt_b_bist_ren <= 1'b0;
      rpt_b_bist_addr <= '0;
      expect_value <= 1'b0;
    end else begin
      mem_bist_men <= op_select;
      mem_bist_wen <= {8{op_write}};
      mem_bist_ren <= {8{~op_write}};
      mem_bist_addr <= addr;
      rpt_b_bist_ren <= issue & on_port_b;
      rpt_b_bist_addr <= addr;
      expect_value <= op_value;
      if (element == 4'd6) begin
        mem_bist_din <= {2{addr, ~addr, addr, ~addr}};
      end else begin
        mem_bist_din <= {64{op_value}};
      end
    end
  end

  // Follow each read to its data
  logic [7:0] check_a_1;
  logic [7:0] check_a_2;
  logic check_b_1;
  logic check_b_2;
  logic expect_1;
  logic expect_2;
  logic [7:0] addr_1;
  logic [7:0] addr_2;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      check_a_1 <= '0;
      check_a_2 <= '0;
      check_b_1 <= 1'b0;
      check_b_2 <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
      addr_1 <= '0;
      addr_2 <= '0;
    end else begin
      check_a_1 <= mem_bist_men & mem_bist_ren;
      check_a_2 <= check_a_1;
      check_b_1 <= rpt_b_bist_ren;
      check_b_2 <= check_b_1;
      expect_1 <= expect_value;
      expect_2 <= expect_1;
      addr_1 <= mem_bist_addr;
      addr_2 <= addr_1;
    end
  end

  // Capture read data beside the macros, only while the test runs
  logic capture_clk;
  logic [5:0][63:0] wide_data;
  logic [1:0][31:0] report_a_data;
  logic [1:0][31:0] report_b_data;
  logic unused_upper_report_bits;

  clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (bist_running),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wide_data <= '0;
      report_a_data <= '0;
      report_b_data <= '0;
    end else begin
      wide_data <= mem_bist_dout[5:0];
      report_a_data[0] <= mem_bist_dout[6][31:0];
      report_a_data[1] <= mem_bist_dout[7][31:0];
      report_b_data <= rpt_b_bist_dout;
    end
  end

  assign unused_upper_report_bits = ^{mem_bist_dout[6][63:32], mem_bist_dout[7][63:32]};

  // Compare against the expected data
  logic [31:0] pattern;
  logic [7:0] mismatch;

  assign pattern = {addr_2, ~addr_2, addr_2, ~addr_2};

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      mismatch[k] = check_a_2[k] & (|(wide_data[k] ^ {64{expect_2}}));
    end
    for (int j = 0; j < 2; j++) begin
      mismatch[6 + j] = (check_a_2[6 + j] & (|(report_a_data[j] ^ {32{expect_2}})))
                      | (check_b_2 & (|(report_b_data[j] ^ pattern)));
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_fail <= '0;
    end else if (start && state == IDLE) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
