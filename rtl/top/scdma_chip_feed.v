module scdma_chip_feed (
  input            clk,
  input            rst_n,
  input            chip_valid,
  input      [2:0] chip_channel,
  input      [7:0] chip_i,
  input      [7:0] chip_q,
  input      [7:0] channel_enable,
  output reg [7:0] feed_valid,
  (* keep *)
  output reg [7:0] west_i,
  (* keep *)
  output reg [7:0] west_q,
  (* keep *)
  output reg [7:0] east_i,
  (* keep *)
  output reg [7:0] east_q
);

  reg       port_valid;
  reg [2:0] port_channel;
  reg [7:0] port_i;
  reg [7:0] port_q;
  (* keep *)
  reg [7:0] enable;

  // local core reset
  (* keep *)
  reg local_reset_n;

  always @(posedge clk) begin
    local_reset_n <= rst_n;
  end

  // west-edge port registers
  always @(posedge clk) begin
    if (!local_reset_n) begin
      port_valid <= 1'b0;
      enable <= 8'd0;
    end else begin
      port_valid <= chip_valid;
      enable <= channel_enable;
    end
  end

  always @(posedge clk) begin
    port_channel <= chip_channel;
    port_i <= chip_i;
    port_q <= chip_q;
  end

  // channel decode
  wire [7:0] selected;

  genvar channel;
  generate
    for (channel = 0; channel < 8; channel = channel + 1) begin : g_select
      assign selected[channel] = port_valid & (port_channel == channel) & enable[channel];
    end
  endgenerate

  always @(posedge clk) begin
    if (!local_reset_n)
      feed_valid <= 8'd0;
    else
      feed_valid <= selected;
  end

  // one copy for columns 0 and 1 and one for columns 2 and 3. They are kept apart, because
  // synthesis would otherwise join them into one register that drives the whole band.
  always @(posedge clk) begin
    west_i <= port_i;
    west_q <= port_q;
    east_i <= port_i;
    east_q <= port_q;
  end

endmodule
