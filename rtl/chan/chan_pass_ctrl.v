module chan_pass_ctrl #(
  parameter PHASES = 4
) (
  input             clk,
  input             rst_n,
  input             next_valid,
  input      [11:0] next_stream_active,
  input      [35:0] next_stream_row,
  input             next_first,
  input             next_last,
  input      [15:0] next_number,
  input      [2:0]  next_modulation,
  input      [7:0]  next_gain,
  input      [5:0]  next_codes,
  input      [3:0]  next_intervals,
  output            next_consumed,
  input             hold_full,
  input             head_valid,
  input      [1:0]  head_macro,
  input             head_forced,
  output            write_go,
  output     [2:0]  read_enable,
  output     [23:0] read_row,
  output            run,
  output reg        run_q,
  output     [1:0]  cycle,
  output reg        pass_first,
  output reg        pass_select,
  output reg        pass_last,
  output            hold_load,
  output reg        lane_first,
  output reg [15:0] lane_number,
  output reg [2:0]  lane_modulation,
  output reg [7:0]  lane_gain,
  output reg [5:0]  lane_codes,
  output reg [3:0]  lane_intervals,
  output            release_slots,
  output            frame_begin,
  output reg [31:0] despread_cycles,
  output            busy
);

  reg [6:0]  pass_cycle;
  reg        pass_taken;
  reg        lane_valid;
  reg        lane_last;
  wire [11:0] read_active;
  wire [35:0] read_rows;
  reg        counting;
  reg [31:0] cycle_count;

  assign cycle = pass_cycle[1:0];
  assign busy = counting;

  wire at_121 = pass_cycle == 7'd121;
  wire at_127 = pass_last;
  wire early = pass_cycle != 7'd0 && pass_cycle <= 7'd121;

  // the lanes wait at the end of a pass while the holding register is full.
  // an empty pass parks ahead of the next pass's reads, or skips forward to
  // them once that pass is ready
  wire hold_wait = at_127 && lane_valid && hold_full;
  wire park = !lane_valid && early && !next_valid;
  wire jump = !lane_valid && early && !at_121 && next_valid;
  wire run_other = !hold_wait && !park;

  // phase p of a macro reads word w at pass cycle 4w - 6 + p, so cycles 122
  // to 127 already read the first words of the next pass
  wire [1:0] read_phase = pass_cycle[1:0] + 2'd2;
  wire [4:0] read_word = pass_cycle[6:2] + {4'd0, pass_cycle[1]} + 5'd1;

  wire [2:0] want;
  assign want[0] = read_active[{2'd0, read_phase}];
  assign want[1] = read_active[{2'd1, read_phase}];
  assign want[2] = read_active[{2'd2, read_phase}];

  assign read_row[7:0] = {read_rows[3 * {2'd0, read_phase} +: 3], read_word};
  assign read_row[15:8] = {read_rows[3 * {2'd1, read_phase} +: 3], read_word};
  assign read_row[23:16] = {read_rows[3 * {2'd2, read_phase} +: 3], read_word};

  // a forced write to a macro that a stream needs stalls the despread
  wire head_wanted = head_macro == 2'd0 ? want[0] : (head_macro == 2'd1 ? want[1] : want[2]);
  wire stall = head_forced && head_wanted && run_other;

  assign run = run_other && !stall;
  assign read_enable = want & {3{run}};
  assign write_go = head_valid && (head_forced || !(head_wanted && run));

  assign next_consumed = run && at_127 && pass_taken;
  assign hold_load = run && at_127 && lane_valid;
  assign release_slots = hold_load && lane_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      pass_cycle <= 7'd121;
      pass_first <= 1'b0;
      pass_select <= 1'b0;
      pass_last <= 1'b0;
      pass_taken <= 1'b0;
      lane_valid <= 1'b0;
      run_q <= 1'b0;
    end else begin
      run_q <= run;
      if (run) begin
        if (jump)
          pass_cycle <= 7'd121;
        else
          pass_cycle <= pass_cycle + 7'd1;
        pass_first <= pass_last;
        pass_select <= pass_cycle == 7'd125;
        pass_last <= pass_select;
        if (at_121)
          pass_taken <= next_valid;
        if (at_127) begin
          lane_valid <= pass_taken;
          pass_taken <= 1'b0;
        end
      end
    end
  end

  // read schedule of the next pass, for the streams that the lane count needs
  genvar slot;

  generate
    for (slot = 0; slot < 12; slot = slot + 1) begin : slots
      if (slot % 4 < PHASES) begin : used
        reg       slot_active;
        reg [2:0] slot_row;

        always @(posedge clk) begin
          if (!rst_n)
            slot_active <= 1'b0;
          else if (run && at_121)
            slot_active <= next_valid && next_stream_active[slot];
        end

        always @(posedge clk) begin
          if (run && at_121)
            slot_row <= next_stream_row[3 * slot +: 3];
        end

        assign read_active[slot] = slot_active;
        assign read_rows[3 * slot +: 3] = slot_row;
      end else begin : unused
        assign read_active[slot] = 1'b0;
        assign read_rows[3 * slot +: 3] = 3'd0;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (run && at_127) begin
      lane_first <= next_first;
      lane_last <= next_last;
      lane_number <= next_number;
      lane_modulation <= next_modulation;
      lane_gain <= next_gain;
      lane_codes <= next_codes;
      lane_intervals <= next_intervals;
    end
  end

  // despread cycles from the first cycle of a frame's first pass to the
  // last cycle of its last pass. a stall in cycle 0 of the first pass counts
  assign frame_begin = pass_first && lane_valid && lane_first && !counting;

  always @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      cycle_count <= 32'd0;
      despread_cycles <= 32'd0;
    end else begin
      if (frame_begin) begin
        counting <= 1'b1;
        cycle_count <= 32'd1;
      end else if (release_slots) begin
        counting <= 1'b0;
        despread_cycles <= cycle_count + 32'd1;
      end else if (counting) begin
        cycle_count <= cycle_count + 32'd1;
      end
    end
  end

endmodule
