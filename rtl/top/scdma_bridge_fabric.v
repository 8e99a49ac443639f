module scdma_bridge_fabric (
  input             hclk,
  input             rst_n,
  input             hsel,
  input      [15:0] haddr,
  input             htrans_active,
  input             hwrite,
  input      [2:0]  hsize,
  input      [31:0] hwdata,
  input             hready,
  output reg        hreadyout,
  output reg [31:0] hrdata,
  output reg        hresp,
  output reg        bridge_request,
  output reg        bridge_global,
  output reg [10:2] bridge_addr,
  output reg        bridge_write,
  output reg [31:0] bridge_wdata,
  input             bridge_ack,
  input             core_ready,
  input      [31:0] bridge_rdata
);

  wire ack_seen;
  wire core_ready_seen;

  sync_2ff u_ack_sync (
    .clk (hclk),
    .d   (bridge_ack),
    .q   (ack_seen)
  );

  sync_2ff u_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  // address map
  wire global_address = (haddr[15:5] == 11'd0) & (haddr[4:2] <= 3'd4);
  wire channel_address = (haddr[15:11] == 5'b00010);
  wire legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (global_address | channel_address);
  wire transfer = hsel & htrans_active & hready;

  // hold-off after the fabric reset, covering the longest core access and both synchronizers
  reg [5:0] holdoff;
  wire      holdoff_done = holdoff[5];

  always @(posedge hclk) begin
    if (!rst_n)
      holdoff <= 6'd0;
    else if (!holdoff_done)
      holdoff <= holdoff + 6'd1;
  end

  // data phase
  reg waiting;
  reg error_first;

  wire raise = rst_n & ~transfer & waiting & ~bridge_request & ~ack_seen & core_ready_seen & holdoff_done;

  always @(posedge hclk) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      waiting <= 1'b0;
      error_first <= 1'b0;
      bridge_request <= 1'b0;
    end else if (transfer) begin
      hreadyout <= 1'b0;
      if (!legal || !core_ready_seen) begin
        hresp <= 1'b1;
        error_first <= 1'b1;
      end else begin
        hresp <= 1'b0;
        waiting <= 1'b1;
      end
    end else if (error_first) begin
      hreadyout <= 1'b1;
      error_first <= 1'b0;
    end else if (waiting) begin
      if (bridge_request && ack_seen) begin
        hreadyout <= 1'b1;
        waiting <= 1'b0;
        bridge_request <= 1'b0;
      end else if (!core_ready_seen) begin
        hresp <= 1'b1;
        error_first <= 1'b1;
        waiting <= 1'b0;
        bridge_request <= 1'b0;
      end else if (raise) begin
        bridge_request <= 1'b1;
      end
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  // no transfer is taken while waiting, so the read data needs no decode of the AHB inputs
  always @(posedge hclk) begin
    if (!rst_n)
      hrdata <= 32'd0;
    else if (waiting && bridge_request && ack_seen)
      hrdata <= bridge_rdata;
  end

  // address phase, kept on the fabric side until the request rises
  reg        access_global;
  reg [10:2] access_addr;
  reg        access_write;

  always @(posedge hclk) begin
    if (transfer) begin
      access_global <= ~haddr[12];
      access_addr <= haddr[10:2];
      access_write <= hwrite;
    end
  end

  // The bits that cross to the core load only as the request rises. An access abandoned by
  // hresetn may still be copied by the core, so a later transfer must not change them first.
  always @(posedge hclk) begin
    if (raise) begin
      bridge_global <= access_global;
      bridge_addr <= access_addr;
      bridge_write <= access_write;
      bridge_wdata <= hwdata;
    end
  end

endmodule
