module dec_slicer #(
  parameter PARITY = 0
) (
  input  [9:0]  z,
  input  [1:0]  size,
  output [2:0]  near,
  output [2:0]  second,
  output [10:0] near_offset,
  output        second_above
);

  // first level v(0) = 16*(2*PARITY - M + 1), M = 2 << size
  reg [9:0] shift;
  reg [2:0] last_index;

  always @(*) begin
    case (size)
      2'd0: begin
        shift = 10'd16;
        last_index = 3'd0;
      end
      2'd1: begin
        shift = 10'd48;
        last_index = 3'd1;
      end
      2'd2: begin
        shift = 10'd112;
        last_index = 3'd3;
      end
      default: begin
        shift = 10'd240;
        last_index = 3'd7;
      end
    endcase
  end

  wire signed [11:0] from_first = $signed({{2{z[9]}}, z}) + $signed({2'd0, shift}) - (PARITY ? 12'sd32 : 12'sd0);
  // verilator lint_off UNUSEDSIGNAL
  wire signed [11:0] rounded = from_first + 12'sd32;
  // verilator lint_on UNUSEDSIGNAL
  wire signed [5:0]  index_raw = rounded[11:6];

  // nearest index, clamped to the constellation
  reg [2:0] index;

  always @(*) begin
    if (index_raw[5])
      index = 3'd0;
    else if (index_raw[4:0] > {2'd0, last_index})
      index = last_index;
    else
      index = index_raw[2:0];
  end

  wire signed [11:0] offset = from_first - $signed({3'd0, index, 6'd0});
  wire               above = ~offset[11];

  // second candidate
  reg step_up;

  always @(*) begin
    if (index == 3'd0)
      step_up = 1'b1;
    else if (index == last_index)
      step_up = 1'b0;
    else
      step_up = above;
  end

  assign near = index;
  assign second = step_up ? index + 3'd1 : index - 3'd1;
  assign near_offset = offset[10:0];
  assign second_above = step_up;

endmodule
