// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  // Assert at once, release after two edges of clk
  sync_cell #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan shifts through the synchronizer, so test_mode takes the pad reset straight
  reset_mux u_bypass (
    .rst0_n    (released),
    .rst1_n    (rst_n),
    .select    (test_mode),
    .rst_out_n (rst_out_n)
  );

endmodule
