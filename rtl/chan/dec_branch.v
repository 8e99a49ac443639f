module dec_branch (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             head_valid,
  input      [67:0] head_record,
  output            head_take,
  output            step_valid,
  output     [63:0] step_metric,
  output     [31:0] step_uncoded,
  output            step_first,
  output            step_last,
  output            step_frame_last,
  output     [2:0]  step_modulation,
  output     [5:0]  step_minislot,
  output     [15:0] step_frame_number,
  input             step_ready,
  output            busy
);

  // fields of the input record
  wire [15:0] head_i = head_record[15:0];
  wire [15:0] head_q = head_record[31:16];
  wire [27:0] head_info = head_record[59:32];
  wire [7:0]  head_gain = head_record[67:60];

  // stage valids, all stages move together
  reg  [6:1] valid;
  wire       advance = ~valid[6] | step_ready;

  assign head_take = advance & head_valid;

  always @(posedge clk) begin
    if (!rst_n)
      valid <= 6'd0;
    else if (advance)
      valid <= {valid[5:1], head_valid};
  end

  wire data_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance & (head_valid | (valid[5:1] != 5'd0))),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // frame settings and flags, {modulation, frame_number, minislot, frame_last, last, first}
  reg [27:0] info [1:6];

  always @(posedge data_clk) begin
    info[1] <= head_info;
    info[2] <= info[1];
    info[3] <= info[2];
    info[4] <= info[3];
    info[5] <= info[4];
    info[6] <= info[5];
  end

  // gain, as two partial products added in the next stage
  // verilator lint_off UNUSEDSIGNAL
  wire signed [20:0] low_i = $signed(head_i) * $signed({1'b0, head_gain[3:0]});
  wire signed [20:0] low_q = $signed(head_q) * $signed({1'b0, head_gain[3:0]});
  wire signed [20:0] high_i = $signed(head_i) * $signed({1'b0, head_gain[7:4]});
  wire signed [20:0] high_q = $signed(head_q) * $signed({1'b0, head_gain[7:4]});
  // verilator lint_on UNUSEDSIGNAL

  reg [15:0] low_i_1;
  reg [15:0] low_q_1;
  reg [19:0] high_i_1;
  reg [19:0] high_q_1;

  always @(posedge data_clk) begin
    low_i_1 <= low_i[19:4];
    low_q_1 <= low_q[19:4];
    high_i_1 <= high_i[19:0];
    high_q_1 <= high_q[19:0];
  end

  // (sum * gain) >>> 4, whose bits 19:4 are (sum * gain) >>> 8
  // verilator lint_off UNUSEDSIGNAL
  wire [19:0] product_i = high_i_1 + {{4{low_i_1[15]}}, low_i_1};
  wire [19:0] product_q = high_q_1 + {{4{low_q_1[15]}}, low_q_1};
  // verilator lint_on UNUSEDSIGNAL

  reg [9:0] z_i_2;
  reg [9:0] z_q_2;

  always @(posedge data_clk) begin
    z_i_2 <= clamp(product_i[19:4]);
    z_q_2 <= clamp(product_q[19:4]);
  end

  function [9:0] clamp;
    input [15:0] value;
    begin
      if (value[15] & (value[14:9] != 6'h3f))
        clamp = 10'h200;
      else if (~value[15] & (value[14:9] != 6'h00))
        clamp = 10'h1ff;
      else
        clamp = value[9:0];
    end
  endfunction

  // constellation sizes, columns and rows as log2(M) - 1
  function [3:0] sizes;
    input [2:0] modulation;
    begin
      case (modulation)
        3'd1: sizes = {2'd1, 2'd0};
        3'd2: sizes = {2'd1, 2'd1};
        3'd3: sizes = {2'd2, 2'd1};
        3'd4: sizes = {2'd2, 2'd2};
        3'd5: sizes = {2'd3, 2'd2};
        default: sizes = {2'd0, 2'd0};
      endcase
    end
  endfunction

  wire [3:0] sizes_2 = sizes(info[2][27:25]);
  wire [3:0] sizes_5 = sizes(info[5][27:25]);

  // nearest and second point in each dimension, for both parities
  wire [2:0]  column_near [0:1];
  wire [2:0]  column_second [0:1];
  wire [10:0] column_near_offset [0:1];
  wire        column_second_above [0:1];
  // verilator lint_off UNUSEDSIGNAL
  wire [2:0]  row_near [0:1];
  wire [2:0]  row_second [0:1];
  // verilator lint_on UNUSEDSIGNAL
  wire [10:0] row_near_offset [0:1];
  wire        row_second_above [0:1];

  reg [2:0]  column_near_3 [0:1];
  reg [2:0]  column_second_3 [0:1];
  reg [10:0] column_near_offset_3 [0:1];
  reg        column_second_above_3 [0:1];
  reg [1:0]  row_near_3 [0:1];
  reg [1:0]  row_second_3 [0:1];
  reg [10:0] row_near_offset_3 [0:1];
  reg        row_second_above_3 [0:1];

  reg [2:0]  column_near_4 [0:1];
  reg [2:0]  column_second_4 [0:1];
  reg [9:0]  column_near_size_4 [0:1];
  reg [9:0]  column_second_size_4 [0:1];
  reg [1:0]  row_near_4 [0:1];
  reg [1:0]  row_second_4 [0:1];
  reg [9:0]  row_near_size_4 [0:1];
  reg [9:0]  row_second_size_4 [0:1];

  reg [2:0]  column_near_5 [0:1];
  reg [2:0]  column_second_5 [0:1];
  reg [19:0] column_near_distance_5 [0:1];
  reg [19:0] column_second_distance_5 [0:1];
  reg [1:0]  row_near_5 [0:1];
  reg [1:0]  row_second_5 [0:1];
  reg [19:0] row_near_distance_5 [0:1];
  reg [19:0] row_second_distance_5 [0:1];

  genvar a;
  generate
    for (a = 0; a < 2; a = a + 1) begin : g_parity
      dec_slicer #(.PARITY(a)) u_column (
        .z             (z_i_2),
        .size          (sizes_2[3:2]),
        .near          (column_near[a]),
        .second        (column_second[a]),
        .near_offset   (column_near_offset[a]),
        .second_above  (column_second_above[a])
      );

      dec_slicer #(.PARITY(a)) u_row (
        .z             (z_q_2),
        .size          (sizes_2[1:0]),
        .near          (row_near[a]),
        .second        (row_second[a]),
        .near_offset   (row_near_offset[a]),
        .second_above  (row_second_above[a])
      );

      always @(posedge data_clk) begin
        column_near_3[a] <= column_near[a];
        column_second_3[a] <= column_second[a];
        column_near_offset_3[a] <= column_near_offset[a];
        column_second_above_3[a] <= column_second_above[a];
        row_near_3[a] <= row_near[a][1:0];
        row_second_3[a] <= row_second[a][1:0];
        row_near_offset_3[a] <= row_near_offset[a];
        row_second_above_3[a] <= row_second_above[a];
      end

      // distances from the points, then their squares
      always @(posedge data_clk) begin
        column_near_4[a] <= column_near_3[a];
        column_second_4[a] <= column_second_3[a];
        column_near_size_4[a] <= magnitude(column_near_offset_3[a]);
        column_second_size_4[a] <= magnitude(step(column_near_offset_3[a], column_second_above_3[a]));
        row_near_4[a] <= row_near_3[a];
        row_second_4[a] <= row_second_3[a];
        row_near_size_4[a] <= magnitude(row_near_offset_3[a]);
        row_second_size_4[a] <= magnitude(step(row_near_offset_3[a], row_second_above_3[a]));
      end

      always @(posedge data_clk) begin
        column_near_5[a] <= column_near_4[a];
        column_second_5[a] <= column_second_4[a];
        column_near_distance_5[a] <= column_near_size_4[a] * column_near_size_4[a];
        column_second_distance_5[a] <= column_second_size_4[a] * column_second_size_4[a];
        row_near_5[a] <= row_near_4[a];
        row_second_5[a] <= row_second_4[a];
        row_near_distance_5[a] <= row_near_size_4[a] * row_near_size_4[a];
        row_second_distance_5[a] <= row_second_size_4[a] * row_second_size_4[a];
      end
    end
  endgenerate

  // offset from the next point up or down, 64 away
  function [10:0] step;
    input [10:0] offset;
    input        above;
    begin
      if (above)
        step = offset - 11'd64;
      else
        step = offset + 11'd64;
    end
  endfunction

  // offsets stay below 752 in size
  function [9:0] magnitude;
    input [10:0] offset;
    begin
      if (offset[10])
        magnitude = 10'd0 - offset[9:0];
      else
        magnitude = offset[9:0];
    end
  endfunction

  // metric and uncoded value of each subset
  wire [63:0] metric;
  wire [31:0] uncoded;

  // subsets s and s + 4 share their column and row parities
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_subset
      localparam integer A = (s >> 1) % 2;
      localparam integer B = ((s >> 1) % 2) ^ (s % 2);

      dec_subset u_subset (
        .row_size               (sizes_5[1:0]),
        .column_pair            (sizes_5[3:2] != 2'd0),
        .row_pair               (sizes_5[1:0] != 2'd0),
        .column_near            (column_near_5[A]),
        .column_second          (column_second_5[A]),
        .column_near_distance   (column_near_distance_5[A]),
        .column_second_distance (column_second_distance_5[A]),
        .row_near               (row_near_5[B]),
        .row_second             (row_second_5[B]),
        .row_near_distance      (row_near_distance_5[B]),
        .row_second_distance    (row_second_distance_5[B]),
        .metric                 ({metric[8*s+32 +: 8], metric[8*s +: 8]}),
        .uncoded                ({uncoded[4*s+16 +: 4], uncoded[4*s +: 4]})
      );
    end
  endgenerate

  reg [63:0] metric_6;
  reg [31:0] uncoded_6;

  always @(posedge data_clk) begin
    metric_6 <= metric;
    uncoded_6 <= uncoded;
  end

  assign step_valid = valid[6];
  assign step_metric = metric_6;
  assign step_uncoded = uncoded_6;
  assign step_first = info[6][0];
  assign step_last = info[6][1];
  assign step_frame_last = info[6][2];
  assign step_minislot = info[6][8:3];
  assign step_frame_number = info[6][24:9];
  assign step_modulation = info[6][27:25];
  assign busy = (valid != 6'd0);

endmodule
