module scdma_band_column (
  input             clk,
  input             rst_n,
  input      [1:0]  feed_valid,
  input      [7:0]  feed_i,
  input      [7:0]  feed_q,
  input      [1:0]  feed_start,
  input      [15:0] feed_number,
  input      [1:0]  issue_write,
  input      [1:0]  issue_read,
  input             issue_read_any,
  input      [5:0]  issue_addr,
  input      [31:0] issue_wdata,
  input      [31:0] upper_rdata,
  input      [31:0] lower_rdata,
  input      [31:0] chain_in,
  output reg [31:0] chain_out,
  (* keep *)
  output reg [1:0]  chan_rst_n,
  output reg [1:0]  chan_chip_valid,
  (* keep *)
  output reg [7:0]  chan_chip_i,
  (* keep *)
  output reg [7:0]  chan_chip_q,
  output reg [1:0]  chan_frame_start,
  (* keep *)
  output reg [15:0] chan_frame_number,
  output reg [1:0]  chan_reg_write,
  output reg [1:0]  chan_reg_read,
  (* keep *)
  output reg [5:0]  chan_reg_addr,
  (* keep *)
  output reg [31:0] chan_reg_wdata
);

  reg pass_chain;
  reg pick_upper;
  reg pick_lower;

  // local core reset
  (* keep *)
  reg local_reset_n;

  always @(posedge clk) begin
    local_reset_n <= rst_n;
  end

  // every column holds its own copies and every partition its own reset register. All are
  // kept, because synthesis would otherwise join the equal registers of the band.
  always @(posedge clk) begin
    chan_rst_n <= {2{rst_n}};
  end

  // strobes, last of three top stages
  always @(posedge clk) begin
    if (!local_reset_n) begin
      chan_chip_valid <= 2'b00;
      chan_frame_start <= 2'b00;
      chan_reg_write <= 2'b00;
      chan_reg_read <= 2'b00;
    end else begin
      chan_chip_valid <= feed_valid;
      chan_frame_start <= feed_start;
      chan_reg_write <= issue_write;
      chan_reg_read <= issue_read;
    end
  end

  always @(posedge clk) begin
    chan_chip_i <= feed_i;
    chan_chip_q <= feed_q;
    chan_frame_number <= feed_number;
    chan_reg_addr <= issue_addr;
    chan_reg_wdata <= issue_wdata;
  end

  // read data chain, west to east
  always @(posedge clk) begin
    if (!local_reset_n) begin
      pass_chain <= 1'b0;
      pick_upper <= 1'b0;
      pick_lower <= 1'b0;
    end else if (issue_read_any) begin
      pass_chain <= ~|issue_read;
      pick_upper <= issue_read[0];
      pick_lower <= issue_read[1];
    end
  end

  always @(posedge clk) begin
    chain_out <= ({32{pass_chain}} & chain_in)
               | ({32{pick_upper}} & upper_rdata)
               | ({32{pick_lower}} & lower_rdata);
  end

endmodule
