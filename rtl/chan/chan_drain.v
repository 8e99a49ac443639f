module chan_drain #(
  parameter LANES = 16
) (
  input                  clk,
  input                  rst_n,
  input                  scan_en,
  input                  hold_load,
  input  [LANES*32-1:0]  lane_sums,
  input                  lane_first,
  input  [15:0]          lane_number,
  input  [2:0]           lane_modulation,
  input  [7:0]           lane_gain,
  input  [5:0]           lane_codes,
  input  [3:0]           lane_intervals,
  input                  sym_ready,
  output                 sym_valid,
  output reg [15:0]      sym_i,
  output reg [15:0]      sym_q,
  output reg             sym_first,
  output reg             sym_last,
  output reg             sym_frame_last,
  output reg [5:0]       sym_minislot,
  output reg [15:0]      sym_frame_number,
  output reg [2:0]       sym_modulation,
  output reg [7:0]       sym_gain,
  output reg             hold_full
);

  localparam integer LAST_LANE = LANES - 1;

  wire hold_clk;

  reg [LANES*32-1:0] hold;
  reg [15:0] number;
  reg [2:0]  modulation;
  reg [7:0]  gain;
  reg [5:0]  codes;
  reg [3:0]  intervals;

  reg        out_valid;
  reg [4:0]  index;
  reg [4:0]  code;
  reg [3:0]  interval;
  reg [5:0]  minislot;
  reg [7:0]  code_base;
  reg        minislot_final;

  // holding register, clocked only when a pass ends
  clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold <= lane_sums;
    number <= lane_number;
    modulation <= lane_modulation;
    gain <= lane_gain;
    codes <= lane_codes;
    intervals <= lane_intervals;
  end

  // symbol position within the frame
  wire [5:0] code_next = {1'b0, code} + 6'd1;
  wire at_first = code == 5'd0 && interval == 4'd0;
  wire at_last = code_next == codes && interval == intervals;
  wire at_frame_last = at_last && minislot_final;
  wire at_end = index == LAST_LANE[4:0] || at_frame_last;
  wire take = hold_full && (!out_valid || sym_ready);
  reg  [31:0] selected;
  integer     j;

  always @(*) begin
    selected = 32'd0;
    for (j = 0; j < LANES; j = j + 1) begin
      if (index == j[4:0])
        selected = hold[32 * j +: 32];
    end
  end

  assign sym_valid = out_valid && sym_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      out_valid <= 1'b0;
      index <= 5'd0;
    end else begin
      if (hold_load)
        hold_full <= 1'b1;
      else if (take && at_end)
        hold_full <= 1'b0;

      if (take)
        index <= at_end ? 5'd0 : index + 5'd1;

      if (take)
        out_valid <= 1'b1;
      else if (sym_ready)
        out_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    minislot_final <= code_base + {1'b0, codes, 1'b0} > 8'd128;
    if (hold_load && lane_first) begin
      code <= 5'd0;
      interval <= 4'd0;
      minislot <= 6'd0;
      code_base <= 8'd0;
    end else if (take) begin
      if (!(code_next == codes)) begin
        code <= code_next[4:0];
      end else if (interval != intervals) begin
        code <= 5'd0;
        interval <= interval + 4'd1;
      end else begin
        code <= 5'd0;
        interval <= 4'd0;
        minislot <= minislot + 6'd1;
        code_base <= code_base + {2'd0, codes};
      end
    end
  end

  // output stage towards the decoder
  always @(posedge clk) begin
    if (take) begin
      sym_i <= selected[15:0];
      sym_q <= selected[31:16];
      sym_first <= at_first;
      sym_last <= at_last;
      sym_frame_last <= at_frame_last;
      sym_minislot <= minislot;
      sym_frame_number <= number;
      sym_modulation <= modulation;
      sym_gain <= gain;
    end
  end

endmodule
