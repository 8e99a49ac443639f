module reset_sync (
  input  clk,
  input  async_rst_n,
  output rst_n
);

  reg clear1;
  reg clear2;
  reg hold1;
  reg hold2;

  // asynchronous assertion into the first pair only
  always @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      clear1 <= 1'b0;
      clear2 <= 1'b0;
    end else begin
      clear1 <= 1'b1;
      clear2 <= clear1;
    end
  end

  // plain flops, so that assertion also reaches the domain on a clock edge
  always @(posedge clk) begin
    hold1 <= clear2;
    hold2 <= hold1;
  end

  assign rst_n = hold2;

endmodule
