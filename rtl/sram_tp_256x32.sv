// Two-port SRAM, 256 x 32

module sram_tp_256x32 (
  input  logic        clk,
  input  logic        rst_n,

  // port A, read and write
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  // port A, BIST
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [31:0] a_bist_wdata,

  // port B, read only
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata,

  // port B, BIST read
  input  logic        b_bist_en,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr
);

  logic a_macro_bist_en;
  logic a_fence;
  logic b_macro_bist_en;
  logic b_fence;

  // Switch each port with it idle around the change
  sram_fence u_fence_a (
    .clk      (clk),
    .rst_n    (rst_n),
    .bist_req (a_bist_en),
    .bist_en  (a_macro_bist_en),
    .fence    (a_fence)
  );

  sram_fence u_fence_b (
    .clk      (clk),
    .rst_n    (rst_n),
    .bist_req (b_bist_en),
    .bist_en  (b_macro_bist_en),
    .fence    (b_fence)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men & ~a_fence),
    .A_WEN       (a_wen),
    .A_REN       (~a_wen),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_macro_bist_en),
    .A_BIST_MEN  (a_bist_men & ~a_fence),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men & ~b_fence),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (b_macro_bist_en),
    .B_BIST_MEN  (b_bist_ren & ~b_fence),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Fence and BIST ownership
  a_functional_fenced : assert property (@(posedge clk) disable iff (!rst_n) a_fence |-> !a_men)
    else $error("port A access requested during the BIST fence");
  a_bist_fenced : assert property (@(posedge clk) disable iff (!rst_n) a_fence |-> !a_bist_men)
    else $error("port A BIST access requested during the BIST fence");
  a_functional_during_bist : assert property (@(posedge clk) disable iff (!rst_n) a_macro_bist_en |-> !a_men)
    else $error("port A access requested while the BIST port owns it");
  b_functional_fenced : assert property (@(posedge clk) disable iff (!rst_n) b_fence |-> !b_men)
    else $error("port B access requested during the BIST fence");
  b_bist_fenced : assert property (@(posedge clk) disable iff (!rst_n) b_fence |-> !b_bist_ren)
    else $error("port B BIST access requested during the BIST fence");
  b_functional_during_bist : assert property (@(posedge clk) disable iff (!rst_n) b_macro_bist_en |-> !b_men)
    else $error("port B access requested while the BIST port owns it");

endmodule
