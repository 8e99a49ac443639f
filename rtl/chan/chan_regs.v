module chan_regs #(
  parameter LANES = 16
) (
  input             clk,
  input             rst_n,
  input             reg_write,
  input             reg_read,
  input      [5:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg [31:0] reg_rdata,
  output reg [3:0]  config_intervals,
  output reg [6:0]  config_codes,
  output reg [2:0]  config_modulation,
  output reg [7:0]  config_gain,
  input             writing,
  input             despreading,
  input      [2:0]  frames_waiting,
  input             decoder_busy,
  input             frame_seen,
  input             ring_drop,
  input             queue_drop,
  input             short_drop,
  input             settings_drop,
  input      [31:0] despread_cycles,
  input             frame_sent,
  input      [15:0] frame_sent_number
);

  localparam [5:0] FRAME_CONFIG   = 6'd0;
  localparam [5:0] STATUS         = 6'd1;
  localparam [5:0] DROPS_RING     = 6'd2;
  localparam [5:0] DROPS_FRAME    = 6'd3;
  localparam [5:0] DESPREAD_CYCLE = 6'd4;
  localparam [5:0] FRAMES_DONE    = 6'd5;
  localparam [5:0] LAST_FRAME     = 6'd6;
  localparam [5:0] CAPABILITY     = 6'd7;

  localparam [15:0] COUNT_MAX = 16'hFFFF;
  localparam integer LANE_COUNT = LANES;

  reg [15:0] ring_drops;
  reg [15:0] queue_drops;
  reg [15:0] short_drops;
  reg [15:0] settings_drops;
  reg [31:0] frames_done;
  reg [15:0] last_frame;
  reg [31:0] read_value;

  // frame settings
  always @(posedge clk) begin
    if (!rst_n) begin
      config_intervals <= 4'd0;
      config_codes <= 7'd0;
      config_modulation <= 3'd0;
      config_gain <= 8'd0;
    end else if (reg_write && reg_addr == FRAME_CONFIG) begin
      config_intervals <= reg_wdata[3:0];
      config_codes <= reg_wdata[10:4];
      config_modulation <= reg_wdata[14:12];
      config_gain <= reg_wdata[23:16];
    end
  end

  // saturating drop counters
  always @(posedge clk) begin
    if (!rst_n) begin
      ring_drops <= 16'd0;
      queue_drops <= 16'd0;
      short_drops <= 16'd0;
      settings_drops <= 16'd0;
    end else begin
      if (ring_drop && ring_drops != COUNT_MAX)
        ring_drops <= ring_drops + 16'd1;
      if (queue_drop && queue_drops != COUNT_MAX)
        queue_drops <= queue_drops + 16'd1;
      if (short_drop && short_drops != COUNT_MAX)
        short_drops <= short_drops + 16'd1;
      if (settings_drop && settings_drops != COUNT_MAX)
        settings_drops <= settings_drops + 16'd1;
    end
  end

  // frames sent by the decoder
  always @(posedge clk) begin
    if (!rst_n) begin
      frames_done <= 32'd0;
      last_frame <= 16'd0;
    end else if (frame_sent) begin
      frames_done <= frames_done + 32'd1;
      last_frame <= frame_sent_number;
    end
  end

  // read data
  always @(*) begin
    case (reg_addr)
      FRAME_CONFIG:   read_value = {8'd0, config_gain, 1'b0, config_modulation, 1'b0, config_codes, config_intervals};
      STATUS:         read_value = {25'd0, !frame_seen, decoder_busy, frames_waiting, despreading, writing};
      DROPS_RING:     read_value = {queue_drops, ring_drops};
      DROPS_FRAME:    read_value = {settings_drops, short_drops};
      DESPREAD_CYCLE: read_value = despread_cycles;
      FRAMES_DONE:    read_value = frames_done;
      LAST_FRAME:     read_value = {16'd0, last_frame};
      CAPABILITY:     read_value = {24'd0, LANE_COUNT[7:0]};
      default:        read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n)
      reg_rdata <= 32'd0;
    else if (reg_read)
      reg_rdata <= read_value;
  end

endmodule
