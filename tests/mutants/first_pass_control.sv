module first_pass_control_proof (
  input         clk,
  input         rst_n,
  input         next_valid,
  input  [11:0] next_stream_active,
  input  [35:0] next_stream_row,
  input         next_first,
  input         next_last,
  input         hold_full,
  input         head_valid,
  input  [1:0]  head_macro,
  input         head_forced
);

  localparam integer LANES = `SCDMA_LANES;
  localparam integer PHASES = LANES >= 15 ? 4 : 3;

  wire        next_consumed;
  wire        write_go;
  wire [2:0]  read_enable;
  wire [23:0] read_row;
  wire        run;
  wire        run_q;
  wire [1:0]  cycle;
  wire        pass_first;
  wire        pass_select;
  wire        pass_last;
  wire        hold_load;
  wire        lane_first;
  wire [15:0] lane_number;
  wire [2:0]  lane_modulation;
  wire [7:0]  lane_gain;
  wire [5:0]  lane_codes;
  wire [3:0]  lane_intervals;
  wire        release_slots;
  wire        frame_begin;
  wire [31:0] despread_cycles;
  wire        busy;

  chan_pass_ctrl #(
    .PHASES (PHASES)
  ) u_pass_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .next_valid         (next_valid),
    .next_stream_active (next_stream_active),
    .next_stream_row    (next_stream_row),
    .next_first         (next_first),
    .next_last          (next_last),
    .next_number        (16'd0),
    .next_modulation    (3'd0),
    .next_gain          (8'd0),
    .next_codes         (6'd0),
    .next_intervals     (4'd0),
    .next_consumed      (next_consumed),
    .hold_full          (hold_full),
    .head_valid         (head_valid),
    .head_macro         (head_macro),
    .head_forced        (head_forced),
    .write_go           (write_go),
    .read_enable        (read_enable),
    .read_row           (read_row),
    .run                (run),
    .run_q              (run_q),
    .cycle              (cycle),
    .pass_first         (pass_first),
    .pass_select        (pass_select),
    .pass_last          (pass_last),
    .hold_load          (hold_load),
    .lane_first         (lane_first),
    .lane_number        (lane_number),
    .lane_modulation    (lane_modulation),
    .lane_gain          (lane_gain),
    .lane_codes         (lane_codes),
    .lane_intervals     (lane_intervals),
    .release_slots      (release_slots),
    .frame_begin        (frame_begin),
    .despread_cycles    (despread_cycles),
    .busy               (busy)
  );

  // reset in the first two cycles
  reg [1:0] cycles = 2'd0;

  always @(posedge clk)
    if (cycles != 2'd3)
      cycles <= cycles + 2'd1;

  always @(*)
    if (cycles < 2'd2)
      assume (!rst_n);

  // records as the sequencer offers them
  reg        offered = 1'b0;
  reg        offered_first;
  reg [11:0] offered_active;

  always @(posedge clk) begin
    offered <= rst_n && next_valid && !next_consumed;
    offered_first <= next_first;
    offered_active <= next_stream_active;
  end

  // a frame's passes run from its first record to its last, and the next frame's first record comes after that
  reg in_frame = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      in_frame <= 1'b0;
    else if (next_valid && next_consumed)
      in_frame <= !next_last;

  always @(*) begin
    assume (!(next_valid && next_first && (next_stream_active[2] || next_stream_active[6] || next_stream_active[10])));
    assume (!(next_valid && next_first && in_frame));
    if (offered && rst_n)
      assume (next_valid && next_first == offered_first && next_stream_active == offered_active);
  end

  // frame_begin meets a running count only if the first cycle of a first pass stalls, which needs a stream in
  // read phase 2
  always @(posedge clk)
    if (cycles == 2'd3)
      assert (!(pass_first && u_pass_ctrl.lane_valid && lane_first && u_pass_ctrl.counting));

endmodule
