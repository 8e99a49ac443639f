`timescale 1ns / 1ps

// The partition's input registers are named by FEED_VALID, FEED_I, FEED_Q, FEED_START and
// FEED_NUMBER, which the script finds in the partition's RTL.
module feed_latency_tb;

  localparam int WINDOW = 12;
  localparam logic [15:0] FIRST_FRAME = 16'h1234;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        frame_strobe = 1'b0;
  logic        chip_valid = 1'b0;
  logic [2:0]  chip_channel = 3'd0;
  logic [7:0]  chip_i = 8'd0;
  logic [7:0]  chip_q = 8'd0;
  wire         mac_valid;
  wire  [63:0] mac_data;
  wire         mac_last;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = 16'd0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = 32'd0;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire  [17:0] scan_out;

  scdma_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .frame_strobe (frame_strobe),
    .chip_valid   (chip_valid),
    .chip_channel (chip_channel),
    .chip_i       (chip_i),
    .chip_q       (chip_q),
    .mac_valid    (mac_valid),
    .mac_data     (mac_data),
    .mac_last     (mac_last),
    .mac_ready    (1'b1),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (3'd2),
    .hburst       (3'd0),
    .hprot        (4'b0011),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .scan_en      (1'b0),
    .scan_in      (18'd0),
    .scan_out     (scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // input registers of each partition
  wire [7:0]   chip_seen;
  wire [63:0]  chip_i_seen;
  wire [63:0]  chip_q_seen;
  wire [7:0]   start_seen;
  wire [127:0] number_seen;

`define FEED_CHAN(n) \
  assign chip_seen[n] = dut.u_chan``n``.`FEED_VALID; \
  assign chip_i_seen[8*n +: 8] = dut.u_chan``n``.`FEED_I; \
  assign chip_q_seen[8*n +: 8] = dut.u_chan``n``.`FEED_Q; \
  assign start_seen[n] = dut.u_chan``n``.`FEED_START; \
  assign number_seen[16*n +: 16] = dut.u_chan``n``.`FEED_NUMBER;

  `FEED_CHAN(0)
  `FEED_CHAN(1)
  `FEED_CHAN(2)
  `FEED_CHAN(3)
  `FEED_CHAN(4)
  `FEED_CHAN(5)
  `FEED_CHAN(6)
  `FEED_CHAN(7)

  int errors = 0;

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    @(negedge hclk);
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    hsel = 1'b1;
    htrans = NONSEQ;
    hwrite = 1'b1;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = data;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    if (hresp !== 1'b0) begin
      $error("write of 0x%04h got ERROR", address);
      errors++;
    end
  endtask

  // cycle 1 is the edge at which the top's port register takes the input; the latency is the
  // cycle in which the partition's input register holds it
  task automatic send_chip(input int channel);
    int latency [8];
    logic [7:0] value_i;
    logic [7:0] value_q;
    value_i = 8'h30 + 8'(channel);
    value_q = 8'hC0 - 8'(channel);
    latency = '{default: 0};
    @(negedge clk);
    chip_valid = 1'b1;
    chip_channel = 3'(channel);
    chip_i = value_i;
    chip_q = value_q;
    for (int cycle = 1; cycle <= WINDOW; cycle++) begin
      @(negedge clk);
      chip_valid = 1'b0;
      chip_i = 8'd0;
      chip_q = 8'd0;
      for (int instance_index = 0; instance_index < 8; instance_index++) begin
        if (chip_seen[instance_index] !== 1'b0 && latency[instance_index] == 0) begin
          latency[instance_index] = cycle;
          if (instance_index != channel || chip_seen[instance_index] !== 1'b1) begin
            $error("chip for channel %0d reached instance %0d (%b) in cycle %0d", channel, instance_index,
                   chip_seen[instance_index], cycle);
            errors++;
          end else if (chip_i_seen[8*instance_index +: 8] !== value_i
                       || chip_q_seen[8*instance_index +: 8] !== value_q) begin
            $error("chip for channel %0d: I and Q %h %h in the input register with its valid, expected %h %h",
                   channel, chip_i_seen[8*instance_index +: 8], chip_q_seen[8*instance_index +: 8], value_i,
                   value_q);
            errors++;
          end
        end
      end
    end
    $display("chip channel %0d instance %0d latency %0d", channel, channel, latency[channel]);
    if (latency[channel] == 0) begin
      $error("chip for channel %0d never reached its instance", channel);
      errors++;
    end
  endtask

  task automatic send_strobe(input int strobe, input logic [15:0] number);
    int latency [8];
    latency = '{default: 0};
    @(negedge clk);
    frame_strobe = 1'b1;
    for (int cycle = 1; cycle <= WINDOW; cycle++) begin
      @(negedge clk);
      frame_strobe = 1'b0;
      for (int instance_index = 0; instance_index < 8; instance_index++) begin
        if (start_seen[instance_index] !== 1'b0 && latency[instance_index] == 0) begin
          latency[instance_index] = cycle;
          if (start_seen[instance_index] !== 1'b1 || number_seen[16*instance_index +: 16] !== number) begin
            $error("strobe %0d at instance %0d: frame_start %b with number %h, expected 1 with %h", strobe,
                   instance_index, start_seen[instance_index], number_seen[16*instance_index +: 16], number);
            errors++;
          end
        end
      end
    end
    for (int instance_index = 0; instance_index < 8; instance_index++) begin
      $display("frame strobe %0d instance %0d latency %0d", strobe, instance_index, latency[instance_index]);
      if (latency[instance_index] == 0) begin
        $error("strobe %0d never reached instance %0d", strobe, instance_index);
        errors++;
      end
    end
  endtask

  initial begin
    repeat (48) @(posedge clk);
    @(posedge hclk);
    hresetn <= 1'b1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (200) @(posedge clk);

    write_register(16'h0008, 32'h0000_00FF);
    write_register(16'h000C, {16'd0, FIRST_FRAME});
    repeat (60) @(posedge clk);

    send_strobe(0, FIRST_FRAME);
    repeat (10) @(posedge clk);
    send_strobe(1, FIRST_FRAME + 16'd1);
    for (int channel = 0; channel < 8; channel++) begin
      repeat (5) @(posedge clk);
      send_chip(channel);
    end

    if (errors != 0)
      $error("feed latency: %0d errors", errors);
    else
      $display("feed latency: measured");
    $finish;
  end

endmodule
