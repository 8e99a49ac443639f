module dec_input (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             sym_valid,
  input      [15:0] sym_i,
  input      [15:0] sym_q,
  input             sym_first,
  input             sym_last,
  input             sym_frame_last,
  input      [5:0]  sym_minislot,
  input      [15:0] sym_frame_number,
  input      [2:0]  sym_modulation,
  input      [7:0]  sym_gain,
  output reg        sym_ready,
  output            head_valid,
  output     [67:0] head_record,
  input             head_take,
  output            busy
);

  wire push = sym_valid & sym_ready;

  // the head is always in one register, so the multipliers start from flops
  reg [1:0] count;

  wire [1:0] count_next = count + {1'b0, push} - {1'b0, head_take};
  wire       head_load = push & ((count == 2'd0) | ((count == 2'd1) & head_take)) | ((count == 2'd2) & head_take);
  wire       spare_load = push & (count != 2'd0) & ~((count == 2'd1) & head_take);

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      sym_ready <= 1'b0;
    end else begin
      count <= count_next;
      sym_ready <= (count_next != 2'd2);
    end
  end

  wire [67:0] record = {sym_gain, sym_modulation, sym_frame_number, sym_minislot,
                        sym_frame_last, sym_last, sym_first, sym_q, sym_i};

  wire head_clk;
  wire spare_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  reg [67:0] head;
  reg [67:0] spare;

  always @(posedge head_clk)
    head <= (count == 2'd2) ? spare : record;

  always @(posedge spare_clk)
    spare <= record;

  assign head_valid = (count != 2'd0);
  assign head_record = head;
  assign busy = head_valid;

endmodule
