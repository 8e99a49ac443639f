module chan_lane (
  input          clk,
  input          pass_first,
  input          pass_select,
  input          pass_last,
  input  [191:0] chips,
  input  [3:0]   next_select,
  input  [6:0]   next_code,
  input          next_zero,
  output [31:0]  sums
);

  reg [3:0]  select;
  reg [15:0] chip;
  reg [6:0]  code;
  reg        zero;
  reg        first_chip;
  reg        negate;
  reg [15:0] sum_i;
  reg [15:0] sum_q;
  reg [15:0] chip_selected;

  wire code_step = !pass_first && !pass_last;

  // stream select
  always @(*) begin
    case (select)
      4'd0:    chip_selected = chips[15:0];
      4'd1:    chip_selected = chips[31:16];
      4'd2:    chip_selected = chips[47:32];
      4'd3:    chip_selected = chips[63:48];
      4'd4:    chip_selected = chips[79:64];
      4'd5:    chip_selected = chips[95:80];
      4'd6:    chip_selected = chips[111:96];
      4'd7:    chip_selected = chips[127:112];
      4'd8:    chip_selected = chips[143:128];
      4'd9:    chip_selected = chips[159:144];
      4'd10:   chip_selected = chips[175:160];
      default: chip_selected = chips[191:176];
    endcase
  end

  // chip 0 of every code is +1, and from chip 1 on the code register holds
  // base sequence bit n + P - 2 in cycle n. the sign and the start of each
  // sum are registered a cycle early, so the adders start at flops of their
  // own lane and not at the broadcast pass position.
  always @(posedge clk) begin
    first_chip <= pass_last;
    negate <= !pass_last && !zero && (pass_first ? code[0] : code[1]);
  end

  wire [15:0] chip_i = {{8{chip[7]}}, chip[7:0]};
  wire [15:0] chip_q = {{8{chip[15]}}, chip[15:8]};
  wire [15:0] base_i = first_chip ? 16'd0 : sum_i;
  wire [15:0] base_q = first_chip ? 16'd0 : sum_q;
  wire [15:0] next_i = base_i + (chip_i ^ {16{negate}}) + {15'd0, negate};
  wire [15:0] next_q = base_q + (chip_q ^ {16{negate}}) + {15'd0, negate};

  assign sums = {next_q, next_i};

  always @(posedge clk) begin
    if (pass_select)
      select <= next_select;
    chip <= chip_selected;
    sum_i <= next_i;
    sum_q <= next_q;
  end

  always @(posedge clk) begin
    if (pass_last) begin
      code <= next_code;
      zero <= next_zero;
    end else if (code_step) begin
      code <= {code[1] ^ code[0], code[6:1]};
    end
  end

endmodule
