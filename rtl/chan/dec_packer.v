module dec_packer (
  input             clk,
  input             rst_n,
  input             release_valid,
  input      [5:0]  release_count,
  input             release_final,
  input      [2:0]  release_modulation,
  input      [5:0]  release_minislot,
  input      [15:0] release_frame_number,
  input             release_frame_last,
  output reg [5:0]  release_index,
  input      [5:0]  release_step,
  output            release_done,
  input      [1:0]  slot_full,
  output            word_write,
  output            word_slot,
  output     [3:0]  word_index,
  output     [31:0] word_data,
  output            packet_close,
  output            close_slot,
  output     [31:0] close_header,
  output            busy
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] RUN = 2'd1;
  localparam [1:0] FLUSH = 2'd2;
  localparam [1:0] CLOSE = 2'd3;

  reg [1:0] phase;

  // open packet
  // A full packet closes only when the next word comes or the mini-slot ends,
  // because its last-packet flag is not known before.
  reg       slot;
  reg       open;
  reg [4:0] count;
  reg [2:0] packet;

  wire spill = open & (count == 5'd16);
  wire target = spill ? ~slot : slot;
  wire room = ~slot_full[target];

  // bits of one step: x1, x2 unless QPSK, then the uncoded value
  reg [2:0] uncoded_bits;

  always @(*) begin
    case (release_modulation)
      3'd2: uncoded_bits = 3'd1;
      3'd3: uncoded_bits = 3'd2;
      3'd4: uncoded_bits = 3'd3;
      3'd5: uncoded_bits = 3'd4;
      default: uncoded_bits = 3'd0;
    endcase
  end

  wire       qpsk = (release_modulation == 3'd0);
  wire       fetch_tail = release_final & (release_index + 6'd3 >= release_count);
  wire [3:0] uncoded_mask = ~(4'hf << uncoded_bits);
  wire [3:0] uncoded = release_step[5:2] & uncoded_mask;

  reg [5:0] fetch_value;
  reg [2:0] fetch_bits;

  always @(*) begin
    if (fetch_tail) begin
      fetch_value = {2'd0, uncoded};
      fetch_bits = uncoded_bits;
    end else if (qpsk) begin
      fetch_value = {5'd0, release_step[0]};
      fetch_bits = 3'd1;
    end else begin
      fetch_value = {uncoded, release_step[1:0]};
      fetch_bits = uncoded_bits + 3'd2;
    end
  end

  // step fetched from the release buffer
  reg       step_valid;
  reg [5:0] step_value;
  reg [2:0] step_bits;
  reg       step_end;

  wire consume = (phase == RUN) & step_valid & room;
  wire fetch = (phase == RUN) & (release_index != release_count) & (~step_valid | consume);

  always @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_value <= 6'd0;
      step_bits <= 3'd0;
      step_end <= 1'b0;
    end else if (fetch) begin
      step_valid <= 1'b1;
      step_value <= fetch_value;
      step_bits <= fetch_bits;
      step_end <= (release_index + 6'd1 == release_count);
    end else if (consume) begin
      step_valid <= 1'b0;
    end
  end

  // bit accumulator
  reg  [31:0] held;
  reg  [4:0]  fill;
  wire [37:0] merged = {6'd0, held} | ({32'd0, step_value} << fill);
  wire [5:0]  total = {1'b0, fill} + {3'd0, step_bits};
  wire        word_full = total[5];

  wire flush_emit = (phase == FLUSH) & (fill != 5'd0) & room;
  wire flush_done = (phase == FLUSH) & ((fill == 5'd0) | room);
  wire emit = (consume & word_full) | flush_emit;

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= 32'd0;
      fill <= 5'd0;
    end else if (consume) begin
      fill <= total[4:0];
      if (word_full)
        held <= {26'd0, merged[37:32]};
      else
        held <= merged[31:0];
    end else if (flush_done) begin
      held <= 32'd0;
      fill <= 5'd0;
    end
  end

  // packets
  wire last_close = (phase == CLOSE) & open;

  assign word_write = emit;
  assign word_slot = target;
  assign word_index = spill ? 4'd0 : count[3:0];
  assign word_data = (phase == FLUSH) ? held : merged[31:0];
  assign packet_close = (emit & spill) | last_close;
  assign close_slot = slot;
  assign close_header = {release_frame_number, release_minislot, packet, count,
                         last_close, last_close & release_frame_last};

  always @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
      open <= 1'b0;
      count <= 5'd0;
      packet <= 3'd0;
    end else if (emit) begin
      open <= 1'b1;
      if (spill) begin
        slot <= ~slot;
        count <= 5'd1;
        packet <= packet + 3'd1;
      end else begin
        count <= count + 5'd1;
      end
    end else if (phase == CLOSE) begin
      if (open)
        slot <= ~slot;
      open <= 1'b0;
      count <= 5'd0;
      packet <= 3'd0;
    end
  end

  // job sequence
  wire run_done = consume & step_end;

  assign release_done = (run_done & ~release_final) | (phase == CLOSE);

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      release_index <= 6'd0;
    end else begin
      case (phase)
        IDLE: begin
          release_index <= 6'd0;
          if (release_valid)
            phase <= RUN;
        end
        RUN: begin
          if (fetch)
            release_index <= release_index + 6'd1;
          if (run_done)
            phase <= release_final ? FLUSH : IDLE;
        end
        FLUSH: begin
          if (flush_done)
            phase <= CLOSE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign busy = (phase != IDLE) | open;

endmodule
