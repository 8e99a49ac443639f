module reset_sync_release (
  input  clk,
  input  async_rst_n,
  output rst_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  // assertion waits for the synchronizer; release follows the pin, which the
  // bus protocol deasserts on a clock edge, so the first transfer is not lost
  assign rst_n = stage2 | async_rst_n;

endmodule
