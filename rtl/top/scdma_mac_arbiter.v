module scdma_mac_arbiter (
  input              clk,
  input              rst_n,
  input  [7:0]       link_valid,
  input  [8*33-1:0]  link_data,
  output [7:0]       link_ready,
  output reg         mac_valid,
  output reg [63:0]  mac_data,
  output reg         mac_last,
  input              mac_ready
);

  // local core reset
  (* keep *)
  reg local_reset_n;

  always @(posedge clk) begin
    local_reset_n <= rst_n;
  end

  // input stations
  wire [7:0]      head_valid;
  wire [8*33-1:0] head_data;
  wire [7:0]      head_ready;

  genvar channel;
  generate
    for (channel = 0; channel < 8; channel = channel + 1) begin : g_input
      scdma_relay #(
        .WIDTH (33)
      ) u_station (
        .clk       (clk),
        .rst_n     (local_reset_n),
        .in_valid  (link_valid[channel]),
        .in_data   (link_data[33*channel +: 33]),
        .in_ready  (link_ready[channel]),
        .out_valid (head_valid[channel]),
        .out_data  (head_data[33*channel +: 33]),
        .out_ready (head_ready[channel])
      );
    end
  endgenerate

  // round robin from the channel after the last grant
  reg        granted;
  reg [7:0]  grant;
  reg [2:0]  grant_channel;
  reg [2:0]  pick;
  reg        pick_found;
  reg [2:0]  candidate;
  integer    offset;

  always @(*) begin
    pick = grant_channel;
    pick_found = 1'b0;
    candidate = grant_channel;
    for (offset = 1; offset <= 8; offset = offset + 1) begin
      candidate = candidate + 3'd1;
      if (!pick_found && head_valid[candidate]) begin
        pick = candidate;
        pick_found = 1'b1;
      end
    end
  end

  // granted word
  reg [32:0] word;
  integer    source;

  always @(*) begin
    word = 33'd0;
    for (source = 0; source < 8; source = source + 1) begin
      word = word | (head_data[33*source +: 33] & {33{grant[source]}});
    end
  end

  wire        word_valid = |(head_valid & grant);
  wire        word_last = word[32];
  reg         header_next;
  reg         low_valid;
  reg [31:0]  low_word;
  wire        port_ready;

  // a beat leaves with the header, with the second word of a pair, or with a lone last word.
  // Every take waits for port room, which keeps the granted word's last bit off the pop path.
  wire        beat_due = header_next | low_valid | word_last;
  wire        take = word_valid & port_ready;
  wire        beat_valid = take & beat_due;
  wire        beat_last = ~header_next & word_last;
  wire [63:0] beat_data = header_next ? {29'd0, grant_channel, word[31:0]} :
                          low_valid ? {word[31:0], low_word} :
                          {32'd0, word[31:0]};

  // a station only pops a valid word, so its ready needs no copy of word_valid
  assign head_ready = grant & {8{port_ready}};

  // grant and packing
  always @(posedge clk) begin
    if (!local_reset_n) begin
      granted <= 1'b0;
      grant <= 8'd0;
      grant_channel <= 3'd7;
      header_next <= 1'b0;
      low_valid <= 1'b0;
    end else if (!granted) begin
      if (pick_found) begin
        granted <= 1'b1;
        grant <= 8'd1 << pick;
        grant_channel <= pick;
        header_next <= 1'b1;
      end
    end else if (take) begin
      if (header_next) begin
        header_next <= 1'b0;
      end else if (!low_valid && !word_last) begin
        low_valid <= 1'b1;
      end else begin
        low_valid <= 1'b0;
        if (word_last) begin
          granted <= 1'b0;
          grant <= 8'd0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (take)
      low_word <= word[31:0];
  end

  // port register with a spare beat, where mac_ready reaches only the enables
  reg        spare_valid;
  reg [64:0] spare_beat;
  wire       advance = mac_ready | ~mac_valid;

  assign port_ready = ~spare_valid;

  always @(posedge clk) begin
    if (!local_reset_n) begin
      mac_valid <= 1'b0;
      mac_data <= 64'd0;
      mac_last <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      mac_valid <= spare_valid | beat_valid;
      {mac_last, mac_data} <= spare_valid ? spare_beat : {beat_last, beat_data};
      spare_valid <= 1'b0;
    end else if (beat_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!spare_valid)
      spare_beat <= {beat_last, beat_data};
  end

endmodule
