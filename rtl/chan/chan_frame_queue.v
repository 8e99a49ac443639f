module chan_frame_queue #(
  parameter WIDTH = 42
) (
  input              clk,
  input              rst_n,
  input              push,
  input  [WIDTH-1:0] push_record,
  input              pop,
  input              start,
  output [WIDTH-1:0] head_record,
  output reg [2:0]   count,
  output reg [2:0]   waiting
);

  reg [WIDTH-1:0] entries [0:3];
  reg [1:0]       head;
  reg [1:0]       tail;

  assign head_record = entries[head];

  // the sequencer takes a record up to two passes ahead of its frame, so a
  // frame counts as waiting until its first pass starts
  always @(posedge clk) begin
    if (!rst_n)
      waiting <= 3'd0;
    else if (push && !start)
      waiting <= waiting + 3'd1;
    else if (start && !push)
      waiting <= waiting - 3'd1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push)
        tail <= tail + 2'd1;
      if (pop)
        head <= head + 2'd1;
      if (push && !pop)
        count <= count + 3'd1;
      else if (pop && !push)
        count <= count - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (push)
      entries[tail] <= push_record;
  end

  // the checks start once a reset has acted, since the state before it is arbitrary
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n && push && !pop)
      assert (count != 3'd4) else $error("frame queue overflow");
    if (reset_seen && rst_n && pop)
      assert (count != 3'd0) else $error("frame queue underflow");
    if (reset_seen && rst_n)
      assert (waiting >= count && waiting <= 3'd4) else $error("frame queue holds %0d records for %0d waiting frames", count, waiting);
    if (reset_seen && rst_n && start)
      assert (waiting != 3'd0) else $error("frame started with none waiting");
  end

endmodule
