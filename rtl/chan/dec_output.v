module dec_output (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             word_write,
  input             word_slot,
  input      [3:0]  word_index,
  input      [31:0] word_data,
  input             packet_close,
  input             close_slot,
  input      [31:0] close_header,
  output reg [1:0]  slot_full,
  input             dec_ready_q,
  output reg        dec_valid,
  output reg [31:0] dec_data,
  output reg        dec_last,
  output reg        frame_sent,
  output reg [15:0] frame_sent_number,
  output            busy
);

  // two packet slots, header and up to 16 words each
  wire [31:0] header [0:1];
  wire [31:0] data [0:31];

  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : g_header
      wire header_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (packet_close & (close_slot == k)),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
      );

      reg [31:0] stored;

      always @(posedge header_clk)
        stored <= close_header;

      assign header[k] = stored;
    end

    for (k = 0; k < 32; k = k + 1) begin : g_word
      wire word_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (word_write & ({word_slot, word_index} == k)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      reg [31:0] stored;

      always @(posedge word_clk)
        stored <= word_data;

      assign data[k] = stored;
    end
  endgenerate

  // sender, a word goes out in the cycle after dec_ready_q is seen high
  reg       read_slot;
  reg [4:0] read_position;

  wire [31:0] read_header = header[read_slot];
  wire [4:0]  read_count = read_header[6:2];
  wire        send = slot_full[read_slot] & dec_ready_q;
  wire        send_last = send & (read_position == read_count);
  wire [3:0]  data_index = read_position[3:0] - 4'd1;
  wire [31:0] read_word = (read_position == 5'd0) ? read_header : data[{read_slot, data_index}];

  always @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      read_position <= 5'd0;
    end else if (send_last) begin
      read_slot <= ~read_slot;
      read_position <= 5'd0;
    end else if (send) begin
      read_position <= read_position + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      slot_full <= 2'b00;
    else begin
      if (packet_close)
        slot_full[close_slot] <= 1'b1;
      if (send_last)
        slot_full[read_slot] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_data <= 32'd0;
      dec_last <= 1'b0;
      frame_sent <= 1'b0;
      frame_sent_number <= 16'd0;
    end else begin
      dec_valid <= send;
      dec_last <= send_last;
      frame_sent <= send_last & read_header[0];
      if (send)
        dec_data <= read_word;
      if (send_last & read_header[0])
        frame_sent_number <= read_header[31:16];
    end
  end

  assign busy = (slot_full != 2'b00) | dec_valid;

endmodule
