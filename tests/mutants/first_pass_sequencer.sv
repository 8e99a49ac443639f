module first_pass_sequencer_proof (
  input         clk,
  input         rst_n,
  input  [2:0]  queue_count,
  input  [41:0] queue_head,
  input         final_pending,
  input         next_consumed
);

  localparam integer LANES = `SCDMA_LANES;
  localparam integer PHASES = LANES >= 15 ? 4 : 3;

  wire [5:0] codes = queue_head[14:9];
  wire [3:0] intervals = queue_head[8:5];

  // records as the queue offers them
  always @(*) begin
    assume (queue_count <= 3'd4);
    if (queue_count != 3'd0) begin
      assume (codes >= 6'd2 && codes <= 6'd32);
      assume (queue_head[17:15] <= 3'd5);
      assume (codes * (intervals + 6'd1) >= 10'd4);
      assume (queue_head[1:0] != 2'd3);
    end
  end

  wire               queue_pop;
  wire               next_valid;
  wire [LANES*4-1:0] next_select;
  wire [LANES*7-1:0] next_code;
  wire [LANES-1:0]   next_zero;
  wire [11:0]        next_stream_active;
  wire [35:0]        next_stream_row;
  wire               next_first;
  wire               next_last;
  wire [15:0]        next_number;
  wire [2:0]         next_modulation;
  wire [7:0]         next_gain;
  wire [5:0]         next_codes;
  wire [3:0]         next_intervals;

  chan_sequencer #(
    .LANES  (LANES),
    .PHASES (PHASES)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .queue_count        (queue_count),
    .queue_head         (queue_head),
    .queue_pop          (queue_pop),
    .final_pending      (final_pending),
    .next_consumed      (next_consumed),
    .next_valid         (next_valid),
    .next_select        (next_select),
    .next_code          (next_code),
    .next_zero          (next_zero),
    .next_stream_active (next_stream_active),
    .next_stream_row    (next_stream_row),
    .next_first         (next_first),
    .next_last          (next_last),
    .next_number        (next_number),
    .next_modulation    (next_modulation),
    .next_gain          (next_gain),
    .next_codes         (next_codes),
    .next_intervals     (next_intervals)
  );

  // reset in the first two cycles
  reg [1:0] cycles = 2'd0;

  always @(posedge clk)
    if (cycles != 2'd3)
      cycles <= cycles + 2'd1;

  always @(*)
    if (cycles < 2'd2)
      assume (!rst_n);

  // record offered in the cycle before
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

  // a first pass spans at most six intervals at 12 lanes, two on each macro
  always @(posedge clk)
    if (cycles == 2'd3) begin
      assert (!(next_valid && next_first && (next_stream_active[2] || next_stream_active[6] || next_stream_active[10])));
      assert (!(next_valid && next_first && in_frame));
      if (offered && rst_n)
        assert (next_valid && next_first == offered_first && next_stream_active == offered_active);
    end

endmodule
