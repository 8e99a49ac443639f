module traceback_busy_proof (
  input         rst_n,
  input         sym_valid,
  input  [15:0] sym_i,
  input  [15:0] sym_q,
  input         sym_first,
  input         sym_last,
  input         sym_frame_last,
  input  [5:0]  sym_minislot,
  input  [15:0] sym_frame_number,
  input  [2:0]  sym_modulation,
  input  [7:0]  sym_gain,
  input         dec_ready_q,
  input  [63:0] ram_word
);

  wire clk;

  proof_clock u_clock (
    .clk (clk)
  );

  wire        sym_ready;
  wire        dec_valid;
  wire [31:0] dec_data;
  wire        dec_last;
  wire        busy;
  wire        frame_sent;
  wire [15:0] frame_sent_number;

  dec_unit u_unit (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .sym_valid         (sym_valid),
    .sym_i             (sym_i),
    .sym_q             (sym_q),
    .sym_first         (sym_first),
    .sym_last          (sym_last),
    .sym_frame_last    (sym_frame_last),
    .sym_minislot      (sym_minislot),
    .sym_frame_number  (sym_frame_number),
    .sym_modulation    (sym_modulation),
    .sym_gain          (sym_gain),
    .sym_ready         (sym_ready),
    .dec_ready_q       (dec_ready_q),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .dec_last          (dec_last),
    .busy              (busy),
    .frame_sent        (frame_sent),
    .frame_sent_number (frame_sent_number)
  );

  // reset in the first two cycles
  reg [1:0] cycles = 2'd0;

  always @(posedge clk)
    if (cycles != 2'd3)
      cycles <= cycles + 2'd1;

  always @(*)
    if (cycles < 2'd2)
      assume (!rst_n);

  // the add-compare-select counts a job from its allocation until the trace-back has read it, so its busy flag
  // covers every committed job, and the trace-back's flag can't change STATUS bit 5 on its own.
  always @(posedge clk)
    if (cycles == 2'd3)
      assert (u_unit.u_traceback.committed == 3'd0 || u_unit.acs_busy);

  // the cover task shows that the assumptions leave jobs to commit
`ifdef COVER
  always @(posedge clk)
    if (cycles == 2'd3)
      cover (u_unit.u_traceback.committed == 3'd2);
`endif

endmodule

// the decision memory returns any word
module fakeregfile_128x64 (
  output [63:0] rdata_out,
  input  [6:0]  raddr_in,
  input         ren_in,
  input         rclk,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  input         wen_in,
  input         wclk
);

  assign rdata_out = traceback_busy_proof.ram_word;

endmodule
