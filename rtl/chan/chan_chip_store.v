module chan_chip_store (
  input          clk,
  input          rst_n,
  input  [2:0]   read_enable,
  input  [23:0]  read_row,
  input          write_go,
  input  [1:0]   write_macro,
  input  [7:0]   write_row,
  input  [63:0]  write_data,
  input          run,
  input          run_q,
  output [191:0] read_data
);

  wire [2:0]   write_enable;
  wire [191:0] ram_data;
  reg  [2:0]   read_q;
  reg  [191:0] held_data;

  assign write_enable[0] = write_go && write_macro == 2'd0;
  assign write_enable[1] = write_go && write_macro == 2'd1;
  assign write_enable[2] = write_go && write_macro == 2'd2;

  chip_ram u_ram0 (
    .clk        (clk),
    .enable     (read_enable[0] || write_enable[0]),
    .write      (write_enable[0]),
    .address    (write_enable[0] ? write_row : read_row[7:0]),
    .write_data (write_data),
    .read_data  (ram_data[63:0])
  );

  chip_ram u_ram1 (
    .clk        (clk),
    .enable     (read_enable[1] || write_enable[1]),
    .write      (write_enable[1]),
    .address    (write_enable[1] ? write_row : read_row[15:8]),
    .write_data (write_data),
    .read_data  (ram_data[127:64])
  );

  chip_ram u_ram2 (
    .clk        (clk),
    .enable     (read_enable[2] || write_enable[2]),
    .write      (write_enable[2]),
    .address    (write_enable[2] ? write_row : read_row[23:16]),
    .write_data (write_data),
    .read_data  (ram_data[191:128])
  );

  // a write in a cycle without despread overwrites the macro output, so the
  // word read just before it is kept until the despread moves again
  always @(posedge clk) begin
    if (!rst_n)
      read_q <= 3'd0;
    else
      read_q <= read_enable;
  end

  always @(posedge clk) begin
    if (read_q[0] && !run)
      held_data[63:0] <= ram_data[63:0];
    if (read_q[1] && !run)
      held_data[127:64] <= ram_data[127:64];
    if (read_q[2] && !run)
      held_data[191:128] <= ram_data[191:128];
  end

  assign read_data = run_q ? ram_data : held_data;

  // the checks start once a reset has acted, since the state before it is arbitrary
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n)
      assert ((read_enable & write_enable) == 3'd0) else $error("chip macro read and written in one cycle");
  end

endmodule
