module scdma_dec_station (
  input         clk,
  input         rst_n,
  input         dec_valid,
  input  [31:0] dec_data,
  input         dec_last,
  output reg    dec_ready,
  output        out_valid,
  output [32:0] out_data,
  input         out_ready
);

  reg [32:0] entry [0:3];
  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;
  reg [2:0]  count;

  wire       pop = out_valid & out_ready;
  wire [2:0] count_next = count + {2'b00, dec_valid} - {2'b00, pop};

  assign out_valid = (count != 3'd0);
  assign out_data = entry[read_pointer];

  // ready has a latency of two cycles, and up to two words can still arrive after it falls.
  // Holding it low above one word makes four entries enough at full rate.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      dec_ready <= 1'b0;
    end else begin
      if (dec_valid)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count_next;
      dec_ready <= (count_next <= 3'd1);
    end
  end

  // storage
  always @(posedge clk) begin
    if (dec_valid)
      entry[write_pointer] <= {dec_last, dec_data};
  end

endmodule
