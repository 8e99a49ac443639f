`timescale 1ns / 1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 48;
  localparam int CHECK_FROM = 24;
  localparam int CHECK_CYCLES = 5000;
  localparam int PRINTED = 20;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'd2;

  // ports, every input driven from the start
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
  logic        mac_ready = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = 16'd0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = WORD;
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
    .mac_ready    (mac_ready),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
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

  // clocks, with an offset so that the two drift through every phase
  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // partition pins
  wire [7:0]   chan_dec_valid;
  wire [7:0]   chan_dec_last;
  wire [7:0]   chan_dec_ready;
  wire [255:0] chan_dec_data;
  wire [255:0] chan_reg_rdata;

`define XCHECK_CHAN(n) \
  assign chan_dec_valid[n] = dut.u_chan``n``.dec_valid; \
  assign chan_dec_last[n] = dut.u_chan``n``.dec_last; \
  assign chan_dec_ready[n] = dut.u_chan``n``.dec_ready; \
  assign chan_dec_data[32*n +: 32] = dut.u_chan``n``.dec_data; \
  assign chan_reg_rdata[32*n +: 32] = dut.u_chan``n``.reg_rdata;

  `XCHECK_CHAN(0)
  `XCHECK_CHAN(1)
  `XCHECK_CHAN(2)
  `XCHECK_CHAN(3)
  `XCHECK_CHAN(4)
  `XCHECK_CHAN(5)
  `XCHECK_CHAN(6)
  `XCHECK_CHAN(7)

  // checks
  int unknowns = 0;
  int core_checks = 0;
  int fabric_checks = 0;
  int beats = 0;
  int packets = 0;
  int reads = 0;
  bit checking = 0;

  task automatic unknown(input string name, input string domain);
    if (unknowns < PRINTED)
      $display("unknown: %s at %s cycle %0d (%0t)", name, domain, cycle, $realtime);
    unknowns++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(mac_valid))
        unknown("mac_valid", "core");
      if ($isunknown(mac_last))
        unknown("mac_last", "core");
      if (mac_valid === 1'b1 && $isunknown(mac_data))
        unknown("mac_data with mac_valid", "core");
      if ($isunknown(scan_out))
        unknown("scan_out", "core");
      for (int channel = 0; channel < 8; channel++) begin
        if ($isunknown(chan_dec_valid[channel]))
          unknown($sformatf("u_chan%0d.dec_valid", channel), "core");
        if ($isunknown(chan_dec_last[channel]))
          unknown($sformatf("u_chan%0d.dec_last", channel), "core");
        if ($isunknown(chan_dec_ready[channel]))
          unknown($sformatf("u_chan%0d.dec_ready", channel), "core");
        if ($isunknown(chan_reg_rdata[32*channel +: 32]))
          unknown($sformatf("u_chan%0d.reg_rdata", channel), "core");
        if (chan_dec_valid[channel] === 1'b1 && $isunknown(chan_dec_data[32*channel +: 32]))
          unknown($sformatf("u_chan%0d.dec_data with dec_valid", channel), "core");
      end
      if (mac_valid === 1'b1 && mac_ready === 1'b1) begin
        beats++;
        if (mac_last === 1'b1)
          packets++;
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      fabric_checks++;
      if ($isunknown(hreadyout))
        unknown("hreadyout", "fabric");
      if ($isunknown(hresp))
        unknown("hresp", "fabric");
    end
  end

  // one AHB-Lite transfer; inputs change and outputs are read at the falling edge
  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic error);
    @(negedge hclk);
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    hsel = 1'b1;
    htrans = NONSEQ;
    hwrite = write;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write ? data : 32'd0;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    rdata = hrdata;
    error = hresp;
    if (!write && error === 1'b0) begin
      reads++;
      if ($isunknown(rdata))
        unknown($sformatf("hrdata of a read of 0x%04h", address), "fabric");
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    ahb_transfer(1'b1, address, data, rdata, error);
    if (error !== 1'b0)
      $error("write of 0x%04h got %b", address, error);
  endtask

  task automatic read_register(input logic [15:0] address);
    logic [31:0] rdata;
    logic error;
    ahb_transfer(1'b0, address, 32'd0, rdata, error);
    $display("read 0x%04h: 0x%08h, hresp %b", address, rdata, error);
  endtask

  // stimulus: both resets, idle, then a few registers and one short frame on channel 0
  initial begin
    logic [31:0] rdata;
    logic error;
    logic [15:0] noise;

    repeat (CHECK_FROM) @(posedge clk);
    checking = 1;
    repeat (RESET_CYCLES - CHECK_FROM) @(posedge clk);
    @(posedge hclk);
    hresetn <= 1'b1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (200) @(posedge clk);

    read_register(16'h0000);
    ahb_transfer(1'b0, 16'h0002, 32'd0, rdata, error);
    if (error !== 1'b1)
      $error("unaligned read gave no ERROR");
    write_register(16'h0008, 32'h0000_00FF);
    write_register(16'h1000, 32'h0040_2200);
    write_register(16'h000C, 32'h0000_0005);
    read_register(16'h1004);
    read_register(16'h000C);
    repeat (60) @(posedge clk);

    // 128 chips, the first with the strobe, while mac_ready falls every fifth cycle
    noise = 16'h1D2B;
    @(negedge clk);
    for (int chip = 0; chip < 128; chip++) begin
      frame_strobe = chip == 0;
      chip_valid = 1'b1;
      chip_channel = 3'd0;
      noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
      chip_i = noise[7:0];
      chip_q = noise[15:8];
      @(negedge clk);
    end
    frame_strobe = 1'b0;
    chip_valid = 1'b0;
    chip_i = 8'd0;
    chip_q = 8'd0;

    fork
      forever @(negedge clk) mac_ready = cycle % 5 != 0;
      begin
        read_register(16'h1004);
        read_register(16'h0010);
        while (cycle < CHECK_FROM + CHECK_CYCLES)
          @(posedge clk);
      end
    join_any
    disable fork;
    mac_ready = 1'b1;
    repeat (2) @(posedge clk);
    checking = 0;

    $display("xcheck: %0d core and %0d fabric cycles checked, %0d register reads, %0d beats in %0d packets",
             core_checks, fabric_checks, reads, beats, packets);
    if (unknowns != 0)
      $error("xcheck: %0d unknown values", unknowns);
    else
      $display("xcheck: no unknown control output");
    $finish;
  end

endmodule
