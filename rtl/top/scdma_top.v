module scdma_top (
  input         clk,
  input         rst_n,
  input         frame_strobe,
  input         chip_valid,
  input  [2:0]  chip_channel,
  input  [7:0]  chip_i,
  input  [7:0]  chip_q,
  output        mac_valid,
  output [63:0] mac_data,
  output        mac_last,
  input         mac_ready,
  input         hclk,
  input         hresetn,
  input         hsel,
  input  [15:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input         hwrite,
  input  [2:0]  hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  [2:0]  hburst,
  input  [3:0]  hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  [31:0] hwdata,
  input         hready,
  output        hreadyout,
  output [31:0] hrdata,
  output        hresp,
  input         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  [17:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [17:0] scan_out
);

  // resets
  // every top unit and partition registers the core reset once more, which keeps each
  // reset net local to its part of the band
  wire core_reset_n;
  wire fabric_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_reset_n)
  );

  reset_sync_release u_fabric_reset_sync (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .rst_n       (fabric_reset_n)
  );

  // register bridge, east end
  wire        bridge_request;
  wire        bridge_global;
  wire [10:2] bridge_addr;
  wire        bridge_write;
  wire [31:0] bridge_wdata;
  wire        bridge_ack;
  wire        core_ready;
  wire [31:0] bridge_rdata;
  wire        fabric_hreadyout;

  scdma_bridge_fabric u_bridge_fabric (
    .hclk           (hclk),
    .rst_n          (fabric_reset_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans_active  (htrans[1]),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (fabric_hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .bridge_request (bridge_request),
    .bridge_global  (bridge_global),
    .bridge_addr    (bridge_addr),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack     (bridge_ack),
    .core_ready     (core_ready),
    .bridge_rdata   (bridge_rdata)
  );

  // the bus expects hreadyout high throughout a reset, which reaches the bridge's
  // flops only through the synchronizer
  assign hreadyout = fabric_hreadyout | ~hresetn;

  wire [7:0]  channel_enable;
  wire        load_write;
  wire [15:0] load_value;
  wire [15:0] frame_count;
  wire        frame_valid;
  wire        load_pending;
  wire [15:0] load_number;
  wire [7:0]  issue_write;
  wire [7:0]  issue_read;
  wire        issue_read_any;
  wire [5:0]  issue_addr;
  wire [31:0] issue_wdata;
  wire [159:0] chain_rdata;

  scdma_bridge_core u_bridge_core (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .bridge_request (bridge_request),
    .bridge_global  (bridge_global),
    .bridge_addr    (bridge_addr),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack     (bridge_ack),
    .core_ready     (core_ready),
    .bridge_rdata   (bridge_rdata),
    .channel_enable (channel_enable),
    .load_write     (load_write),
    .load_value     (load_value),
    .frame_count    (frame_count),
    .frame_valid    (frame_valid),
    .load_pending   (load_pending),
    .load_number    (load_number),
    .issue_write    (issue_write),
    .issue_read     (issue_read),
    .issue_read_any (issue_read_any),
    .issue_addr     (issue_addr),
    .issue_wdata    (issue_wdata),
    .chain_rdata    (chain_rdata[128 +: 32])
  );

  // chip feed, west end
  wire [7:0] feed_valid;
  wire [7:0] feed_west_i;
  wire [7:0] feed_west_q;
  wire [7:0] feed_east_i;
  wire [7:0] feed_east_q;

  scdma_chip_feed u_chip_feed (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .chip_valid     (chip_valid),
    .chip_channel   (chip_channel),
    .chip_i         (chip_i),
    .chip_q         (chip_q),
    .channel_enable (channel_enable),
    .feed_valid     (feed_valid),
    .west_i         (feed_west_i),
    .west_q         (feed_west_q),
    .east_i         (feed_east_i),
    .east_q         (feed_east_q)
  );

  // frame timing, middle of the band
  wire        feed_west_start;
  wire        feed_east_start;
  wire [15:0] feed_west_number;
  wire [15:0] feed_east_number;

  scdma_frame_timing u_frame_timing (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .frame_strobe   (frame_strobe),
    .load_write     (load_write),
    .load_value     (load_value),
    .frame_count    (frame_count),
    .frame_valid    (frame_valid),
    .load_pending   (load_pending),
    .load_number    (load_number),
    .west_start     (feed_west_start),
    .east_start     (feed_east_start),
    .west_number    (feed_west_number),
    .east_number    (feed_east_number)
  );

  // band columns, with partition c above the band and partition c+4 below it
  wire [7:0]   chan_rst_n;
  wire [7:0]   chan_chip_valid;
  wire [31:0]  column_chip_i;
  wire [31:0]  column_chip_q;
  wire [7:0]   chan_frame_start;
  wire [63:0]  column_frame_number;
  wire [7:0]   chan_reg_write;
  wire [7:0]   chan_reg_read;
  wire [23:0]  column_reg_addr;
  wire [127:0] column_reg_wdata;
  wire [255:0] chan_reg_rdata;

  assign chain_rdata[31:0] = 32'd0;

  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : g_column
      scdma_band_column u_column (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .feed_valid        ({feed_valid[column + 4], feed_valid[column]}),
        .feed_i            (column < 2 ? feed_west_i : feed_east_i),
        .feed_q            (column < 2 ? feed_west_q : feed_east_q),
        .feed_start        ({2{column < 2 ? feed_west_start : feed_east_start}}),
        .feed_number       (column < 2 ? feed_west_number : feed_east_number),
        .issue_write       ({issue_write[column + 4], issue_write[column]}),
        .issue_read        ({issue_read[column + 4], issue_read[column]}),
        .issue_read_any    (issue_read_any),
        .issue_addr        (issue_addr),
        .issue_wdata       (issue_wdata),
        .upper_rdata       (chan_reg_rdata[32*column +: 32]),
        .lower_rdata       (chan_reg_rdata[32*(column + 4) +: 32]),
        .chain_in          (chain_rdata[32*column +: 32]),
        .chain_out         (chain_rdata[32*(column + 1) +: 32]),
        .chan_rst_n        ({chan_rst_n[column + 4], chan_rst_n[column]}),
        .chan_chip_valid   ({chan_chip_valid[column + 4], chan_chip_valid[column]}),
        .chan_chip_i       (column_chip_i[8*column +: 8]),
        .chan_chip_q       (column_chip_q[8*column +: 8]),
        .chan_frame_start  ({chan_frame_start[column + 4], chan_frame_start[column]}),
        .chan_frame_number (column_frame_number[16*column +: 16]),
        .chan_reg_write    ({chan_reg_write[column + 4], chan_reg_write[column]}),
        .chan_reg_read     ({chan_reg_read[column + 4], chan_reg_read[column]}),
        .chan_reg_addr     (column_reg_addr[6*column +: 6]),
        .chan_reg_wdata    (column_reg_wdata[32*column +: 32])
      );
    end
  endgenerate

  // partitions
  wire [7:0]   chan_dec_valid;
  wire [255:0] chan_dec_data;
  wire [7:0]   chan_dec_last;
  wire [7:0]   chan_dec_ready;

  scdma_chan u_chan0 (
    .clk          (clk),
    .rst_n        (chan_rst_n[0]),
    .chip_valid   (chan_chip_valid[0]),
    .chip_i       (column_chip_i[7:0]),
    .chip_q       (column_chip_q[7:0]),
    .frame_start  (chan_frame_start[0]),
    .frame_number (column_frame_number[15:0]),
    .reg_write    (chan_reg_write[0]),
    .reg_read     (chan_reg_read[0]),
    .reg_addr     (column_reg_addr[5:0]),
    .reg_wdata    (column_reg_wdata[31:0]),
    .reg_rdata    (chan_reg_rdata[31:0]),
    .dec_valid    (chan_dec_valid[0]),
    .dec_data     (chan_dec_data[31:0]),
    .dec_last     (chan_dec_last[0]),
    .dec_ready    (chan_dec_ready[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  scdma_chan u_chan1 (
    .clk          (clk),
    .rst_n        (chan_rst_n[1]),
    .chip_valid   (chan_chip_valid[1]),
    .chip_i       (column_chip_i[15:8]),
    .chip_q       (column_chip_q[15:8]),
    .frame_start  (chan_frame_start[1]),
    .frame_number (column_frame_number[31:16]),
    .reg_write    (chan_reg_write[1]),
    .reg_read     (chan_reg_read[1]),
    .reg_addr     (column_reg_addr[11:6]),
    .reg_wdata    (column_reg_wdata[63:32]),
    .reg_rdata    (chan_reg_rdata[63:32]),
    .dec_valid    (chan_dec_valid[1]),
    .dec_data     (chan_dec_data[63:32]),
    .dec_last     (chan_dec_last[1]),
    .dec_ready    (chan_dec_ready[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  scdma_chan u_chan2 (
    .clk          (clk),
    .rst_n        (chan_rst_n[2]),
    .chip_valid   (chan_chip_valid[2]),
    .chip_i       (column_chip_i[23:16]),
    .chip_q       (column_chip_q[23:16]),
    .frame_start  (chan_frame_start[2]),
    .frame_number (column_frame_number[47:32]),
    .reg_write    (chan_reg_write[2]),
    .reg_read     (chan_reg_read[2]),
    .reg_addr     (column_reg_addr[17:12]),
    .reg_wdata    (column_reg_wdata[95:64]),
    .reg_rdata    (chan_reg_rdata[95:64]),
    .dec_valid    (chan_dec_valid[2]),
    .dec_data     (chan_dec_data[95:64]),
    .dec_last     (chan_dec_last[2]),
    .dec_ready    (chan_dec_ready[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  scdma_chan u_chan3 (
    .clk          (clk),
    .rst_n        (chan_rst_n[3]),
    .chip_valid   (chan_chip_valid[3]),
    .chip_i       (column_chip_i[31:24]),
    .chip_q       (column_chip_q[31:24]),
    .frame_start  (chan_frame_start[3]),
    .frame_number (column_frame_number[63:48]),
    .reg_write    (chan_reg_write[3]),
    .reg_read     (chan_reg_read[3]),
    .reg_addr     (column_reg_addr[23:18]),
    .reg_wdata    (column_reg_wdata[127:96]),
    .reg_rdata    (chan_reg_rdata[127:96]),
    .dec_valid    (chan_dec_valid[3]),
    .dec_data     (chan_dec_data[127:96]),
    .dec_last     (chan_dec_last[3]),
    .dec_ready    (chan_dec_ready[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  scdma_chan u_chan4 (
    .clk          (clk),
    .rst_n        (chan_rst_n[4]),
    .chip_valid   (chan_chip_valid[4]),
    .chip_i       (column_chip_i[7:0]),
    .chip_q       (column_chip_q[7:0]),
    .frame_start  (chan_frame_start[4]),
    .frame_number (column_frame_number[15:0]),
    .reg_write    (chan_reg_write[4]),
    .reg_read     (chan_reg_read[4]),
    .reg_addr     (column_reg_addr[5:0]),
    .reg_wdata    (column_reg_wdata[31:0]),
    .reg_rdata    (chan_reg_rdata[159:128]),
    .dec_valid    (chan_dec_valid[4]),
    .dec_data     (chan_dec_data[159:128]),
    .dec_last     (chan_dec_last[4]),
    .dec_ready    (chan_dec_ready[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8])
  );

  scdma_chan u_chan5 (
    .clk          (clk),
    .rst_n        (chan_rst_n[5]),
    .chip_valid   (chan_chip_valid[5]),
    .chip_i       (column_chip_i[15:8]),
    .chip_q       (column_chip_q[15:8]),
    .frame_start  (chan_frame_start[5]),
    .frame_number (column_frame_number[31:16]),
    .reg_write    (chan_reg_write[5]),
    .reg_read     (chan_reg_read[5]),
    .reg_addr     (column_reg_addr[11:6]),
    .reg_wdata    (column_reg_wdata[63:32]),
    .reg_rdata    (chan_reg_rdata[191:160]),
    .dec_valid    (chan_dec_valid[5]),
    .dec_data     (chan_dec_data[191:160]),
    .dec_last     (chan_dec_last[5]),
    .dec_ready    (chan_dec_ready[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10])
  );

  scdma_chan u_chan6 (
    .clk          (clk),
    .rst_n        (chan_rst_n[6]),
    .chip_valid   (chan_chip_valid[6]),
    .chip_i       (column_chip_i[23:16]),
    .chip_q       (column_chip_q[23:16]),
    .frame_start  (chan_frame_start[6]),
    .frame_number (column_frame_number[47:32]),
    .reg_write    (chan_reg_write[6]),
    .reg_read     (chan_reg_read[6]),
    .reg_addr     (column_reg_addr[17:12]),
    .reg_wdata    (column_reg_wdata[95:64]),
    .reg_rdata    (chan_reg_rdata[223:192]),
    .dec_valid    (chan_dec_valid[6]),
    .dec_data     (chan_dec_data[223:192]),
    .dec_last     (chan_dec_last[6]),
    .dec_ready    (chan_dec_ready[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12])
  );

  scdma_chan u_chan7 (
    .clk          (clk),
    .rst_n        (chan_rst_n[7]),
    .chip_valid   (chan_chip_valid[7]),
    .chip_i       (column_chip_i[31:24]),
    .chip_q       (column_chip_q[31:24]),
    .frame_start  (chan_frame_start[7]),
    .frame_number (column_frame_number[63:48]),
    .reg_write    (chan_reg_write[7]),
    .reg_read     (chan_reg_read[7]),
    .reg_addr     (column_reg_addr[23:18]),
    .reg_wdata    (column_reg_wdata[127:96]),
    .reg_rdata    (chan_reg_rdata[255:224]),
    .dec_valid    (chan_dec_valid[7]),
    .dec_data     (chan_dec_data[255:224]),
    .dec_last     (chan_dec_last[7]),
    .dec_ready    (chan_dec_ready[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14])
  );

  // decoded streams, with a station at each partition and a relay midway for columns 0 and 1.
  // The station and relay take the reset through the partition's band register and a register
  // of their own in place of the partition's input register, so that they enter and leave
  // reset in the same cycles as the partition's output unit.
  wire [7:0]      link_valid;
  wire [8*33-1:0] link_data;
  wire [7:0]      link_ready;

  genvar channel;
  generate
    for (channel = 0; channel < 8; channel = channel + 1) begin : g_stream
      wire        station_valid;
      wire [32:0] station_data;
      wire        station_ready;

      (* keep *)
      reg         stream_reset_n;

      always @(posedge clk) begin
        stream_reset_n <= chan_rst_n[channel];
      end

      scdma_dec_station u_station (
        .clk       (clk),
        .rst_n     (stream_reset_n),
        .dec_valid (chan_dec_valid[channel]),
        .dec_data  (chan_dec_data[32*channel +: 32]),
        .dec_last  (chan_dec_last[channel]),
        .dec_ready (chan_dec_ready[channel]),
        .out_valid (station_valid),
        .out_data  (station_data),
        .out_ready (station_ready)
      );

      if (channel % 4 < 2) begin : g_far
        scdma_relay #(
          .WIDTH (33)
        ) u_relay (
          .clk       (clk),
          .rst_n     (stream_reset_n),
          .in_valid  (station_valid),
          .in_data   (station_data),
          .in_ready  (station_ready),
          .out_valid (link_valid[channel]),
          .out_data  (link_data[33*channel +: 33]),
          .out_ready (link_ready[channel])
        );
      end else begin : g_near
        assign link_valid[channel] = station_valid;
        assign link_data[33*channel +: 33] = station_data;
        assign station_ready = link_ready[channel];
      end
    end
  endgenerate

  // arbiter and packing, east end
  scdma_mac_arbiter u_mac_arbiter (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .link_valid (link_valid),
    .link_data  (link_data),
    .link_ready (link_ready),
    .mac_valid  (mac_valid),
    .mac_data   (mac_data),
    .mac_last   (mac_last),
    .mac_ready  (mac_ready)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[17:16] = 2'b00;

endmodule
