// Reset synchroniser

module lka_reset_sync (
  input  wire clk,
  input  wire arst_n,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;

  // Assert at once and release on the second edge
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = stage2;

endmodule
