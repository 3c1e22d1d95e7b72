// Two-state clock Kalman filter

module kalman_filter
  import helmsman_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     rst_n,

  // configuration
  input  logic [31:0]              cfg_filter_q,
  input  logic [31:0]              cfg_filter_r,
  input  logic [31:0]              cfg_steer_ctrl,
  input  logic [INDEX_BITS-1:0]    cfg_slot_len,
  input  logic [SLOT_BITS-1:0]     cfg_frame_slots,

  // frame prediction with the code steering applied over the frame (2^-24 chip)
  input  logic                     predict_request,
  input  logic signed [43:0]       applied_steer,

  // two-way difference
  input  logic                     diff_valid,
  input  logic signed [31:0]       diff_value,

  // estimates and steering words
  output logic signed [31:0]       offset_est,
  output logic signed [31:0]       drift_est,
  output logic                     steer_valid,
  output logic signed [31:0]       steer_code,
  output logic [31:0]              steer_carr
);

  // Sequencer states in program order
  localparam logic [6:0] IDLE          = 7'd0;
  localparam logic [6:0] PR_X0_LOAD    = 7'd1;
  localparam logic [6:0] PR_X1_ADD     = 7'd2;
  localparam logic [6:0] PR_X0_SAT     = 7'd3;
  localparam logic [6:0] PR_U_SUB      = 7'd4;
  localparam logic [6:0] PR_X0_RESAT   = 7'd5;
  localparam logic [6:0] PR_X0_WAIT    = 7'd6;
  localparam logic [6:0] PR_X0_STORE   = 7'd7;
  localparam logic [6:0] PR_P00_CROSS  = 7'd8;
  localparam logic [6:0] PR_P00_DRIFT  = 7'd9;
  localparam logic [6:0] PR_P00_NOISE  = 7'd10;
  localparam logic [6:0] PR_P00_CLAMP  = 7'd11;
  localparam logic [6:0] PR_P00_WAIT   = 7'd12;
  localparam logic [6:0] PR_P00_STORE  = 7'd13;
  localparam logic [6:0] PR_P01_DRIFT  = 7'd14;
  localparam logic [6:0] PR_P01_SAT    = 7'd15;
  localparam logic [6:0] PR_P01_WAIT   = 7'd16;
  localparam logic [6:0] PR_P01_STORE  = 7'd17;
  localparam logic [6:0] PR_P11_NOISE  = 7'd18;
  localparam logic [6:0] PR_P11_CLAMP  = 7'd19;
  localparam logic [6:0] PR_P11_WAIT   = 7'd20;
  localparam logic [6:0] PR_P11_STORE  = 7'd21;
  localparam logic [6:0] UP_Y_CLEAR    = 7'd22;
  localparam logic [6:0] UP_Y_SUB      = 7'd23;
  localparam logic [6:0] UP_X0_SUB     = 7'd24;
  localparam logic [6:0] UP_R_SAT      = 7'd25;
  localparam logic [6:0] UP_R_WAIT     = 7'd26;
  localparam logic [6:0] UP_R_STORE    = 7'd27;
  localparam logic [6:0] UP_S_ADD      = 7'd28;
  localparam logic [6:0] UP_S_WAIT     = 7'd29;
  localparam logic [6:0] UP_S_STORE    = 7'd30;
  localparam logic [6:0] UP_K0_START   = 7'd31;
  localparam logic [6:0] UP_K0_WAIT    = 7'd32;
  localparam logic [6:0] UP_P01_LOAD   = 7'd33;
  localparam logic [6:0] UP_P01_WAIT   = 7'd34;
  localparam logic [6:0] UP_P01_ABS    = 7'd35;
  localparam logic [6:0] UP_P01_SETTLE = 7'd36;
  localparam logic [6:0] UP_K1_START   = 7'd37;
  localparam logic [6:0] UP_K1_WAIT    = 7'd38;
  localparam logic [6:0] UP_X0_MUL     = 7'd39;
  localparam logic [6:0] UP_X0_MWAIT   = 7'd40;
  localparam logic [6:0] UP_X0_LOAD    = 7'd41;
  localparam logic [6:0] UP_X0_ADD     = 7'd42;
  localparam logic [6:0] UP_X0_SAT     = 7'd43;
  localparam logic [6:0] UP_X0_WAIT    = 7'd44;
  localparam logic [6:0] UP_X0_STORE   = 7'd45;
  localparam logic [6:0] UP_X1_MUL     = 7'd46;
  localparam logic [6:0] UP_X1_MWAIT   = 7'd47;
  localparam logic [6:0] UP_X1_LOAD    = 7'd48;
  localparam logic [6:0] UP_X1_ADD     = 7'd49;
  localparam logic [6:0] UP_X1_SAT     = 7'd50;
  localparam logic [6:0] UP_X1_WAIT    = 7'd51;
  localparam logic [6:0] UP_X1_STORE   = 7'd52;
  localparam logic [6:0] UP_P11_MUL    = 7'd53;
  localparam logic [6:0] UP_P11_MWAIT  = 7'd54;
  localparam logic [6:0] UP_P11_LOAD   = 7'd55;
  localparam logic [6:0] UP_P11_SUB    = 7'd56;
  localparam logic [6:0] UP_P11_CLAMP  = 7'd57;
  localparam logic [6:0] UP_P11_WAIT   = 7'd58;
  localparam logic [6:0] UP_P11_STORE  = 7'd59;
  localparam logic [6:0] UP_P00_MUL    = 7'd60;
  localparam logic [6:0] UP_P00_MWAIT  = 7'd61;
  localparam logic [6:0] UP_P00_LOAD   = 7'd62;
  localparam logic [6:0] UP_P00_SUB    = 7'd63;
  localparam logic [6:0] UP_P00_CLAMP  = 7'd64;
  localparam logic [6:0] UP_P00_WAIT   = 7'd65;
  localparam logic [6:0] UP_P00_STORE  = 7'd66;
  localparam logic [6:0] UP_P01_MUL    = 7'd67;
  localparam logic [6:0] UP_P01_MWAIT  = 7'd68;
  localparam logic [6:0] UP_P01_RELOAD = 7'd69;
  localparam logic [6:0] UP_P01_SUB    = 7'd70;
  localparam logic [6:0] UP_P01_SAT    = 7'd71;
  localparam logic [6:0] UP_P01_STALL  = 7'd72;
  localparam logic [6:0] UP_P01_STORE  = 7'd73;
  localparam logic [6:0] ST_N_MUL      = 7'd74;
  localparam logic [6:0] ST_N_MWAIT    = 7'd75;
  localparam logic [6:0] ST_NUM_LOAD   = 7'd76;
  localparam logic [6:0] ST_NUM_SHIFT  = 7'd77;
  localparam logic [6:0] ST_NUM_ADD    = 7'd78;
  localparam logic [6:0] ST_NUM_WAIT   = 7'd79;
  localparam logic [6:0] ST_NUM_ABS    = 7'd80;
  localparam logic [6:0] ST_NUM_SETTLE = 7'd81;
  localparam logic [6:0] ST_DIV_START  = 7'd82;
  localparam logic [6:0] ST_DIV_WAIT   = 7'd83;
  localparam logic [6:0] ST_CODE_LOAD  = 7'd84;
  localparam logic [6:0] ST_CODE_SIGN  = 7'd85;
  localparam logic [6:0] ST_CODE_WAIT  = 7'd86;
  localparam logic [6:0] ST_CARR_MUL   = 7'd87;
  localparam logic [6:0] ST_CARR_MWAIT = 7'd88;

  // Arithmetic operations, executed the cycle after issue
  localparam logic [3:0] OP_NOP    = 4'd0;
  localparam logic [3:0] OP_LOAD   = 4'd1;
  localparam logic [3:0] OP_ADD    = 4'd2;
  localparam logic [3:0] OP_SUB    = 4'd3;
  localparam logic [3:0] OP_NEG    = 4'd4;
  localparam logic [3:0] OP_SAT40  = 4'd5;
  localparam logic [3:0] OP_SAT32  = 4'd6;
  localparam logic [3:0] OP_CLAMPU = 4'd7;
  localparam logic [3:0] OP_SHIFT  = 4'd8;

  // Operand sources
  localparam logic [4:0] SRC_ZERO    = 5'd0;
  localparam logic [4:0] SRC_X0      = 5'd1;
  localparam logic [4:0] SRC_X1      = 5'd2;
  localparam logic [4:0] SRC_APPLIED = 5'd3;
  localparam logic [4:0] SRC_P00     = 5'd4;
  localparam logic [4:0] SRC_P01_S5  = 5'd5;
  localparam logic [4:0] SRC_P11_S12 = 5'd6;
  localparam logic [4:0] SRC_Q0      = 5'd7;
  localparam logic [4:0] SRC_P01     = 5'd8;
  localparam logic [4:0] SRC_P11_S6  = 5'd9;
  localparam logic [4:0] SRC_P11     = 5'd10;
  localparam logic [4:0] SRC_Q1      = 5'd11;
  localparam logic [4:0] SRC_DIFF    = 5'd12;
  localparam logic [4:0] SRC_R       = 5'd13;
  localparam logic [4:0] SRC_PROD20  = 5'd14;
  localparam logic [4:0] SRC_PROD14  = 5'd15;
  localparam logic [4:0] SRC_STEP    = 5'd16;

  // Multiplier and divider operand sets
  localparam logic [2:0] MUL_K0_R    = 3'd0;
  localparam logic [2:0] MUL_K1_R    = 3'd1;
  localparam logic [2:0] MUL_K1_P01  = 3'd2;
  localparam logic [2:0] MUL_K0_P00  = 3'd3;
  localparam logic [2:0] MUL_K0_P01  = 3'd4;
  localparam logic [2:0] MUL_FRAME   = 3'd5;
  localparam logic [2:0] MUL_CARRIER = 3'd6;
  localparam logic [1:0] DIV_K0      = 2'd0;
  localparam logic [1:0] DIV_K1      = 2'd1;
  localparam logic [1:0] DIV_STEER   = 2'd2;

  localparam logic signed [43:0] MAX40 = 44'sh0_007F_FFFF_FFFF;
  localparam logic signed [43:0] MIN40 = -44'sh0_0080_0000_0000;
  localparam logic signed [43:0] MAX32 = 44'sh0_0000_7FFF_FFFF;
  localparam logic signed [43:0] MIN32 = -44'sh0_0000_8000_0000;
  localparam logic signed [43:0] MAXU32 = 44'sh0_0000_FFFF_FFFF;

  logic [6:0] state;
  logic [6:0] state_next;

  // state and covariance, on the gated clock
  logic               state_clk;
  logic signed [39:0] x0;
  logic signed [31:0] x1;
  logic [31:0]        p00;
  logic signed [31:0] p01;
  logic [31:0]        p11;

  // working registers
  logic signed [31:0] residual;
  logic [32:0]        innovation_var;
  logic [19:0]        gain0;
  logic [19:0]        gain1;
  logic               gain1_negative;
  logic               numerator_negative;
  logic [4:0]         shift_count;
  logic signed [31:0] diff_held;
  logic               predict_pending;
  logic               update_pending;

  // arithmetic unit
  logic signed [43:0] accumulator;
  logic signed [43:0] operand;
  logic [3:0]         pending_op;
  logic [4:0]         source;
  logic [3:0]         operation;
  logic signed [43:0] source_value;

  // sequencer controls
  logic       store_x0;
  logic       store_x1;
  logic       store_p00;
  logic       store_p01;
  logic       store_p11;
  logic       store_residual;
  logic       store_variance;
  logic       mul_start;
  logic [2:0] mul_select;
  logic       div_start;
  logic [1:0] div_select;

  // multiplier and divider
  logic signed [33:0] mul_multiplicand;
  logic [23:0]        mul_multiplier;
  logic               mul_busy;
  logic               mul_done;
  logic signed [57:0] product;
  logic [55:0]        div_dividend;
  logic [32:0]        div_divisor;
  logic               div_busy;
  logic               div_done;
  logic [29:0]        quotient;
  logic [29:0]        step_magnitude;
  logic [31:0]        noise_r;

  assign noise_r = (cfg_filter_r == 32'd0) ? 32'd1 : cfg_filter_r;

  // Code step limited to 1/8 chip a sample
  assign step_magnitude = (quotient[29] && quotient[28:0] != '0) ? 30'h2000_0000 : quotient;

  // A difference waits until the sequencer takes it; a newer one replaces it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_pending <= 1'b0;
      update_pending <= 1'b0;
      diff_held <= '0;
    end else begin
      if (predict_request) begin
        predict_pending <= 1'b1;
      end else if (state == IDLE) begin
        predict_pending <= 1'b0;
      end
      if (diff_valid) begin
        update_pending <= 1'b1;
        diff_held <= diff_value;
      end else if (state == UP_Y_CLEAR) begin
        update_pending <= 1'b0;
      end
    end
  end

  // Program
  always_comb begin
    state_next = state + 7'd1;
    source = SRC_ZERO;
    operation = OP_NOP;
    store_x0 = 1'b0;
    store_x1 = 1'b0;
    store_p00 = 1'b0;
    store_p01 = 1'b0;
    store_p11 = 1'b0;
    store_residual = 1'b0;
    store_variance = 1'b0;
    mul_start = 1'b0;
    mul_select = MUL_K0_R;
    div_start = 1'b0;
    div_select = DIV_K0;
    case (state)
      IDLE: begin
        if (predict_pending) begin
          state_next = PR_X0_LOAD;
        end else if (update_pending) begin
          state_next = UP_Y_CLEAR;
        end else begin
          state_next = IDLE;
        end
      end

      // x0 = x0 + x1 - applied
      PR_X0_LOAD: begin
        source = SRC_X0;
        operation = OP_LOAD;
      end
      PR_X1_ADD: begin
        source = SRC_X1;
        operation = OP_ADD;
      end
      PR_X0_SAT: begin
        operation = OP_SAT40;
      end
      PR_U_SUB: begin
        source = SRC_APPLIED;
        operation = OP_SUB;
      end
      PR_X0_RESAT: begin
        operation = OP_SAT40;
      end
      PR_X0_STORE: begin
        store_x0 = 1'b1;
        source = SRC_P00;
        operation = OP_LOAD;
      end

      // P00 = P00 + 2 P01 + P11 + q0
      PR_P00_CROSS: begin
        source = SRC_P01_S5;
        operation = OP_ADD;
      end
      PR_P00_DRIFT: begin
        source = SRC_P11_S12;
        operation = OP_ADD;
      end
      PR_P00_NOISE: begin
        source = SRC_Q0;
        operation = OP_ADD;
      end
      PR_P00_CLAMP: begin
        operation = OP_CLAMPU;
      end
      PR_P00_STORE: begin
        store_p00 = 1'b1;
        source = SRC_P01;
        operation = OP_LOAD;
      end

      // P01 = P01 + P11
      PR_P01_DRIFT: begin
        source = SRC_P11_S6;
        operation = OP_ADD;
      end
      PR_P01_SAT: begin
        operation = OP_SAT32;
      end
      PR_P01_STORE: begin
        store_p01 = 1'b1;
        source = SRC_P11;
        operation = OP_LOAD;
      end

      // P11 = P11 + q1
      PR_P11_NOISE: begin
        source = SRC_Q1;
        operation = OP_ADD;
      end
      PR_P11_CLAMP: begin
        operation = OP_CLAMPU;
      end
      PR_P11_STORE: begin
        store_p11 = 1'b1;
        state_next = ST_N_MUL;
      end

      // r = -diff / 2 - x0
      UP_Y_CLEAR: begin
        operation = OP_LOAD;
      end
      UP_Y_SUB: begin
        source = SRC_DIFF;
        operation = OP_SUB;
      end
      UP_X0_SUB: begin
        source = SRC_X0;
        operation = OP_SUB;
      end
      UP_R_SAT: begin
        operation = OP_SAT32;
      end
      UP_R_STORE: begin
        store_residual = 1'b1;
        source = SRC_P00;
        operation = OP_LOAD;
      end

      // S = P00 + R
      UP_S_ADD: begin
        source = SRC_R;
        operation = OP_ADD;
      end
      UP_S_STORE: begin
        store_variance = 1'b1;
      end

      // K0 = P00 / S
      UP_K0_START: begin
        div_start = 1'b1;
        div_select = DIV_K0;
      end
      UP_K0_WAIT: begin
        if (!div_done) begin
          state_next = state;
        end
      end

      // |K1| = |P01| / S
      UP_P01_LOAD: begin
        source = SRC_P01;
        operation = OP_LOAD;
      end
      UP_P01_ABS: begin
        operation = accumulator[43] ? OP_NEG : OP_NOP;
      end
      UP_K1_START: begin
        div_start = 1'b1;
        div_select = DIV_K1;
      end
      UP_K1_WAIT: begin
        if (!div_done) begin
          state_next = state;
        end
      end

      // x0 = x0 + K0 r
      UP_X0_MUL: begin
        mul_start = 1'b1;
        mul_select = MUL_K0_R;
      end
      UP_X0_LOAD: begin
        source = SRC_X0;
        operation = OP_LOAD;
      end
      UP_X0_ADD: begin
        source = SRC_PROD20;
        operation = OP_ADD;
      end
      UP_X0_SAT: begin
        operation = OP_SAT40;
      end
      UP_X0_STORE: begin
        store_x0 = 1'b1;
      end

      // x1 = x1 + K1 r
      UP_X1_MUL: begin
        mul_start = 1'b1;
        mul_select = MUL_K1_R;
      end
      UP_X1_LOAD: begin
        source = SRC_X1;
        operation = OP_LOAD;
      end
      UP_X1_ADD: begin
        source = SRC_PROD20;
        operation = gain1_negative ? OP_SUB : OP_ADD;
      end
      UP_X1_SAT: begin
        operation = OP_SAT32;
      end
      UP_X1_STORE: begin
        store_x1 = 1'b1;
      end

      // P11 = P11 - K1 P01
      UP_P11_MUL: begin
        mul_start = 1'b1;
        mul_select = MUL_K1_P01;
      end
      UP_P11_LOAD: begin
        source = SRC_P11;
        operation = OP_LOAD;
      end
      UP_P11_SUB: begin
        source = SRC_PROD14;
        operation = gain1_negative ? OP_ADD : OP_SUB;
      end
      UP_P11_CLAMP: begin
        operation = OP_CLAMPU;
      end
      UP_P11_STORE: begin
        store_p11 = 1'b1;
      end

      // P00 = P00 - K0 P00
      UP_P00_MUL: begin
        mul_start = 1'b1;
        mul_select = MUL_K0_P00;
      end
      UP_P00_LOAD: begin
        source = SRC_P00;
        operation = OP_LOAD;
      end
      UP_P00_SUB: begin
        source = SRC_PROD20;
        operation = OP_SUB;
      end
      UP_P00_CLAMP: begin
        operation = OP_CLAMPU;
      end
      UP_P00_STORE: begin
        store_p00 = 1'b1;
      end

      // P01 = P01 - K0 P01
      UP_P01_MUL: begin
        mul_start = 1'b1;
        mul_select = MUL_K0_P01;
      end
      UP_P01_RELOAD: begin
        source = SRC_P01;
        operation = OP_LOAD;
      end
      UP_P01_SUB: begin
        source = SRC_PROD20;
        operation = OP_SUB;
      end
      UP_P01_SAT: begin
        operation = OP_SAT32;
      end
      UP_P01_STORE: begin
        store_p01 = 1'b1;
      end

      // samples a frame, left in the product for the division
      ST_N_MUL: begin
        mul_start = 1'b1;
        mul_select = MUL_FRAME;
      end

      // numerator x1 + x0 / 2^spread, magnitude and sign
      ST_NUM_LOAD: begin
        source = SRC_X0;
        operation = OP_LOAD;
      end
      ST_NUM_SHIFT: begin
        if (shift_count != 5'd0) begin
          operation = OP_SHIFT;
          state_next = state;
        end
      end
      ST_NUM_ADD: begin
        source = SRC_X1;
        operation = OP_ADD;
      end
      ST_NUM_ABS: begin
        operation = accumulator[43] ? OP_NEG : OP_NOP;
      end

      // code step = numerator 2^8 / samples, limited, with the sign
      ST_DIV_START: begin
        div_start = 1'b1;
        div_select = DIV_STEER;
      end
      ST_DIV_WAIT: begin
        if (!div_done) begin
          state_next = state;
        end
      end
      ST_CODE_LOAD: begin
        source = SRC_STEP;
        operation = OP_LOAD;
      end
      ST_CODE_SIGN: begin
        operation = numerator_negative ? OP_NEG : OP_NOP;
      end

      // carrier step = code step x ratio
      ST_CARR_MUL: begin
        mul_start = 1'b1;
        mul_select = MUL_CARRIER;
      end
      ST_CARR_MWAIT: begin
        if (!mul_done) begin
          state_next = state;
        end else begin
          state_next = IDLE;
        end
      end

      // wait for the multiplier
      UP_X0_MWAIT,
      UP_X1_MWAIT,
      UP_P11_MWAIT,
      UP_P00_MWAIT,
      UP_P01_MWAIT,
      ST_N_MWAIT: begin
        if (!mul_done) begin
          state_next = state;
        end
      end

      // the arithmetic unit finishes the last operation
      PR_X0_WAIT,
      PR_P00_WAIT,
      PR_P01_WAIT,
      PR_P11_WAIT,
      UP_R_WAIT,
      UP_S_WAIT,
      UP_P01_WAIT,
      UP_P01_SETTLE,
      UP_X0_WAIT,
      UP_X1_WAIT,
      UP_P11_WAIT,
      UP_P00_WAIT,
      UP_P01_STALL,
      ST_NUM_WAIT,
      ST_NUM_SETTLE,
      ST_CODE_WAIT: begin
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      shift_count <= '0;
    end else begin
      state <= state_next;
      if (state == ST_NUM_LOAD) begin
        shift_count <= cfg_steer_ctrl[28:24];
      end else if (state == ST_NUM_SHIFT && shift_count != 5'd0) begin
        shift_count <= shift_count - 5'd1;
      end
    end
  end

  // Operand select
  always_comb begin
    case (source)
      SRC_X0: source_value = 44'(x0);
      SRC_X1: source_value = 44'(x1);
      SRC_APPLIED: source_value = applied_steer;
      SRC_P00: source_value = {12'd0, p00};
      SRC_P01_S5: source_value = 44'(p01 >>> 5);
      SRC_P11_S12: source_value = {24'd0, p11[31:12]};
      SRC_Q0: source_value = {28'd0, cfg_filter_q[15:0]};
      SRC_P01: source_value = 44'(p01);
      SRC_P11_S6: source_value = {18'd0, p11[31:6]};
      SRC_P11: source_value = {12'd0, p11};
      SRC_Q1: source_value = {28'd0, cfg_filter_q[31:16]};
      SRC_DIFF: source_value = 44'($signed({diff_held, 7'd0}));
      SRC_R: source_value = {12'd0, noise_r};
      SRC_PROD20: source_value = 44'($signed(product[57:20]));
      SRC_PROD14: source_value = product[57:14];
      SRC_STEP: source_value = {14'd0, step_magnitude};
      default: source_value = '0;
    endcase
  end

  // Arithmetic unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      pending_op <= OP_NOP;
      accumulator <= '0;
    end else begin
      operand <= source_value;
      pending_op <= operation;
      case (pending_op)
        OP_LOAD: accumulator <= operand;
        OP_ADD: accumulator <= accumulator + operand;
        OP_SUB: accumulator <= accumulator - operand;
        OP_NEG: accumulator <= -accumulator;
        OP_SHIFT: accumulator <= accumulator >>> 1;
        OP_SAT40: begin
          if (accumulator > MAX40) begin
            accumulator <= MAX40;
          end else if (accumulator < MIN40) begin
            accumulator <= MIN40;
          end
        end
        OP_SAT32: begin
          if (accumulator > MAX32) begin
            accumulator <= MAX32;
          end else if (accumulator < MIN32) begin
            accumulator <= MIN32;
          end
        end
        OP_CLAMPU: begin
          if (accumulator > MAXU32) begin
            accumulator <= MAXU32;
          end else if (accumulator < 0) begin
            accumulator <= '0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Gate the state and covariance while the sequencer is idle
  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state != IDLE),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // State and covariance; the covariance starts at its largest value
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      x0 <= '0;
      x1 <= '0;
      p00 <= 32'hFFFF_FFFF;
      p01 <= '0;
      p11 <= 32'hFFFF_FFFF;
    end else begin
      if (store_x0) begin
        x0 <= accumulator[39:0];
      end
      if (store_x1) begin
        x1 <= accumulator[31:0];
      end
      if (store_p00) begin
        p00 <= accumulator[31:0];
      end
      if (store_p01) begin
        p01 <= accumulator[31:0];
      end
      if (store_p11) begin
        p11 <= accumulator[31:0];
      end
    end
  end

  // Working registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
      innovation_var <= '0;
      gain0 <= '0;
      gain1 <= '0;
      gain1_negative <= 1'b0;
      numerator_negative <= 1'b0;
    end else begin
      if (store_residual) begin
        residual <= accumulator[31:0];
      end
      if (store_variance) begin
        innovation_var <= accumulator[32:0];
      end
      if (state == UP_K0_WAIT && div_done) begin
        gain0 <= quotient[19:0];
      end
      if (state == UP_K1_WAIT && div_done) begin
        gain1 <= (quotient[29:20] != '0) ? 20'hF_FFFF : quotient[19:0];
        gain1_negative <= p01[31];
      end
      if (state == ST_NUM_ABS) begin
        numerator_negative <= accumulator[43];
      end
    end
  end

  // Both words are ready in the cycle the carrier product is done
  assign steer_valid = state == ST_CARR_MWAIT && mul_done;
  assign steer_code = accumulator[31:0];
  assign steer_carr = product[43:12];

  // Multiplier operands
  always_comb begin
    mul_multiplicand = 34'(residual);
    mul_multiplier = {4'd0, gain0};
    case (mul_select)
      MUL_K1_R: begin
        mul_multiplier = {4'd0, gain1};
      end
      MUL_K1_P01: begin
        mul_multiplicand = 34'(p01);
        mul_multiplier = {4'd0, gain1};
      end
      MUL_K0_P00: begin
        mul_multiplicand = {2'd0, p00};
      end
      MUL_K0_P01: begin
        mul_multiplicand = 34'(p01);
      end
      MUL_FRAME: begin
        mul_multiplicand = {20'd0, cfg_slot_len};
        mul_multiplier = (cfg_frame_slots == '0) ? 24'd128 : {17'd0, cfg_frame_slots};
      end
      MUL_CARRIER: begin
        mul_multiplicand = 34'($signed(accumulator[31:0]));
        mul_multiplier = cfg_steer_ctrl[23:0];
      end
      default: begin
      end
    endcase
  end

  // Divider operands, held stable by the program while it runs
  always_comb begin
    div_dividend = {4'd0, p00, 20'd0};
    div_divisor = innovation_var;
    case (div_select)
      DIV_K1: begin
        div_dividend = {10'd0, accumulator[31:0], 14'd0};
      end
      DIV_STEER: begin
        div_dividend = {6'd0, accumulator[41:0], 8'd0};
      end
      default: begin
      end
    endcase
    if (state == ST_DIV_START || state == ST_DIV_WAIT) begin
      div_divisor = {12'd0, product[20:0]};
    end
  end

  filter_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (mul_start),
    .multiplicand (mul_multiplicand),
    .multiplier   (mul_multiplier),
    .busy         (mul_busy),
    .done         (mul_done),
    .product      (product)
  );

  filter_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (div_start),
    .dividend (div_dividend),
    .divisor  (div_divisor),
    .busy     (div_busy),
    .done     (div_done),
    .quotient (quotient)
  );

  // Check the serial units are never restarted while busy
  assert property (@(posedge clk) disable iff (!rst_n) !(mul_start && mul_busy));
  assert property (@(posedge clk) disable iff (!rst_n) !(div_start && div_busy));

  // Readable estimates: offset 16.16 chips, drift 8.24 chips a frame
  assign offset_est = x0[39:8];
  assign drift_est = x1;

endmodule
