module dec_subset (
  input  [1:0]  row_size,
  input         column_pair,
  input         row_pair,
  input  [2:0]  column_near,
  input  [2:0]  column_second,
  input  [19:0] column_near_distance,
  input  [19:0] column_second_distance,
  input  [1:0]  row_near,
  input  [1:0]  row_second,
  input  [19:0] row_near_distance,
  input  [19:0] row_second_distance,
  output [15:0] metric,
  output [7:0]  uncoded
);

  // the two subsets of one column and row parity differ only in e, and the
  // nearest point belongs to exactly one of them
  wire near_coset = column_near[0] ^ row_near[0];

  // verilator lint_off UNUSEDSIGNAL
  wire [20:0] near_sum = column_near_distance + row_near_distance;
  // verilator lint_on UNUSEDSIGNAL
  wire [20:0] column_sum = column_second_distance + row_near_distance;
  wire [20:0] row_sum = column_near_distance + row_second_distance;

  // the column step wins a tie
  wire take_column = column_pair & (~row_pair | (column_sum <= row_sum));

  reg        far_found;
  // verilator lint_off UNUSEDSIGNAL
  reg [20:0] far_distance;
  reg [2:0]  far_column;
  reg [1:0]  far_row;
  // verilator lint_on UNUSEDSIGNAL

  always @(*) begin
    far_found = 1'b1;
    far_distance = column_sum;
    far_column = column_second;
    far_row = row_near;
    if (!take_column) begin
      far_distance = row_sum;
      far_column = column_near;
      far_row = row_second;
      if (!row_pair)
        far_found = 1'b0;
    end
  end

  wire [7:0] near_metric = (near_sum[20:14] != 7'd0) ? 8'd255 : near_sum[13:6];
  wire [7:0] far_metric = (~far_found | (far_distance[20:14] != 7'd0)) ? 8'd255 : far_distance[13:6];
  wire [3:0] near_value = value(row_size, column_near, row_near[1]);
  wire [3:0] far_value = far_found ? value(row_size, far_column, far_row[1]) : 4'd0;

  function [3:0] value;
    input [1:0] size;
    input [2:0] column;
    input       row_high;
    begin
      case (size)
        2'd2: value = {column, row_high};
        2'd1: value = {1'b0, column};
        default: value = 4'd0;
      endcase
    end
  endfunction

  assign metric = near_coset ? {near_metric, far_metric} : {far_metric, near_metric};
  assign uncoded = near_coset ? {near_value, far_value} : {far_value, near_value};

endmodule
