`include "scdma_defs.vh"

module scdma_bridge_core (
  input             clk,
  input             rst_n,
  input             bridge_request,
  input             bridge_global,
  input      [10:2] bridge_addr,
  input             bridge_write,
  input      [31:0] bridge_wdata,
  output reg        bridge_ack,
  output reg        core_ready,
  output reg [31:0] bridge_rdata,
  output reg [7:0]  channel_enable,
  output reg        load_write,
  output reg [15:0] load_value,
  input      [15:0] frame_count,
  input             frame_valid,
  input             load_pending,
  input      [15:0] load_number,
  output reg [7:0]  issue_write,
  output reg [7:0]  issue_read,
  output reg        issue_read_any,
  output reg [5:0]  issue_addr,
  output reg [31:0] issue_wdata,
  input      [31:0] chain_rdata
);

  localparam [7:0] LANES = `SCDMA_LANES;
  localparam [3:0] CHANNELS = `SCDMA_CHANNELS;

  // the partition read data reaches the chain's east end eight cycles after the request is taken
  localparam [3:0] LAST_STEP = 4'd8;

  // local core reset
  (* keep *)
  reg local_reset_n;

  always @(posedge clk) begin
    local_reset_n <= rst_n;
  end

  wire request_seen;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (bridge_request),
    .q   (request_seen)
  );

  reg        busy;
  reg [3:0]  step;
  reg        issue;
  reg        finish;
  reg        request_global;
  reg [10:2] request_addr;
  reg        request_write;
  reg [31:0] request_wdata;

  wire       start = core_ready & request_seen & ~busy & ~bridge_ack;
  wire [2:0] request_channel = request_addr[10:8];
  wire [5:0] request_index = request_addr[7:2];

  // handshake, which after a reset waits to see the request low before the next access
  always @(posedge clk) begin
    if (!local_reset_n) begin
      core_ready <= 1'b0;
      busy <= 1'b0;
      step <= 4'd0;
      issue <= 1'b0;
      finish <= 1'b0;
      bridge_ack <= 1'b0;
    end else begin
      if (!request_seen)
        core_ready <= 1'b1;
      if (start) begin
        busy <= 1'b1;
        step <= 4'd0;
      end else if (busy) begin
        step <= step + 4'd1;
        if (finish)
          busy <= 1'b0;
      end
      issue <= start;
      finish <= busy & (step == LAST_STEP - 4'd1);
      if (finish)
        bridge_ack <= 1'b1;
      else if (!request_seen)
        bridge_ack <= 1'b0;
    end
  end

  // fabric address and data, stable while the request is high
  always @(posedge clk) begin
    if (start) begin
      request_global <= bridge_global;
      request_addr <= bridge_addr;
      request_write <= bridge_write;
      request_wdata <= bridge_wdata;
    end
  end

  // partition strobes
  wire [7:0] channel_hit;

  genvar channel;
  generate
    for (channel = 0; channel < 8; channel = channel + 1) begin : g_hit
      assign channel_hit[channel] = issue & ~request_global & (request_channel == channel);
    end
  endgenerate

  always @(posedge clk) begin
    if (!local_reset_n) begin
      issue_write <= 8'd0;
      issue_read <= 8'd0;
      issue_read_any <= 1'b0;
    end else begin
      issue_write <= channel_hit & {8{request_write}};
      issue_read <= channel_hit & {8{~request_write}};
      issue_read_any <= issue & ~request_global & ~request_write;
    end
  end

  always @(posedge clk) begin
    issue_addr <= request_index;
    issue_wdata <= request_wdata;
  end

  // global registers
  wire global_write = issue & request_global & request_write;

  always @(posedge clk) begin
    if (!local_reset_n) begin
      channel_enable <= 8'd0;
      load_write <= 1'b0;
    end else begin
      if (global_write && request_index[2:0] == 3'd2)
        channel_enable <= request_wdata[7:0];
      load_write <= global_write & (request_index[2:0] == 3'd3);
    end
  end

  always @(posedge clk) begin
    load_value <= request_wdata[15:0];
  end

  reg [31:0] global_rdata;

  always @(*) begin
    case (request_index[2:0])
      3'd0: global_rdata = `SCDMA_IDENTITY;
      3'd1: global_rdata = {20'd0, CHANNELS, LANES};
      3'd2: global_rdata = {24'd0, channel_enable};
      3'd3: global_rdata = {load_pending, 15'd0, load_number};
      3'd4: global_rdata = {15'd0, frame_valid, frame_count};
      default: global_rdata = 32'd0;
    endcase
  end

  // read data, held for the fabric side and never reset
  always @(posedge clk) begin
    if (finish && !request_write)
      bridge_rdata <= request_global ? global_rdata : chain_rdata;
  end

endmodule
