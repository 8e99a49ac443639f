module chan_frame_queue #(
  parameter WIDTH = 42
) (
  input              clk,
  input              rst_n,
  input              push,
  input  [WIDTH-1:0] push_record,
  input              pop,
  output [WIDTH-1:0] head_record,
  output reg [2:0]   count
);

  reg [WIDTH-1:0] entries [0:3];
  reg [1:0]       head;
  reg [1:0]       tail;

  assign head_record = entries[head];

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

  always @(posedge clk) begin
    if (rst_n && push && !pop)
      assert (count != 3'd4) else $error("frame queue overflow");
    if (rst_n && pop)
      assert (count != 3'd0) else $error("frame queue underflow");
  end

endmodule
