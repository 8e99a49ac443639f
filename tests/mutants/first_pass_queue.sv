module first_pass_queue_proof (
  input         clk,
  input         rst_n,
  input         chip_valid,
  input  [7:0]  chip_i,
  input  [7:0]  chip_q,
  input         frame_start,
  input  [15:0] frame_number,
  input  [3:0]  config_intervals,
  input  [6:0]  config_codes,
  input  [2:0]  config_modulation,
  input  [7:0]  config_gain,
  input         release_slots,
  input  [3:0]  release_intervals,
  input         pop,
  input         start
);

  wire        word_push;
  wire [63:0] word_data;
  wire [1:0]  word_macro;
  wire [7:0]  word_row;
  wire        word_final;
  wire        record_push;
  wire [41:0] record;
  wire        ring_drop;
  wire        queue_drop;
  wire        short_drop;
  wire        settings_drop;
  wire        writing;
  wire        frame_seen;
  wire [41:0] head_record;
  wire [2:0]  count;
  wire [2:0]  waiting;

  chan_writer u_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .chip_valid        (chip_valid),
    .chip_i            (chip_i),
    .chip_q            (chip_q),
    .frame_start       (frame_start),
    .frame_number      (frame_number),
    .config_intervals  (config_intervals),
    .config_codes      (config_codes),
    .config_modulation (config_modulation),
    .config_gain       (config_gain),
    .queue_full        (waiting[2]),
    .release_slots     (release_slots),
    .release_intervals (release_intervals),
    .word_push         (word_push),
    .word_data         (word_data),
    .word_macro        (word_macro),
    .word_row          (word_row),
    .word_final        (word_final),
    .record_push       (record_push),
    .record            (record),
    .ring_drop         (ring_drop),
    .queue_drop        (queue_drop),
    .short_drop        (short_drop),
    .settings_drop     (settings_drop),
    .writing           (writing),
    .frame_seen        (frame_seen)
  );

  chan_frame_queue #(
    .WIDTH (42)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (record_push),
    .push_record (record),
    .pop         (pop),
    .start       (start),
    .head_record (head_record),
    .count       (count),
    .waiting     (waiting)
  );

  // reset in the first two cycles
  reg [1:0] cycles = 2'd0;

  always @(posedge clk)
    if (cycles != 2'd3)
      cycles <= cycles + 2'd1;

  // the sequencer pops only a queue that holds a record, and a frame starts once, after its record has left
  // records popped and not yet started
  reg [2:0] popped = 3'd0;

  always @(posedge clk)
    if (!rst_n)
      popped <= 3'd0;
    else
      popped <= popped + {2'd0, pop} - {2'd0, start};

  always @(*) begin
    if (cycles < 2'd2)
      assume (!rst_n);
    if (pop)
      assume (count != 3'd0);
    if (start)
      assume (popped != 3'd0 || pop);
  end

  // records in range
  function automatic bit in_range(input [41:0] entry);
    in_range = entry[14:9] >= 6'd2 && entry[14:9] <= 6'd32 && entry[17:15] <= 3'd5
               && entry[14:9] * (entry[8:5] + 6'd1) >= 10'd4 && entry[1:0] != 2'd3;
  endfunction

  // entries pushed since reset, which fill the queue from entry 0 until it wraps
  reg [2:0] pushed = 3'd0;

  always @(posedge clk)
    if (!rst_n)
      pushed <= 3'd0;
    else if (record_push && pushed != 3'd4)
      pushed <= pushed + 3'd1;

  always @(posedge clk)
    if (cycles == 2'd3 && rst_n) begin
      assert (count <= waiting && waiting <= 3'd4);
      if (pushed != 3'd4)
        assert (u_queue.tail == pushed[1:0] && {1'b0, u_queue.head} + count == pushed);
      for (int entry = 0; entry < 4; entry++)
        if (pushed == 3'd4 || entry < pushed)
          assert (in_range(u_queue.entries[entry]));
      if (count != 3'd0)
        assert (in_range(head_record));
    end

endmodule
