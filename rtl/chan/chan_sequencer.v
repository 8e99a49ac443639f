module chan_sequencer #(
  parameter LANES = 16,
  parameter PHASES = 4
) (
  input                    clk,
  input                    rst_n,
  input      [2:0]         queue_count,
  input      [41:0]        queue_head,
  output                   queue_pop,
  input                    final_pending,
  input                    next_consumed,
  output reg               next_valid,
  output reg [LANES*4-1:0] next_select,
  output reg [LANES*7-1:0] next_code,
  output reg [LANES-1:0]   next_zero,
  output     [11:0]        next_stream_active,
  output     [35:0]        next_stream_row,
  output reg               next_first,
  output reg               next_last,
  output reg [15:0]        next_number,
  output reg [2:0]         next_modulation,
  output reg [7:0]         next_gain,
  output reg [5:0]         next_codes,
  output reg [3:0]         next_intervals
);

  localparam integer LAST_LANE = LANES - 1;

  // base sequence of x^7 + x + 1 from a[0..6] = 1, 0, 0, 0, 0, 0, 0,
  // extended by seven bits so that index 127 reads the same window as 0
  function [133:0] sequence_bits;
    input unused;
    integer k;
    begin
      sequence_bits = 134'd1;
      for (k = 7; k < 134; k = k + 1)
        sequence_bits[k] = sequence_bits[k - 6] ^ sequence_bits[k - 7];
    end
  endfunction

  localparam [133:0] SEQUENCE = sequence_bits(1'b0);

  // addition modulo 127 in ones' complement, where 127 also stands for 0
  function [6:0] offset_add;
    input [6:0] a;
    input [6:0] b;
    reg   [7:0] total;
    begin
      total = {1'b0, a} + {1'b0, b};
      offset_add = total[6:0] + {6'd0, total[7]};
    end
  endfunction

  // frame record
  reg        frame_valid;
  reg        frame_ready;
  reg [2:0]  setup;
  reg [15:0] number;
  reg [7:0]  gain;
  reg [2:0]  modulation;
  reg [5:0]  codes;
  reg [3:0]  intervals;
  reg [2:0]  start_row;
  reg [1:0]  start_macro;
  reg [6:0]  fold_low;
  reg [6:0]  fold;
  reg [4:0]  code_last;
  reg [6:0]  interval_step;
  reg [6:0]  minislot_step;

  // symbol counters, where offset is (L - 1 + h) mod 127, the base sequence
  // index of chip 1 of the symbol's code
  reg        running;
  reg        first_pass;
  reg [4:0]  lane;
  reg [4:0]  code;
  reg [3:0]  interval;
  reg [7:0]  code_base;
  reg [6:0]  offset;
  reg [1:0]  macro;
  reg [2:0]  row;
  reg        done;
  reg        minislot_final;

  // stream allocation stage
  reg        stage_valid;
  reg        stage_end;
  reg [4:0]  stage_lane;
  reg        stage_active;
  reg        stage_zero;
  reg [6:0]  stage_offset;
  reg [3:0]  stage_interval;
  reg [1:0]  stage_macro;
  reg [2:0]  stage_row;
  reg [15:0] map_valid;
  reg [31:0] map_phase;
  reg [8:0]  phase_counts;

  assign queue_pop = !frame_valid && queue_count != 3'd0 && !final_pending;

  wire start_pass = frame_ready && !next_valid && !running && !stage_valid;

  // frame setup. 128 is 1 modulo 127, so the frame number folds in 7-bit
  // pieces and 16 F is a rotation by four. offset steps by 2 - C when the
  // interval advances and by 2 - K when the mini-slot advances.
  wire [6:0] frame_hop = {fold[2:0], fold[6:3]};
  wire [6:0] codes_step = 7'd127 - {1'b0, codes} + 7'd2;
  wire [6:0] intervals_step = intervals == 4'd0 ? 7'd1 : 7'd127 - {3'd0, intervals} + 7'd1;

  always @(posedge clk) begin
    if (queue_pop) begin
      number <= queue_head[41:26];
      gain <= queue_head[25:18];
      modulation <= queue_head[17:15];
      codes <= queue_head[14:9];
      intervals <= queue_head[8:5];
      start_row <= queue_head[4:2];
      start_macro <= queue_head[1:0];
    end
    if (setup[0]) begin
      fold_low <= offset_add(number[6:0], number[13:7]);
      code_last <= codes[4:0] - 5'd1;
      interval_step <= codes_step;
      minislot_step <= intervals_step;
    end
    if (setup[1])
      fold <= offset_add(fold_low, {5'd0, number[15:14]});
  end

  // symbol order: mini-slot, then interval, then code
  wire code_wrap = code == code_last;
  wire interval_wrap = interval == intervals;
  wire [1:0] macro_after = macro == 2'd2 ? 2'd0 : macro + 2'd1;
  wire [2:0] row_after = macro == 2'd2 ? row + 3'd1 : row;
  wire [6:0] offset_code = offset_add(offset, 7'd1);
  wire [6:0] offset_interval = offset_add(offset, interval_step);
  wire [6:0] offset_minislot = offset_add(offset, minislot_step);
  wire [7:0] minislot_reach = code_base + {1'b0, codes, 1'b0};

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_ready <= 1'b0;
      setup <= 3'd0;
      running <= 1'b0;
      first_pass <= 1'b0;
      lane <= 5'd0;
      done <= 1'b0;
    end else begin
      setup <= {setup[1:0], queue_pop};

      if (queue_pop)
        frame_valid <= 1'b1;
      else if (stage_valid && stage_end && done)
        frame_valid <= 1'b0;

      if (setup[2])
        frame_ready <= 1'b1;
      else if (stage_valid && stage_end && done)
        frame_ready <= 1'b0;

      if (setup[2])
        first_pass <= 1'b1;
      else if (stage_valid && stage_end)
        first_pass <= 1'b0;

      if (start_pass) begin
        running <= 1'b1;
        lane <= 5'd0;
      end else if (running) begin
        lane <= lane + 5'd1;
        if (lane == LAST_LANE[4:0])
          running <= 1'b0;
      end

      if (setup[2])
        done <= 1'b0;
      else if (running && !done && code_wrap && interval_wrap && minislot_final)
        done <= 1'b1;
    end
  end

  always @(posedge clk) begin
    minislot_final <= minislot_reach > 8'd128;
    if (setup[2]) begin
      code <= 5'd0;
      interval <= 4'd0;
      code_base <= 8'd0;
      offset <= offset_add(frame_hop, 7'd126);
      macro <= start_macro;
      row <= start_row;
    end else if (running && !done) begin
      if (!code_wrap) begin
        code <= code + 5'd1;
        offset <= offset_code;
      end else if (!interval_wrap) begin
        code <= 5'd0;
        interval <= interval + 4'd1;
        offset <= offset_interval;
        macro <= macro_after;
        row <= row_after;
      end else begin
        code <= 5'd0;
        interval <= 4'd0;
        code_base <= code_base + {2'd0, codes};
        offset <= offset_minislot;
        macro <= start_macro;
        row <= start_row;
      end
    end
  end

  // one lane a cycle into the allocation stage
  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_end <= 1'b0;
    end else begin
      stage_valid <= running;
      stage_end <= running && lane == LAST_LANE[4:0];
    end
  end

  always @(posedge clk) begin
    stage_lane <= lane;
    stage_active <= !done;
    stage_zero <= code_base == 8'd0 && code == 5'd0;
    stage_offset <= offset;
    stage_interval <= interval;
    stage_macro <= macro;
    stage_row <= row;
  end

  // lanes on one interval share a stream, and each new interval takes the
  // next free read phase of its macro
  wire       map_hit = map_valid[stage_interval];
  reg  [2:0] phase_count;

  always @(*) begin
    case (stage_macro)
      2'd0:    phase_count = phase_counts[2:0];
      2'd1:    phase_count = phase_counts[5:3];
      default: phase_count = phase_counts[8:6];
    endcase
  end

  wire [1:0] phase = map_hit ? map_phase[2 * stage_interval +: 2] : phase_count[1:0];
  wire [3:0] stream = {stage_macro, phase};
  wire       allocate = stage_valid && stage_active && !map_hit;
  wire [133:0] sequence_table = SEQUENCE;
  wire [6:0] window = sequence_table[{1'b0, stage_offset} +: 7];

  always @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 16'd0;
      phase_counts <= 9'd0;
    end else if (start_pass) begin
      map_valid <= 16'd0;
      phase_counts <= 9'd0;
    end else if (allocate) begin
      map_valid[stage_interval] <= 1'b1;
      case (stage_macro)
        2'd0:    phase_counts[2:0] <= phase_count + 3'd1;
        2'd1:    phase_counts[5:3] <= phase_count + 3'd1;
        default: phase_counts[8:6] <= phase_count + 3'd1;
      endcase
    end
  end

  // stream 4m + p exists only for the read phases p that the lane count needs
  genvar slot;

  generate
    for (slot = 0; slot < 12; slot = slot + 1) begin : slots
      if (slot % 4 < PHASES) begin : used
        reg       slot_active;
        reg [2:0] slot_row;

        always @(posedge clk) begin
          if (!rst_n || start_pass)
            slot_active <= 1'b0;
          else if (allocate && stream == slot)
            slot_active <= 1'b1;
        end

        always @(posedge clk) begin
          if (allocate && stream == slot)
            slot_row <= stage_row;
        end

        assign next_stream_active[slot] = slot_active;
        assign next_stream_row[3 * slot +: 3] = slot_row;
      end else begin : unused
        assign next_stream_active[slot] = 1'b0;
        assign next_stream_row[3 * slot +: 3] = 3'd0;
      end
    end
  endgenerate

  // one compare per entry, because a part-select write at a variable base is
  // lowered to a negative shift that simulates as zero above entry 0
  integer entry;

  always @(posedge clk) begin
    for (entry = 0; entry < 16; entry = entry + 1) begin
      if (allocate && stage_interval == entry[3:0])
        map_phase[2 * entry +: 2] <= phase;
    end
  end

  integer j;

  always @(posedge clk) begin
    for (j = 0; j < LANES; j = j + 1) begin
      if (stage_valid && stage_lane == j[4:0]) begin
        next_select[4 * j +: 4] <= stage_active ? stream : 4'd0;
        next_code[7 * j +: 7] <= window;
        next_zero[j] <= stage_zero || !stage_active;
      end
    end
  end

  // the checks start once a reset has acted, since the state before it is arbitrary
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n && allocate)
      assert (phase_count < PHASES) else $error("chip macro %0d given stream %0d of %0d in one pass", stage_macro, phase_count + 1, PHASES);
  end

  // pass record
  always @(posedge clk) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else if (stage_valid && stage_end)
      next_valid <= 1'b1;
    else if (next_consumed)
      next_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (stage_valid && stage_end) begin
      next_first <= first_pass;
      next_last <= done;
      next_number <= number;
      next_modulation <= modulation;
      next_gain <= gain;
      next_codes <= codes;
      next_intervals <= intervals;
    end
  end

endmodule
