// SRAM BIST port fence

module sram_fence (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_req,
  output logic bist_en,
  output logic fence
);

  logic changing;
  logic [1:0] after_change;

  // Follow the request one cycle late, so the edge before the change is still fenced
  assign changing = bist_req != bist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      after_change <= '0;
    end else begin
      bist_en <= bist_req;
      after_change <= {after_change[0], changing};
    end
  end

  // Block both ports at the edge before, at and after the change of the enable
  assign fence = changing | after_change[0] | after_change[1];

endmodule
