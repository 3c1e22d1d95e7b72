// Single-port SRAM, 64 x 64

module sram_sp_64x64 (
  input  logic        clk,
  input  logic        rst_n,

  // functional port
  input  logic        men,
  input  logic        wen,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic macro_bist_en;
  logic fence;

  // Switch ports with the macro idle around the change
  sram_fence u_fence (
    .clk      (clk),
    .rst_n    (rst_n),
    .bist_req (bist_en),
    .bist_en  (macro_bist_en),
    .fence    (fence)
  );

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men & ~fence),
    .A_WEN       (wen),
    .A_REN       (~wen),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (bist_men & ~fence),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Fence and BIST ownership
  functional_fenced : assert property (@(posedge clk) disable iff (!rst_n) fence |-> !men)
    else $error("functional access requested during the BIST fence");
  bist_fenced : assert property (@(posedge clk) disable iff (!rst_n) fence |-> !bist_men)
    else $error("BIST access requested during the BIST fence");
  functional_during_bist : assert property (@(posedge clk) disable iff (!rst_n) macro_bist_en |-> !men)
    else $error("functional access requested while the BIST port owns the memory");

endmodule
