module chan_writer (
  input         clk,
  input         rst_n,
  input         chip_valid,
  input  [7:0]  chip_i,
  input  [7:0]  chip_q,
  input         frame_start,
  input  [15:0] frame_number,
  input  [3:0]  config_intervals,
  input  [6:0]  config_codes,
  input  [2:0]  config_modulation,
  input  [7:0]  config_gain,
  input         queue_full,
  input         release_slots,
  input  [3:0]  release_intervals,
  output        word_push,
  output [63:0] word_data,
  output [1:0]  word_macro,
  output [7:0]  word_row,
  output        word_final,
  output        record_push,
  output [41:0] record,
  output        ring_drop,
  output        queue_drop,
  output        short_drop,
  output        settings_drop,
  output reg    writing,
  output reg    frame_seen
);

  reg [6:0]  chip_index;
  reg [3:0]  interval;
  reg [1:0]  slot_macro;
  reg [2:0]  slot_row;
  reg [1:0]  next_macro;
  reg [2:0]  next_row;
  reg [4:0]  room;
  reg        settings_pending;
  reg [47:0] pack;

  reg [3:0]  intervals;
  reg [5:0]  codes;
  reg [2:0]  modulation;
  reg [7:0]  gain;
  reg [15:0] number;
  reg [1:0]  start_macro;
  reg [2:0]  start_row;

  // settings check at frame start
  wire codes_ok = config_codes >= 7'd2 && config_codes <= 7'd32;
  wire modulation_ok = config_modulation <= 3'd5;
  wire length_ok = config_intervals != 4'd0 || config_codes >= 7'd4;
  wire settings_ok = codes_ok && modulation_ok && length_ok;

  // a chip in the cycle of frame_start is chip 0 of the new frame
  wire       accepting = frame_start ? settings_ok : writing;
  wire [6:0] index_now = frame_start ? 7'd0 : chip_index;
  wire [3:0] interval_now = frame_start ? 4'd0 : interval;
  wire [1:0] macro_now = frame_start ? next_macro : slot_macro;
  wire [2:0] row_now = frame_start ? next_row : slot_row;

  wire [1:0] macro_after = macro_now == 2'd2 ? 2'd0 : macro_now + 2'd1;
  wire [2:0] row_after = macro_now == 2'd2 ? row_now + 3'd1 : row_now;

  // ring check before the first chip of each interval
  wire chip_taken = chip_valid && accepting;
  wire ring_full = index_now == 7'd0 && {1'b0, interval_now} >= room;
  wire chip_stored = chip_taken && !ring_full;
  wire interval_end = index_now == 7'd127;

  // words and frames never end on chip 0, so frame_start, the settings check
  // and the ring check are left out here to keep the buffer's forced write short
  wire chip_later = chip_valid && !frame_start && writing;
  wire frame_end = chip_later && chip_index == 7'd127 && interval == intervals;

  assign ring_drop = chip_taken && ring_full;
  assign queue_drop = frame_end && queue_full;
  assign record_push = frame_end && !queue_full;

  // a frame that gets no chip at all is discarded without a count, so a
  // settings drop is counted with the frame's first chip
  wire chips_seen = chip_index != 7'd0 || interval != 4'd0;
  wire settings_bad = frame_start ? !settings_ok : settings_pending;

  assign short_drop = frame_start && writing && chips_seen;
  assign settings_drop = settings_bad && chip_valid;

  assign word_push = chip_later && chip_index[1:0] == 2'd3;
  assign word_data = {chip_q, chip_i, pack};
  assign word_macro = macro_now;
  assign word_row = {row_now, index_now[6:2]};
  assign word_final = record_push;

  assign record = {number, gain, modulation, codes, intervals, start_row, start_macro};

  wire [4:0] room_taken = record_push ? {1'b0, intervals} + 5'd1 : 5'd0;
  wire [4:0] room_freed = release_slots ? {1'b0, release_intervals} + 5'd1 : 5'd0;

  // frame state
  always @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      frame_seen <= 1'b0;
      settings_pending <= 1'b0;
      chip_index <= 7'd0;
      interval <= 4'd0;
      slot_macro <= 2'd0;
      slot_row <= 3'd0;
      next_macro <= 2'd0;
      next_row <= 3'd0;
      room <= 5'd24;
    end else begin
      if (frame_start)
        frame_seen <= 1'b1;

      settings_pending <= settings_bad && !chip_valid;

      if (ring_drop || frame_end)
        writing <= 1'b0;
      else if (frame_start)
        writing <= settings_ok;

      if (chip_stored) begin
        chip_index <= index_now + 7'd1;
        if (interval_end) begin
          interval <= interval_now + 4'd1;
          slot_macro <= macro_after;
          slot_row <= row_after;
        end else begin
          interval <= interval_now;
          slot_macro <= macro_now;
          slot_row <= row_now;
        end
      end else if (frame_start) begin
        chip_index <= 7'd0;
        interval <= 4'd0;
        slot_macro <= next_macro;
        slot_row <= next_row;
      end

      if (record_push) begin
        next_macro <= macro_after;
        next_row <= row_after;
      end

      room <= room - room_taken + room_freed;
    end
  end

  // settings captured with the frame
  always @(posedge clk) begin
    if (frame_start) begin
      intervals <= config_intervals;
      codes <= config_codes[5:0];
      modulation <= config_modulation;
      gain <= config_gain;
      number <= frame_number;
      start_macro <= next_macro;
      start_row <= next_row;
    end
  end

  // chip packing
  always @(posedge clk) begin
    if (chip_stored) begin
      case (index_now[1:0])
        2'd0:    pack[15:0] <= {chip_q, chip_i};
        2'd1:    pack[31:16] <= {chip_q, chip_i};
        2'd2:    pack[47:32] <= {chip_q, chip_i};
        default: pack <= pack;
      endcase
    end
  end

endmodule
