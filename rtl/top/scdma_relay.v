module scdma_relay #(
  parameter WIDTH = 33
) (
  input              clk,
  input              rst_n,
  input              in_valid,
  input  [WIDTH-1:0] in_data,
  output             in_ready,
  output             out_valid,
  output [WIDTH-1:0] out_data,
  input              out_ready
);

  reg             main_valid;
  reg [WIDTH-1:0] main_data;
  reg             spare_valid;
  reg [WIDTH-1:0] spare_data;

  wire advance = out_ready | ~main_valid;

  // ready comes from a flop, so no combinational path runs back along the band
  assign in_ready = ~spare_valid;
  assign out_valid = main_valid;
  assign out_data = main_data;

  // occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      main_valid <= spare_valid | in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && !spare_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // words
  always @(posedge clk) begin
    if (advance)
      main_data <= spare_valid ? spare_data : in_data;
    if (!spare_valid)
      spare_data <= in_data;
  end

endmodule
