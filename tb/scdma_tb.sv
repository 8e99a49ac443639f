`timescale 1ns / 1ps

module scdma_tb;

  localparam int CHANNELS = 8;
  localparam int CHIP_RECORDS = 1 << 17;
  localparam int EXPECT_RECORDS = 1 << 16;
  localparam int CHANNEL_WORDS = 1 << 13;
  localparam int FRAMES = 16;
  localparam int CONFIG_RECORDS = 256;
  localparam int TRANSFERS = 32;
  localparam int LATENCY_LIMIT = 25000;
  localparam int PRINTED_ERRORS = 30;

  // register map
  localparam logic [15:0] IDENTITY_ADDRESS = 16'h0000;
  localparam logic [15:0] CAPABILITY_ADDRESS = 16'h0004;
  localparam logic [15:0] CHANNEL_ENABLE_ADDRESS = 16'h0008;
  localparam logic [15:0] FRAME_LOAD_ADDRESS = 16'h000C;
  localparam logic [15:0] FRAME_STATUS_ADDRESS = 16'h0010;
  localparam int FRAME_CONFIG = 0;
  localparam int STATUS = 1;
  localparam int DROPS_RING = 2;
  localparam int DROPS_FRAME = 3;
  localparam int DESPREAD_CYCLE = 4;
  localparam int FRAMES_DONE = 5;
  localparam int LAST_FRAME = 6;
  localparam int CHANNEL_CAPABILITY = 7;
  localparam logic [31:0] IDENTITY_VALUE = 32'h5CD7_0100;
  localparam logic [31:0] FRAME_CONFIG_MASK = 32'h00FF_77FF;
  localparam logic [31:0] ALL_BITS = 32'hFFFF_FFFF;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] BYTE = 3'd0;
  localparam logic [2:0] HALFWORD = 3'd1;
  localparam logic [2:0] WORD = 3'd2;
  localparam logic [2:0] DOUBLEWORD = 3'd3;

  // ports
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
  logic        mac_ready = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = 16'd0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = WORD;
  logic [2:0]  hburst = 3'd0;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = 32'd0;
  wire         hready;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  logic        scan_en = 1'b0;
  logic [17:0] scan_in = 18'd0;
  wire  [17:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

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
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks. The core clock's period comes from +period_ns= (1.0 ns if none), the fabric clock's from +hclk_ns=
  // (2.5 ns, 400 MHz, if none), and the fabric clock starts +hclk_offset_ns= after time 0 (0.37 ns if none), so
  // that the two clocks drift through every phase. Every wait that the specification states in hclk cycles or in
  // time is taken from hclk edges or from the time, and every wait stated in clk cycles from clk edges, so the
  // bench holds at any pair of periods.
  function automatic real real_plusarg(input string name, input real fallback);
    real value;
    if ($value$plusargs({name, "=%f"}, value))
      return value;
    return fallback;
  endfunction

  real period_ns = real_plusarg("period_ns", 1.0);
  real hclk_ns = real_plusarg("hclk_ns", 2.5);
  real hclk_offset_ns = real_plusarg("hclk_offset_ns", 0.37);
  int unsigned cycle = 0;
  int unsigned hcycle = 0;

  initial begin : core_clock
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : fabric_clock
    #(hclk_offset_ns);
    forever #(hclk_ns / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // errors
  int errors = 0;
  int unsigned watchdog_cycles = 100000;

  function automatic void report_error(input string message);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("check failed at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic logic [15:0] channel_address(input int channel, input int index);
    return 16'h1000 + 16'(channel) * 16'h0100 + 16'(index) * 16'd4;
  endfunction

  // seeded draws, one state for each user so that process order does not matter
  logic [31:0] ready_random = 32'h2545_F491;
  logic [31:0] chip_random = 32'h9E37_79B9;
  logic [31:0] data_random = 32'h6A09_E667;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // case data
  logic [31:0] chip_record [CHIP_RECORDS];
  logic [63:0] expect_record [EXPECT_RECORDS];
  logic [47:0] config_record [CONFIG_RECORDS];
  logic [63:0] frame_config_record [CONFIG_RECORDS];
  int chip_count = 0;
  int expect_total = 0;
  int config_count = 0;
  int frame_config_count = 0;
  int frame_count = 0;
  int frames_strobed = 0;
  int frame_first [FRAMES];
  int frame_end [FRAMES];
  logic [15:0] frame_number [FRAMES];
  logic [7:0] frame_expected_channels [FRAMES];

  logic [32:0] expect_word [CHANNELS][CHANNEL_WORDS];
  bit expect_header [CHANNELS][CHANNEL_WORDS];
  int expect_count [CHANNELS];
  int expect_next [CHANNELS];

  // same_config copies one channel's chips onto a second channel
  int mirror_from = -1;
  int mirror_to = -1;

  function automatic int frame_index(input logic [15:0] number);
    for (int frame = 0; frame < frame_count; frame++)
      if (frame_number[frame] == number)
        return frame;
    return -1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int channel;
    int position;
    int frame;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    folder = {folder, "/", name, "/"};

    // a missing or unreadable file leaves its count at all ones, which no case can hold
    chip_record[0] = '1;
    expect_record[0] = '1;
    config_record[0] = '1;
    frame_config_record[0] = '1;
    $readmemh({folder, "chips.hex"}, chip_record);
    $readmemh({folder, "expect.hex"}, expect_record);
    $readmemh({folder, "config.hex"}, config_record);
    $readmemh({folder, "frame_config.hex"}, frame_config_record);

    if ($isunknown(chip_record[0]) || chip_record[0] >= CHIP_RECORDS
        || $isunknown(expect_record[0]) || expect_record[0] >= EXPECT_RECORDS
        || $isunknown(config_record[0]) || config_record[0] >= CONFIG_RECORDS
        || $isunknown(frame_config_record[0]) || frame_config_record[0] >= CONFIG_RECORDS) begin
      report_error({"case files missing or unreadable in ", folder});
      return;
    end
    chip_count = int'(chip_record[0]);
    expect_total = int'(expect_record[0]);
    config_count = int'(config_record[0]);
    frame_config_count = int'(frame_config_record[0]);

    // frames start at strobe records
    frame_count = 0;
    for (int index = 1; index <= chip_count; index++) begin
      if ($isunknown(chip_record[index])) begin
        report_error($sformatf("chips.hex record %0d unreadable", index));
        return;
      end
      if (chip_record[index][31]) begin
        if (frame_count == FRAMES) begin
          report_error("too many frames in chips.hex");
          return;
        end
        if (frame_count > 0)
          frame_end[frame_count - 1] = index;
        frame_first[frame_count] = index;
        frame_number[frame_count] = chip_record[index][15:0];
        frame_expected_channels[frame_count] = 8'd0;
        frame_count++;
      end else if (frame_count == 0) begin
        report_error("chips.hex does not begin with a strobe");
        return;
      end
    end
    if (frame_count > 0)
      frame_end[frame_count - 1] = chip_count + 1;

    // expected words, one stream a channel
    for (int index = 0; index < CHANNELS; index++) begin
      expect_count[index] = 0;
      expect_next[index] = 0;
    end
    for (int index = 1; index <= expect_total; index++) begin
      if ($isunknown(expect_record[index]) || expect_record[index][63]) begin
        report_error($sformatf("expect.hex record %0d unreadable", index));
        return;
      end
      channel = int'(expect_record[index][62:60]);
      position = expect_count[channel];
      if (position == CHANNEL_WORDS) begin
        report_error("too many expected words");
        return;
      end
      expect_word[channel][position] = expect_record[index][32:0];
      expect_header[channel][position] = position == 0 || expect_word[channel][position - 1][32];
      if (expect_header[channel][position] && expect_record[index][0]) begin
        frame = frame_index(expect_record[index][31:16]);
        if (frame < 0)
          report_error($sformatf("expected packet of frame %0d, which chips.hex lacks", expect_record[index][31:16]));
        else
          frame_expected_channels[frame][channel] = 1'b1;
      end
      expect_count[channel]++;
    end

    for (int index = 1; index <= config_count; index++)
      if ($isunknown(config_record[index]))
        report_error($sformatf("config.hex record %0d unreadable", index));
    for (int index = 1; index <= frame_config_count; index++)
      if ($isunknown(frame_config_record[index]))
        report_error($sformatf("frame_config.hex record %0d unreadable", index));

    $display("case %s: %0d frames, %0d chip records, %0d expected words", name, frame_count, chip_count, expect_total);
  endtask

  task automatic mirror_channel(input int from, input int to);
    mirror_from = from;
    mirror_to = to;
    expect_count[to] = expect_count[from];
    for (int position = 0; position < expect_count[from]; position++) begin
      expect_word[to][position] = expect_word[from][position];
      expect_header[to][position] = expect_header[from][position];
    end
    for (int frame = 0; frame < frame_count; frame++)
      frame_expected_channels[frame][to] = frame_expected_channels[frame][from];
  endtask

  function automatic int frame_symbols(input logic [31:0] frame_config);
    int intervals;
    int codes;
    intervals = int'(frame_config[3:0]) + 1;
    codes = int'(frame_config[10:4]);
    if (codes == 0)
      return 0;
    return (128 / codes) * codes * intervals;
  endfunction

  // MAC link monitor
  int ready_percent = 100;
  int ready_longest = 1;
  int ready_hold = 0;
  logic ready_level = 1'b1;

  bit core_settled = 0;
  bit monitor_armed = 0;
  int core_reset_cycles = 0;
  bit in_packet = 0;
  logic [2:0] packet_channel;
  logic [31:0] packet_header;
  int packet_words_left = 0;
  bit beat_waiting = 0;
  logic [63:0] waiting_data;
  logic waiting_last;
  int packets_seen = 0;
  int words_seen = 0;
  int headers_seen = 0;

  // packets granted while the link was blocked can still wait in the stages between the arbiter and the pins
  // (the latency budget gives them about 20 cycles), so the first grants after the link opens are not judged
  localparam int ORDER_UNJUDGED = 10;
  int last_granted = CHANNELS - 1;
  bit order_checked = 0;
  int order_grants = 0;
  int order_unjudged = ORDER_UNJUDGED;

  // with the link blocked while one channel alone has packets, every grant until the others have theirs goes to
  // that channel, so the judged order starts with a run of its grants of any length
  int order_first_channel = -1;
  int order_first_run = 0;

  int unsigned last_chip_cycle [FRAMES][CHANNELS];
  int unsigned frame_end_cycle [CHANNELS];
  int unsigned frame_done_cycle [FRAMES][CHANNELS];
  int minislots_seen [FRAMES][CHANNELS];
  // only the workload spaces its frames as a real chip rate would. The other runs queue frames back to back,
  // which no upstream can do, so the frame latency limit is checked in the workload alone.
  bit latency_limited = 0;
  int latency_worst = 0;

  function automatic logic draw_ready();
    if (ready_percent >= 100)
      return 1'b1;
    if (ready_percent <= 0)
      return 1'b0;
    if (ready_hold == 0) begin
      ready_random = xorshift(ready_random);
      ready_level = (ready_random % 100) < ready_percent;
      ready_random = xorshift(ready_random);
      ready_hold = 1 + int'(ready_random % ready_longest);
    end
    ready_hold--;
    return ready_level;
  endfunction

  function automatic string word_role(input bit header, input bit last);
    if (header)
      return "(header)";
    if (last)
      return "(last data word)";
    return "(data)";
  endfunction

  // words of the capture channel are kept for a later match against the decodes that a write window allows
  localparam int CAPTURE_WORDS = 64;
  int capture_channel = -1;
  int capture_count = 0;
  logic [32:0] capture_word [CAPTURE_WORDS];

  function automatic void compare_word(input int channel, input logic [31:0] word, input bit header, input bit last);
    int position;
    logic [32:0] expected;
    if (channel == capture_channel) begin
      if (capture_count < CAPTURE_WORDS)
        capture_word[capture_count] = {last, word};
      capture_count++;
      words_seen++;
      return;
    end
    position = expect_next[channel];
    if (position >= expect_count[channel]) begin
      report_error($sformatf("channel %0d word %0d: got 0x%08h, but no more words are expected", channel, position, word));
      return;
    end
    expected = expect_word[channel][position];
    if (expected[31:0] !== word || expected[32] !== last || expect_header[channel][position] != header)
      report_error($sformatf("channel %0d word %0d: expected 0x%08h %0s, got 0x%08h %0s", channel, position,
                             expected[31:0], word_role(expect_header[channel][position], expected[32]), word,
                             word_role(header, last)));
    expect_next[channel]++;
    words_seen++;
  endfunction

  function automatic void packet_done(input int unsigned at_cycle);
    int frame;
    int channel;
    int latency;
    channel = int'(packet_channel);
    packets_seen++;
    if (packet_header[0])
      frame_end_cycle[channel] = at_cycle;
    frame = frame_index(packet_header[31:16]);
    if (frame < 0)
      return;
    if (packet_header[1])
      minislots_seen[frame][channel]++;
    if (packet_header[0]) begin
      frame_done_cycle[frame][channel] = at_cycle;
      if (last_chip_cycle[frame][channel] == 0) begin
        report_error($sformatf("channel %0d finished frame %0d before any of its chips", channel, packet_header[31:16]));
        return;
      end
      latency = int'(at_cycle - last_chip_cycle[frame][channel]);
      if (latency_limited) begin
        if (latency > latency_worst)
          latency_worst = latency;
        if (latency > LATENCY_LIMIT)
          report_error($sformatf("channel %0d frame %0d left %0d cycles after its last chip, over %0d",
                                 channel, packet_header[31:16], latency, LATENCY_LIMIT));
      end
    end
  endfunction

  // a channel owes the word at this position once the frame that it belongs to has been strobed
  function automatic bit owes_word(input int channel, input int position);
    int header;
    if (position >= expect_count[channel])
      return 0;
    header = position;
    while (header > 0 && !expect_header[channel][header])
      header--;
    return frame_index(expect_word[channel][header][31:16]) < frames_strobed;
  endfunction

  // the channel after the last grant that still owes words, which must take the next grant while every such
  // channel has a whole packet at the arbiter
  function automatic int next_owing(input int previous);
    for (int step = 1; step <= CHANNELS; step++)
      if (owes_word((previous + step) % CHANNELS, expect_next[(previous + step) % CHANNELS]))
        return (previous + step) % CHANNELS;
    return -1;
  endfunction

  function automatic void take_beat(input logic [63:0] beat, input logic last, input int unsigned at_cycle);
    int expected;
    if (!in_packet) begin
      if (order_checked) begin
        expected = next_owing(last_granted);
        if (order_first_channel >= 0 && order_first_run == order_grants) begin
          if (int'(beat[34:32]) == order_first_channel) begin
            expected = order_first_channel;
            order_first_run++;
          end else if (order_grants == 0) begin
            expected = order_first_channel;
          end
        end
        if (order_grants >= order_unjudged && int'(beat[34:32]) != expected)
          report_error($sformatf("grant %0d of the round-robin check went to channel %0d after channel %0d, expected channel %0d",
                                 order_grants, beat[34:32], last_granted, expected));
        order_grants++;
      end
      last_granted = int'(beat[34:32]);
      packet_channel = beat[34:32];
      headers_seen++;
      packet_header = beat[31:0];
      packet_words_left = int'(beat[6:2]);
      if (beat[63:35] != 0)
        report_error($sformatf("header beat 0x%016h has bits set above the channel number", beat));
      compare_word(int'(packet_channel), beat[31:0], 1'b1, 1'b0);
      if (packet_words_left == 0 || packet_words_left > 16) begin
        report_error($sformatf("channel %0d header 0x%08h has word count %0d", packet_channel, beat[31:0], packet_words_left));
        packet_words_left = 1;
      end
      if (last)
        report_error($sformatf("channel %0d: mac_last on a header beat", packet_channel));
      else
        in_packet = 1;
      return;
    end

    compare_word(int'(packet_channel), beat[31:0], 1'b0, packet_words_left == 1);
    packet_words_left--;
    if (packet_words_left > 0) begin
      compare_word(int'(packet_channel), beat[63:32], 1'b0, packet_words_left == 1);
      packet_words_left--;
    end else if (beat[63:32] != 0) begin
      report_error($sformatf("channel %0d: the unused word of the last beat is 0x%08h", packet_channel, beat[63:32]));
    end

    if (last != (packet_words_left == 0))
      report_error($sformatf("channel %0d: mac_last is %0b with %0d words of the packet left",
                             packet_channel, last, packet_words_left));
    if (last || packet_words_left == 0) begin
      in_packet = 0;
      packet_done(at_cycle);
    end
  endfunction

  // inputs change on the falling edge and outputs are read there, so nothing races the rising edge
  always @(negedge clk) begin : mac_monitor
    logic valid_now;
    logic [63:0] data_now;
    logic last_now;
    valid_now = mac_valid;
    data_now = mac_data;
    last_now = mac_last;

    if (cycle > watchdog_cycles) begin
      $display("watchdog: %0d cycles passed, test not finished", watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end

    if (rst_n)
      core_reset_cycles = 0;
    else
      core_reset_cycles++;

    if (core_settled && rst_n) begin
      if ($isunknown(valid_now))
        report_error("mac_valid is unknown");
      else if (valid_now && ($isunknown(data_now) || $isunknown(last_now)))
        report_error("mac_data or mac_last is unknown in a valid beat");
    end
    if (monitor_armed && core_reset_cycles > 10 && valid_now !== 1'b0)
      report_error("mac_valid is not low during the core reset");

    if (beat_waiting && rst_n && (valid_now !== 1'b1 || data_now !== waiting_data || last_now !== waiting_last))
      report_error("a beat changed or was withdrawn before mac_ready took it");

    // nothing is judged before the first reset has acted, since gate-level runs start from random state
    mac_ready = monitor_armed ? draw_ready() : 1'b0;
    if (valid_now === 1'b1 && mac_ready)
      take_beat(data_now, last_now, cycle + 1);
    beat_waiting = monitor_armed && valid_now === 1'b1 && !mac_ready && rst_n;
    waiting_data = data_now;
    waiting_last = last_now;
  end

  // hreadyout stays high while hresetn is low, from the first falling hclk edge of the pulse on
  bit fabric_monitor_armed = 0;
  bit ready_low_reported = 0;

  always @(negedge hclk) begin : reset_ready_monitor
    if (hresetn === 1'b1)
      ready_low_reported = 0;
    else if (fabric_monitor_armed && hreadyout !== 1'b1 && !ready_low_reported) begin
      report_error($sformatf("hreadyout is %b while hresetn is low", hreadyout));
      ready_low_reported = 1;
    end
  end

  function automatic bit output_complete();
    if (in_packet)
      return 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (expect_next[channel] < expect_count[channel])
        return 0;
    return 1;
  endfunction

  function automatic bit frame_complete(input int frame);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (frame_expected_channels[frame][channel] && frame_done_cycle[frame][channel] == 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_for_output(input int limit);
    int unsigned start;
    start = cycle;
    while (!output_complete() && cycle - start < limit)
      @(negedge clk);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (expect_next[channel] < expect_count[channel])
        report_error($sformatf("channel %0d: %0d of %0d expected words arrived", channel, expect_next[channel],
                               expect_count[channel]));
  endtask

  task automatic wait_for_frame(input int frame, input int limit);
    int unsigned start;
    start = cycle;
    while (!frame_complete(frame) && cycle - start < limit)
      @(negedge clk);
    if (!frame_complete(frame))
      report_error($sformatf("frame %0d did not finish within %0d cycles", frame_number[frame], limit));
  endtask

  // a core reset loses every frame strobed before it, so their remaining words are dropped from the expectation
  function automatic void forget_lost_frames(input int strobed);
    int position;
    int frame;
    in_packet = 0;
    beat_waiting = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      while (expect_next[channel] < expect_count[channel]) begin
        position = expect_next[channel];
        if (expect_header[channel][position]) begin
          frame = frame_index(expect_word[channel][position][31:16]);
          if (frame < 0 || frame >= strobed)
            break;
        end
        expect_next[channel]++;
      end
    end
  endfunction

  // chip feed
  task automatic put_chip(input int frame, input logic [31:0] record);
    chip_valid = 1'b1;
    chip_channel = record[26:24];
    chip_q = record[15:8];
    chip_i = record[7:0];
    last_chip_cycle[frame][record[26:24]] = cycle + 1;
  endtask

  task automatic drive_frame_now(input int frame, input int idle_percent, input bit strobe_with_chip);
    int index;
    bit first;
    bit copy_pending;
    logic [31:0] record;
    logic [31:0] copy;
    if (frame >= frame_count) begin
      report_error($sformatf("the case has no frame %0d", frame));
      return;
    end
    index = frame_first[frame] + 1;
    first = 1;
    copy_pending = 0;

    @(negedge clk);
    frame_strobe = 1'b1;
    frames_strobed = frame + 1;
    while (first || index < frame_end[frame] || copy_pending) begin
      chip_random = xorshift(chip_random);
      if (first && !strobe_with_chip) begin
        chip_valid = 1'b0;
      end else if (!first && idle_percent > 0 && (chip_random % 100) < idle_percent) begin
        chip_valid = 1'b0;
      end else if (copy_pending) begin
        put_chip(frame, copy);
        copy_pending = 0;
      end else if (index < frame_end[frame]) begin
        record = chip_record[index];
        index++;
        put_chip(frame, record);
        if (mirror_from >= 0 && int'(record[26:24]) == mirror_from) begin
          copy = record;
          copy[26:24] = 3'(mirror_to);
          copy_pending = 1;
        end
      end else begin
        chip_valid = 1'b0;
      end
      first = 0;
      @(negedge clk);
      frame_strobe = 1'b0;
    end
    chip_valid = 1'b0;
  endtask

  // one process drives every frame, so the simulator builds the driver once
  bit chip_request = 0;
  int chip_request_frame;
  int chip_request_idle;
  bit chip_request_strobe_with_chip;

  initial begin : chip_server
    forever begin
      wait (chip_request);
      drive_frame_now(chip_request_frame, chip_request_idle, chip_request_strobe_with_chip);
      chip_request = 0;
    end
  end

  task automatic drive_frame(input int frame, input int idle_percent, input bit strobe_with_chip);
    chip_request_frame = frame;
    chip_request_idle = idle_percent;
    chip_request_strobe_with_chip = strobe_with_chip;
    chip_request = 1;
    wait (!chip_request);
  endtask

  // random chips from the next rising clk edge on, with a strobe beside the first one if asked
  task automatic drive_stray_chips(input int channel, input int count, input bit strobe_first = 1'b0);
    if (clk !== 1'b0)
      @(negedge clk);
    frame_strobe = strobe_first;
    repeat (count) begin
      chip_random = xorshift(chip_random);
      chip_valid = 1'b1;
      chip_channel = 3'(channel);
      chip_i = chip_random[7:0];
      chip_q = chip_random[15:8];
      @(negedge clk);
      frame_strobe = 1'b0;
    end
    chip_valid = 1'b0;
  endtask

  // frames of one chip each, a strobe beside every chip, and a last strobe that ends the last of them
  task automatic drive_one_chip_frames(input int channel, input int count);
    @(negedge clk);
    repeat (count) begin
      chip_random = xorshift(chip_random);
      frame_strobe = 1'b1;
      chip_valid = 1'b1;
      chip_channel = 3'(channel);
      chip_i = chip_random[7:0];
      chip_q = chip_random[15:8];
      @(negedge clk);
    end
    chip_valid = 1'b0;
    @(negedge clk);
    frame_strobe = 1'b0;
  endtask

  task automatic drive_strobe;
    @(negedge clk);
    frame_strobe = 1'b1;
    @(negedge clk);
    frame_strobe = 1'b0;
  endtask

  // AHB-Lite master, pipelined, one list of transfers at a time
  bit          transfer_select [TRANSFERS];
  logic [1:0]  transfer_type [TRANSFERS];
  logic        transfer_write [TRANSFERS];
  logic [15:0] transfer_address [TRANSFERS];
  logic [2:0]  transfer_size [TRANSFERS];
  logic [31:0] transfer_wdata [TRANSFERS];
  logic [31:0] transfer_rdata [TRANSFERS];
  logic        transfer_error [TRANSFERS];
  int          transfer_waits [TRANSFERS];
  int unsigned transfer_end [TRANSFERS];
  realtime     transfer_start_time [TRANSFERS];
  realtime     transfer_end_time [TRANSFERS];
  bit          ahb_abandoned = 0;

  function automatic void set_transfer(input int index, input logic write, input logic [15:0] address,
                                       input logic [31:0] data, input logic [2:0] size, input logic [1:0] kind,
                                       input bit select);
    transfer_select[index] = select;
    transfer_type[index] = kind;
    transfer_write[index] = write;
    transfer_address[index] = address;
    transfer_size[index] = size;
    transfer_wdata[index] = data;
  endfunction

  task automatic drive_address(input int index);
    if (index < 0) begin
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
      hsize = WORD;
    end else begin
      hsel = transfer_select[index];
      htrans = transfer_type[index];
      hwrite = transfer_write[index];
      haddr = transfer_address[index];
      hsize = transfer_size[index];
    end
    hburst = 3'd0;
  endtask

  task automatic ahb_run_now(input int count);
    int address_index;
    int data_index;
    int next;
    int completed;
    logic ready_before;
    logic ready_now;
    logic error_now;
    logic [31:0] rdata_now;
    bit error_cycle;

    for (int index = 0; index < count; index++) begin
      transfer_error[index] = 1'b0;
      transfer_rdata[index] = 32'd0;
      transfer_waits[index] = 0;
    end
    ahb_abandoned = 0;
    completed = 0;
    data_index = -1;
    error_cycle = 0;

    // the first address phase is the next rising edge of hclk
    if (hclk !== 1'b0)
      @(negedge hclk);
    drive_address(0);
    address_index = 0;
    next = 1;
    ready_before = hreadyout;

    while (completed < count) begin
      @(negedge hclk);
      if (hresetn !== 1'b1) begin
        drive_address(-1);
        ahb_abandoned = 1;
        return;
      end
      ready_now = hreadyout;
      error_now = hresp;
      rdata_now = hrdata;

      // the rising edge just passed took the address phase on the bus
      if (ready_before === 1'b1) begin
        data_index = address_index;
        error_cycle = 0;
        if (data_index >= 0)
          transfer_start_time[data_index] = $realtime - hclk_ns / 2.0;
        if (data_index >= 0 && transfer_write[data_index])
          hwdata = transfer_wdata[data_index];
        if (next < count) begin
          drive_address(next);
          address_index = next;
          next++;
        end else begin
          drive_address(-1);
          address_index = -1;
        end
      end

      if ($isunknown(ready_now) || $isunknown(error_now))
        report_error("hreadyout or hresp is unknown");
      if (data_index >= 0) begin
        if (ready_now === 1'b1) begin
          transfer_rdata[data_index] = rdata_now;
          transfer_error[data_index] = error_now;
          transfer_end[data_index] = hcycle;
          transfer_end_time[data_index] = $realtime - hclk_ns / 2.0;
          if (error_now === 1'b1 && !error_cycle)
            report_error($sformatf("ERROR response to 0x%04h lasted one cycle", transfer_address[data_index]));
          if (error_now !== 1'b1 && error_cycle)
            report_error($sformatf("ERROR cycle for 0x%04h ended as OKAY", transfer_address[data_index]));
          if (error_now === 1'b0 && transfer_write[data_index] == 1'b0 && transfer_type[data_index] == NONSEQ
              && transfer_select[data_index] && $isunknown(rdata_now))
            report_error($sformatf("read of 0x%04h returned unknown bits", transfer_address[data_index]));
          completed++;
          data_index = -1;
        end else begin
          if (error_cycle)
            report_error($sformatf("ERROR response to 0x%04h lasted over two cycles", transfer_address[data_index]));
          error_cycle = error_now === 1'b1;
          transfer_waits[data_index]++;
        end
      end else if (error_now === 1'b1) begin
        report_error("hresp high with no transfer in its data phase");
      end
      ready_before = ready_now;
    end
  endtask

  // one process runs the bus and callers post an operation to it, so the simulator builds the master once
  localparam int OPERATION_LIST = 0;
  localparam int OPERATION_ACCESS = 1;
  localparam int OPERATION_WRITE = 2;
  localparam int OPERATION_READ = 3;
  localparam int OPERATION_CHECK = 4;
  localparam int OPERATION_ERROR = 5;

  bit ahb_request = 0;
  int operation_kind;
  int operation_count;
  logic operation_write;
  logic [15:0] operation_address;
  logic [31:0] operation_data;
  logic [31:0] operation_mask;
  logic [2:0] operation_size;
  string operation_name;
  logic [31:0] operation_rdata;
  logic operation_error;

  task automatic run_operation;
    if (operation_kind == OPERATION_LIST) begin
      ahb_run_now(operation_count);
      return;
    end
    set_transfer(0, operation_write, operation_address, operation_data, operation_size, NONSEQ, 1);
    ahb_run_now(1);
    operation_rdata = transfer_rdata[0];
    operation_error = transfer_error[0];
    if (ahb_abandoned || operation_kind == OPERATION_ACCESS)
      return;
    if (operation_kind == OPERATION_ERROR) begin
      if (operation_error !== 1'b1)
        report_error($sformatf("%s at 0x%04h (size %0d, %s) got OKAY, expected ERROR", operation_name,
                               operation_address, operation_size, operation_write ? "write" : "read"));
      return;
    end
    if (operation_error !== 1'b0)
      report_error($sformatf("%s of 0x%04h got ERROR", operation_write ? "write" : "read", operation_address));
    else if (operation_kind == OPERATION_CHECK && (operation_rdata & operation_mask) !== (operation_data & operation_mask))
      report_error($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h under mask 0x%08h", operation_name,
                             operation_address, operation_rdata, operation_data, operation_mask));
  endtask

  initial begin : ahb_server
    forever begin
      wait (ahb_request);
      run_operation();
      ahb_request = 0;
    end
  end

  task automatic post_operation(input int kind, input logic write, input logic [15:0] address, input logic [31:0] data,
                                input logic [31:0] mask, input logic [2:0] size, input string name);
    operation_kind = kind;
    operation_write = write;
    operation_address = address;
    operation_data = data;
    operation_mask = mask;
    operation_size = size;
    operation_name = name;
    ahb_request = 1;
    wait (!ahb_request);
  endtask

  task automatic ahb_run(input int count);
    operation_count = count;
    post_operation(OPERATION_LIST, 1'b0, 16'd0, 32'd0, 32'd0, WORD, "");
  endtask

  task automatic ahb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error);
    post_operation(OPERATION_ACCESS, write, address, data, 32'd0, size, "");
    rdata = operation_rdata;
    error = operation_error;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    post_operation(OPERATION_WRITE, 1'b1, address, data, 32'd0, WORD, "");
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    post_operation(OPERATION_READ, 1'b0, address, 32'd0, 32'd0, WORD, "");
    data = operation_rdata;
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string name);
    post_operation(OPERATION_CHECK, 1'b0, address, expected, mask, WORD, name);
  endtask

  task automatic check_error_access(input logic write, input logic [15:0] address, input logic [2:0] size,
                                    input string what);
    post_operation(OPERATION_ERROR, write, address, 32'hFFFF_FFFF, 32'd0, size, what);
  endtask

  // register set-up from the case
  task automatic write_config(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    value = data;
    if (mirror_from >= 0 && address == CHANNEL_ENABLE_ADDRESS && data[mirror_from])
      value[mirror_to] = 1'b1;
    write_register(address, value);
    if (mirror_from >= 0 && address == channel_address(mirror_from, FRAME_CONFIG))
      write_register(channel_address(mirror_to, FRAME_CONFIG), data);
  endtask

  // load_number: -1 keeps the case's FRAME_LOAD, -2 leaves it out, else replaces its number
  task automatic apply_config(input int load_number);
    logic [15:0] address;
    logic [31:0] data;
    for (int index = 1; index <= config_count; index++) begin
      address = config_record[index][47:32];
      data = config_record[index][31:0];
      if (address == FRAME_LOAD_ADDRESS && load_number == -2)
        continue;
      if (address == FRAME_LOAD_ADDRESS && load_number >= 0)
        data = 32'(load_number);
      write_config(address, data);
    end
  endtask

  // a write reaches the partitions some cycles after its data phase, so the next strobe waits 40 cycles
  task automatic apply_frame_config(input int frame);
    bit written;
    written = 0;
    for (int index = 1; index <= frame_config_count; index++)
      if (int'(frame_config_record[index][63:48]) == frame) begin
        write_config(frame_config_record[index][47:32], frame_config_record[index][31:0]);
        written = 1;
      end
    if (written)
      wait_cycles(40);
  endtask

  function automatic logic [31:0] config_value(input logic [15:0] address);
    for (int index = 1; index <= config_count; index++)
      if (config_record[index][47:32] == address)
        return config_record[index][31:0];
    return 32'd0;
  endfunction

  // the settings that a channel's frame takes, from the last FRAME_CONFIG write up to that frame
  function automatic logic [31:0] frame_setting(input int frame, input int channel);
    logic [31:0] value;
    value = config_value(channel_address(channel, FRAME_CONFIG));
    for (int index = 1; index <= frame_config_count; index++)
      if (int'(frame_config_record[index][63:48]) <= frame
          && frame_config_record[index][47:32] == channel_address(channel, FRAME_CONFIG))
        value = frame_config_record[index][31:0];
    return value;
  endfunction

  // resets
  int unsigned fabric_release_hcycle = 0;
  realtime core_release_time = 0;
  realtime fabric_release_time = 0;

  task automatic assert_core_reset;
    @(posedge clk);
    #(0.31 * period_ns);
    rst_n = 1'b0;
    core_settled = 0;
  endtask

  task automatic release_core_reset;
    @(posedge clk);
    #(0.43 * period_ns);
    rst_n = 1'b1;
    core_release_time = $realtime;
    last_granted = CHANNELS - 1;
    forget_lost_frames(frames_strobed);
  endtask

  // rst_n low across exactly this many rising edges of clk
  task automatic pulse_core_reset(input int cycles);
    assert_core_reset();
    repeat (cycles - 1) @(posedge clk);
    release_core_reset();
  endtask

  // An access that starts within 12 hclk cycles after rst_n rises at the pin may get ERROR and have no effect, or
  // OKAY and take effect (specification, Resets). The core side settles in 12 clk cycles, and the accesses that a
  // run depends on start after the fabric's window, which is measured in time from the release at the pin.
  localparam int RESET_WINDOW_HCLK = 12;

  task automatic settle_core;
    wait_cycles(12);
    core_settled = 1;
    while ($realtime <= core_release_time + RESET_WINDOW_HCLK * hclk_ns)
      @(negedge clk);
  endtask

  // The two clocks' relative phase repeats only at a rising hclk edge that falls at the same point of the clk
  // period. Trials that measure a distance in clk cycles through the bridge start at such an edge, with the phase
  // of the run's first aligned edge as the reference, so that the bridge's latency in clk cycles is the same in
  // every trial whatever the two periods. The phase repeats within one common period of the clocks, at most as
  // many hclk cycles as the clk period has picoseconds.
  longint clk_rise_ps = -1;
  longint clk_period_ps = 0;
  longint phase_reference_ps = -1;
  int unsigned aligned_cycles = 0;

  task automatic align_clocks;
    realtime now;
    longint phase;
    longint edges;
    int unsigned start;
    start = cycle;
    if (clk_period_ps == 0) begin
      @(posedge clk);
      now = $realtime;
      clk_rise_ps = longint'(now * 1000.0);
      @(posedge clk);
      now = $realtime;
      clk_period_ps = longint'(now * 1000.0) - clk_rise_ps;
    end
    edges = 0;
    forever begin
      @(posedge hclk);
      now = $realtime;
      phase = (longint'(now * 1000.0) - clk_rise_ps) % clk_period_ps;
      if (phase_reference_ps < 0)
        phase_reference_ps = phase;
      if (phase == phase_reference_ps)
        break;
      edges++;
      if (edges > clk_period_ps + 1) begin
        report_error($sformatf("no rising hclk edge at %0d ps into the clk period within %0d hclk cycles",
                               phase_reference_ps, edges));
        break;
      end
    end
    // the watchdog bounds the run's own cycles, so the wait for the phase is added to it
    watchdog_cycles += cycle - start;
    aligned_cycles += cycle - start;
  endtask

  task automatic assert_fabric_reset;
    @(posedge hclk);
    #(0.284 * hclk_ns);
    hresetn = 1'b0;
  endtask

  task automatic release_fabric_reset;
    @(posedge hclk);
    #(0.372 * hclk_ns);
    hresetn = 1'b1;
    fabric_release_hcycle = hcycle;
    fabric_release_time = $realtime;
  endtask

  // hresetn low across exactly this many rising edges of hclk
  task automatic pulse_fabric_reset(input int edges);
    assert_fabric_reset();
    repeat (edges - 1) @(posedge hclk);
    release_fabric_reset();
  endtask

  task automatic start_resets;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(posedge clk);
    #(0.43 * period_ns);
    rst_n = 1'b1;
    core_release_time = $realtime;
    repeat (4) @(posedge hclk);
    if (hreadyout !== 1'b1)
      report_error($sformatf("hreadyout is %b during the first hresetn", hreadyout));
    #(0.372 * hclk_ns);
    hresetn = 1'b1;
    fabric_release_hcycle = hcycle;
    settle_core();
    monitor_armed = 1;
    fabric_monitor_armed = 1;
    repeat (40) @(negedge hclk);
  endtask

  // common end of a run
  task automatic finish_run;
    wait_cycles(300);
    $display("%0d packets and %0d words checked", packets_seen, words_seen);
    $display("run ended at clk cycle %0d, hclk cycle %0d; watchdog at clk cycle %0d, %0d of them waits for the clocks' phase",
             cycle, hcycle, watchdog_cycles, aligned_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // frame results read back at the end of a run
  task automatic check_channel_counts(input int channel, input int frames_done, input int last_frame,
                                      input logic [31:0] ring_drops, input logic [31:0] frame_drops);
    check_register(channel_address(channel, FRAMES_DONE), 32'(frames_done), ALL_BITS, $sformatf("channel %0d FRAMES_DONE", channel));
    if (last_frame >= 0)
      check_register(channel_address(channel, LAST_FRAME), 32'(last_frame), 32'h0000_FFFF, $sformatf("channel %0d LAST_FRAME", channel));
    check_register(channel_address(channel, DROPS_RING), ring_drops, ALL_BITS, $sformatf("channel %0d DROPS_RING", channel));
    check_register(channel_address(channel, DROPS_FRAME), frame_drops, ALL_BITS, $sformatf("channel %0d DROPS_FRAME", channel));
  endtask

  task automatic read_lanes(output int lanes);
    logic [31:0] value;
    read_register(CAPABILITY_ADDRESS, value);
    lanes = int'(value[7:0]);
    if (lanes < 12 || lanes > 20)
      report_error($sformatf("CAPABILITY gives %0d lanes, outside 12 to 20", lanes));
    if (value[11:8] != 4'd8)
      report_error($sformatf("CAPABILITY gives %0d channels", value[11:8]));
    // keeps the run's schedule computable after the error above
    if (lanes == 0)
      lanes = 16;
  endtask

  task automatic wait_for_channel_frame(input int frame, input int channel, input int limit);
    int unsigned start;
    start = cycle;
    while (frame_done_cycle[frame][channel] == 0 && cycle - start < limit)
      @(negedge clk);
    if (frame_done_cycle[frame][channel] == 0)
      report_error($sformatf("channel %0d did not finish frame %0d within %0d cycles", channel, frame_number[frame],
                             limit));
  endtask

  // a despread of whole passes, stretched by at most one stall for each chip word written while it runs
  task automatic check_despread(input int channel, input int lanes, input logic [31:0] frame_config,
                                input int words_written);
    logic [31:0] value;
    int passes;
    passes = (frame_symbols(frame_config) + lanes - 1) / lanes;
    read_register(channel_address(channel, DESPREAD_CYCLE), value);
    if (value < 32'(passes * 128) || value > 32'(passes * 128 + words_written))
      report_error($sformatf("channel %0d DESPREAD_CYCLE is %0d, expected %0d plus at most %0d stalls", channel,
                             value, passes * 128, words_written));
    else
      $display("channel %0d despread took %0d cycles, %0d of them stalls", channel, value, value - passes * 128);
  endtask

  // leaves the caller at a falling clk edge whose next rising edge is at least this many cycles after the time
  task automatic wait_clk_after(input realtime from, input int cycles);
    @(negedge clk);
    while ($realtime + period_ns / 2.0 < from + cycles * period_ns)
      @(negedge clk);
  endtask

  // the strobe is taken at the first rising clk edge at least this many cycles after the last data phase
  task automatic strobe_after_write(input int cycles);
    wait_clk_after(transfer_end_time[0], cycles);
    frame_strobe = 1'b1;
    @(negedge clk);
    frame_strobe = 1'b0;
  endtask

  // workload: eight channels in step at the largest frame
  task automatic test_workload;
    int lanes;
    int symbols;
    int passes;
    logic [31:0] value;
    watchdog_cycles = 120000;
    latency_limited = 1;
    read_lanes(lanes);
    symbols = frame_symbols(config_value(channel_address(0, FRAME_CONFIG)));
    passes = (symbols + lanes - 1) / lanes;
    apply_config(-1);
    wait_cycles(40);

    drive_frame(0, 0, 0);
    // frame 1 reaches slot 0 with its ninth interval, 8,192 cycles after its strobe at this compressed chip
    // rate, and frame 0 holds that slot until its last pass ends, so the strobe waits for that despread
    wait_cycles(passes * 128 - 8192 + 1000);
    apply_frame_config(1);
    drive_frame(1, 0, 0);
    wait_for_output(40000);

    for (int frame = 0; frame < 2; frame++)
      for (int channel = 0; channel < CHANNELS; channel++)
        if (frame_done_cycle[frame][channel] == 0)
          report_error($sformatf("channel %0d never finished frame %0d", channel, frame_number[frame]));

    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(channel_address(channel, DESPREAD_CYCLE), value);
      if (value < 32'(passes * 128) || value > 32'(passes * 128 + 512))
        report_error($sformatf("channel %0d DESPREAD_CYCLE is %0d, expected %0d plus at most 512 stalls", channel,
                               value, passes * 128));
      if (channel == 0)
        $display("FIGURE despread_cycles %0d", value);
      check_register(channel_address(channel, CHANNEL_CAPABILITY), 32'(lanes), 32'h0000_00FF,
                     $sformatf("channel %0d CAPABILITY", channel));
      check_channel_counts(channel, 2, int'(frame_number[1]), 32'd0, 32'd0);
    end
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE frame_latency_cycles %0d", latency_worst);
  endtask

  // modulations: every modulation, settings changed while the previous frame's chips still arrive
  task automatic test_modulations;
    watchdog_cycles = 40000;
    apply_config(-1);
    wait_cycles(40);
    fork
      drive_frame(0, 0, 1);
      begin
        wait_cycles(500);
        apply_frame_config(1);
      end
    join
    drive_frame(1, 0, 1);
    wait_for_output(30000);
    for (int channel = 0; channel < CHANNELS; channel++)
      check_channel_counts(channel, 2, int'(frame_number[1]), 32'd0, 32'd0);
  endtask

  // c2k13: passes cross mini-slot boundaries, and channel 4 starts its second frame at slot 4. Channels 4 and then
  // 3 receive frames at one chip a cycle while their first frame is in despread, so a frame's last word is often
  // forced into a macro that a stream is reading.
  task automatic test_c2k13;
    int lanes;
    watchdog_cycles = 95000;
    read_lanes(lanes);
    apply_config(-1);
    wait_cycles(40);
    for (int frame = 0; frame < 6; frame++) begin
      if (frame > 0)
        apply_frame_config(frame);
      drive_frame(frame, 0, 0);
    end

    wait_for_channel_frame(0, 4, 20000);
    check_despread(4, lanes, config_value(channel_address(4, FRAME_CONFIG)), 13 * 32);
    wait_for_channel_frame(0, 3, 30000);
    check_despread(3, lanes, config_value(channel_address(3, FRAME_CONFIG)), 5 * 32);
    wait_for_frame(5, 30000);
    check_channel_counts(3, 5, int'(frame_number[5]), 32'd0, 32'd0);
    check_channel_counts(4, 2, int'(frame_number[1]), 32'd0, 32'd0);

    // frames 6 and 7 (K = 1) put frame 8 (C = 2, K = 7) at slot 2, so every pass that crosses a mini-slot boundary
    // reads three intervals from macro 2. Frame 7 reads macro 1 alone while frame 8's chips go to all three
    // macros, and none of them is forced, so its despread has no stall.
    for (int frame = 6; frame < frame_count; frame++) begin
      apply_frame_config(frame);
      drive_frame(frame, 0, 0);
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      if (frame_expected_channels[7][channel]) begin
        wait_for_channel_frame(7, channel, 10000);
        check_despread(channel, lanes, frame_setting(7, channel), 0);
      end
    wait_for_output(30000);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (frame_expected_channels[8][channel]) begin
        check_despread(channel, lanes, frame_setting(8, channel), 0);
        check_channel_counts(channel, 3, int'(frame_number[8]), 32'd0, 32'd0);
      end

    test_forced_phase(lanes);
  endtask

  // forced last word against a single read phase. Frames of K = 2 and C = 2 put every pass of frame A on slots 0 and
  // 1, so macro 0 serves one stream, in read phase 0, and frame B's last word goes to slot 3 in macro 0 while A is
  // in despread. Read phase 0 is due in one pass cycle of every four, so of four trials whose last chips are a cycle
  // apart exactly one stalls. Holds for 12 to 14 lanes, where the last pass still reads slot 0.
  task automatic test_forced_phase(input int lanes);
    logic [31:0] value;
    int passes;
    int stalls;
    passes = (256 + lanes - 1) / lanes;
    stalls = 0;
    capture_channel = 0;
    for (int shift = 0; shift < 4; shift++) begin
      pulse_core_reset(16);
      settle_core();
      wait_cycles(20);
      write_register(channel_address(0, FRAME_CONFIG), 32'h0040_0021);
      write_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_0001);
      write_register(FRAME_LOAD_ADDRESS, 32'h0000_3000);
      wait_cycles(WRITE_MARGIN);
      capture_count = 0;
      drive_stray_chips(0, 256, 1'b1);
      wait_cycles(shift);
      drive_stray_chips(0, 256, 1'b1);

      // frame A ends about passes * 128 cycles after its last chip, and frame B then takes as long again
      wait_cycles(passes * 128 - 256 + 600);
      read_register(channel_address(0, DESPREAD_CYCLE), value);
      if (value < 32'(passes * 128) || value > 32'(passes * 128 + 1))
        report_error($sformatf("forced last word, shift %0d: DESPREAD_CYCLE of frame A is %0d, expected %0d or one more",
                               shift, value, passes * 128));
      else
        stalls += int'(value) - passes * 128;
      $display("forced last word, shift %0d: DESPREAD_CYCLE of frame A is %0d", shift, value);
    end
    if (stalls != 1)
      report_error($sformatf("forced last words a cycle apart stalled %0d of four despreads, expected exactly one", stalls));
    else
      $display("forced last words a cycle apart into a macro with one read phase: one stall in four trials");

    // frame B is still in despread, and its packets are not expected
    pulse_core_reset(16);
    settle_core();
    capture_channel = -1;
    capture_count = 0;
  endtask

  // same_config: channel 5 gets a copy of channel 2's chips and settings, so only the channel number tells
  // their packets apart
  task automatic test_same_config;
    watchdog_cycles = 40000;
    mirror_channel(2, 5);
    apply_config(-1);
    wait_cycles(40);
    drive_frame(0, 0, 0);
    apply_frame_config(1);
    drive_frame(1, 0, 0);
    wait_for_output(30000);
    for (int channel = 2; channel <= 5; channel++)
      if (channel != 4)
        check_channel_counts(channel, 2, int'(frame_number[1]), 32'd0, 32'd0);
  endtask

  // backpressure: seeded random mac_ready and gaps in the chip stream, then a long run of grants in order
  task automatic test_backpressure;
    int seed;
    int packets;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ready_random = xorshift(32'h2545_F491 ^ 32'(seed));
    chip_random = xorshift(32'h9E37_79B9 + 32'(seed));
    watchdog_cycles = 60000;
    apply_config(-1);
    wait_cycles(40);

    // frame 0: the link stays blocked until every channel has packets waiting, then opens at random
    ready_percent = 0;
    drive_frame(0, 25, 0);
    wait_cycles(3000);
    ready_percent = 60;
    ready_longest = 4;
    wait_cycles(1500);
    ready_percent = 30;
    ready_longest = 60;
    wait_cycles(2000);
    ready_percent = 80;
    ready_longest = 3;
    wait_for_frame(0, 30000);

    // frame 1 gives all eight channels one-word packets, which they make several times faster than a link at
    // 12% can take them. Every channel that owes words then has a packet at the arbiter at every grant.
    // Channels 0, 4 and 5 decode 64-QAM at a gain just below the point where bit errors begin, so a symbol that
    // waits in the decoder's input stage while the link holds it back must keep its frame's gain.
    apply_frame_config(1);
    ready_percent = 0;
    drive_frame(1, 0, 0);
    wait_cycles(800);
    packets = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int position = expect_next[channel]; position < expect_count[channel]; position++)
        packets += int'(expect_header[channel][position]);
    order_grants = 0;
    order_checked = 1;
    ready_percent = 12;
    ready_longest = 3;
    wait_for_output(30000);
    order_checked = 0;
    ready_percent = 100;
    if (order_grants != packets)
      report_error($sformatf("round-robin check saw %0d grants, expected %0d", order_grants, packets));
    $display("round robin checked over %0d of the %0d grants of frame 1", order_grants - ORDER_UNJUDGED, order_grants);

    for (int channel = 0; channel < CHANNELS; channel++)
      check_channel_counts(channel, frame_expected_channels[0][channel] ? 2 : 1, int'(frame_number[1]), 32'd0, 32'd0);
  endtask

  // ready_low: frame 0 stalls behind a blocked link, frame 1 needs a slot that frame 0 still holds
  task automatic test_ready_low;
    logic [31:0] value;
    int span;
    int channel;
    int lanes;
    int passes;
    watchdog_cycles = 130000;
    channel = 2;
    ready_percent = 0;
    read_lanes(lanes);
    passes = (frame_symbols(config_value(channel_address(channel, FRAME_CONFIG))) + lanes - 1) / lanes;
    apply_config(-1);
    wait_cycles(40);
    drive_frame(0, 0, 0);

    wait_cycles(3000);
    read_register(channel_address(channel, STATUS), value);
    if (value[1] !== 1'b1 || value[5] !== 1'b1)
      report_error($sformatf("STATUS 0x%08h with the link blocked: frame 0 should be in despread and the output busy", value));

    // frame 1 needs slot 0 at its ninth interval, 1,024 cycles after its strobe, and with the link open frame 0
    // would have freed it 500 cycles before that
    while (cycle < last_chip_cycle[0][channel] + passes * 128 + 500 - 1024)
      @(negedge clk);
    apply_frame_config(1);
    drive_frame(1, 0, 0);
    wait_cycles(50);
    check_register(channel_address(channel, DROPS_RING), 32'h0000_0001, ALL_BITS, "DROPS_RING after frame 1");
    if (expect_next[channel] != 0)
      report_error("words left while mac_ready was low");

    ready_percent = 100;
    wait_for_frame(0, 25000);

    // the despread count includes the waits behind the blocked link, so it spans nearly the whole time from the
    // last chip to the last beat. The latency budget leaves well under 1,000 cycles for the feed and the decoder.
    span = int'(frame_done_cycle[0][channel] - last_chip_cycle[0][channel]);
    read_register(channel_address(channel, DESPREAD_CYCLE), value);
    if (value > 32'(span) || value + 32'd1000 < 32'(span))
      report_error($sformatf("DESPREAD_CYCLE is %0d after a blocked link, expected within 1,000 below the %0d cycles from the last chip to the last beat",
                             value, span));
    else
      $display("despread behind the blocked link took %0d cycles, %0d cycles from the last chip to the last beat", value, span);

    apply_frame_config(2);
    drive_frame(2, 0, 0);
    wait_for_output(10000);
    check_channel_counts(channel, 2, int'(frame_number[2]), 32'h0000_0001, 32'd0);

    test_last_frame_read();
  endtask

  // one frame of channel 1 waits behind the blocked link, which opens some cycles after an hclk edge at the same
  // phase of clk in every trial. A read follows 800 hclk cycles after that edge, so only the opening moves the read
  // against the frame's last beat, and the distance between them measures the distance between the read strobe and
  // the frame's last word at the partition's pins up to a constant.
  localparam int NO_DISTANCE = 1 << 30;

  task automatic link_read_trial(input int open_delay, input int index, output logic [31:0] value,
                                 output int distance);
    int unsigned read_cycle;
    int unsigned end_before;
    int unsigned start;
    ready_percent = 0;
    drive_stray_chips(1, 128, 1'b1);
    wait_cycles(1500);
    end_before = frame_end_cycle[1];
    align_clocks();
    @(negedge hclk);
    fork
      begin
        repeat (open_delay) @(posedge clk);
        ready_percent = 100;
      end
      begin
        repeat (800) @(negedge hclk);
        read_cycle = cycle;
        read_register(channel_address(1, index), value);
      end
    join
    start = cycle;
    while (frame_end_cycle[1] == end_before && cycle - start < 5000)
      @(negedge clk);
    distance = int'(read_cycle) - int'(frame_end_cycle[1]);
    if (frame_end_cycle[1] == end_before) begin
      report_error("a frame of channel 1 did not finish after the link opened");
      distance = NO_DISTANCE;
    end
  endtask

  // FRAMES_DONE and LAST_FRAME both change when a frame's last packet leaves. A counter read may return the old or
  // the new count when the count changes in the cycle after the strobe, but LAST_FRAME is not a counter, so a read
  // of it must show the frame from the earliest point at which a FRAMES_DONE read counts it.
  task automatic test_last_frame_read;
    logic [31:0] value;
    int distance;
    int delay;
    int reference_delay;
    int reference_distance;
    int target;
    int frames;
    int newest;
    int oldest;
    bit newest_known;
    bit oldest_known;
    bit counted;
    pulse_core_reset(16);
    settle_core();
    wait_cycles(20);
    ready_percent = 100;
    write_register(channel_address(1, FRAME_CONFIG), 32'h0040_0040);
    write_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_0002);
    write_register(FRAME_LOAD_ADDRESS, 32'h0000_2000);
    wait_cycles(WRITE_MARGIN);
    capture_channel = 1;
    capture_count = 0;

    // earliest distance at which FRAMES_DONE counts the frame, by bisection
    frames = 0;
    newest_known = 0;
    oldest_known = 0;
    reference_delay = 20;
    reference_distance = 0;
    while (frames < 14 && !(newest_known && oldest_known && newest == oldest + 1)) begin
      if (!newest_known && !oldest_known)
        target = 0;
      else if (!newest_known)
        target = oldest + 32;
      else if (!oldest_known)
        target = newest > 0 ? 0 : newest - 32;
      else
        target = oldest + (newest - oldest) / 2;
      delay = frames == 0 ? reference_delay : reference_delay + reference_distance - target;
      if (delay < 0) begin
        report_error($sformatf("FRAMES_DONE read %0d cycles from the last beat needs the link opened before the trial", target));
        break;
      end
      link_read_trial(delay, FRAMES_DONE, value, distance);
      if (distance == NO_DISTANCE)
        break;
      reference_delay = delay;
      reference_distance = distance;
      if (value !== 32'(frames) && value !== 32'(frames + 1))
        report_error($sformatf("FRAMES_DONE read %0d cycles from the last beat of frame %0d gave %0d", distance,
                               frames + 1, value));
      counted = value === 32'(frames + 1);
      if (frames > 0 || counted) begin
        if (counted && (!newest_known || distance < newest)) begin
          newest = distance;
          newest_known = 1;
        end
        if (!counted && (!oldest_known || distance > oldest)) begin
          oldest = distance;
          oldest_known = 1;
        end
      end
      frames++;
    end
    if (!(newest_known && oldest_known && newest == oldest + 1)) begin
      report_error($sformatf("no FRAMES_DONE boundary found in %0d frames", frames));
    end else begin
      $display("FRAMES_DONE counts a frame from reads %0d cycles from its last beat, and not at %0d", newest, oldest);

      // LAST_FRAME at that distance, with the frame number that the strobe of this trial takes
      for (int attempt = 0; attempt < 3; attempt++) begin
        delay = reference_delay + reference_distance - newest;
        link_read_trial(delay, LAST_FRAME, value, distance);
        if (distance == NO_DISTANCE)
          break;
        reference_delay = delay;
        reference_distance = distance;
        frames++;
        if (distance != newest)
          continue;
        if (value[15:0] !== 16'h2000 + 16'(frames - 1))
          report_error($sformatf("LAST_FRAME read %0d cycles from the last beat of frame 0x%04h gave 0x%04h, where FRAMES_DONE already counts it",
                                 distance, 16'h2000 + 16'(frames - 1), value[15:0]));
        else
          $display("LAST_FRAME read %0d cycles from the last beat of frame 0x%04h gave its number", distance,
                   16'h2000 + 16'(frames - 1));
        break;
      end
      if (distance != newest)
        report_error($sformatf("no LAST_FRAME read at %0d cycles from a frame's last beat", newest));
    end
    wait_cycles(100);
    check_channel_counts(1, frames, 16'h2000 + frames - 1, 32'd0, 32'd0);
    capture_channel = -1;
    capture_count = 0;
  endtask

  // core_reset: rst_n alone, once while a frame's chips arrive and once while a frame is decoded
  task automatic check_counter_invalid(input string when);
    logic [31:0] value;
    read_register(FRAME_STATUS_ADDRESS, value);
    if (value[16] !== 1'b0)
      report_error($sformatf("FRAME_STATUS 0x%08h %s: the frame counter should be invalid", value, when));
  endtask

  task automatic check_core_registers_reset;
    check_counter_invalid("after rst_n");
    check_register(CHANNEL_ENABLE_ADDRESS, 32'd0, 32'h0000_00FF, "CHANNEL_ENABLE after rst_n");
    check_register(FRAME_LOAD_ADDRESS, 32'd0, 32'h8000_FFFF, "FRAME_LOAD after rst_n");
    for (int channel = 0; channel < 2; channel++) begin
      check_register(channel_address(channel, FRAME_CONFIG), 32'd0, FRAME_CONFIG_MASK, "FRAME_CONFIG after rst_n");
      check_register(channel_address(channel, STATUS), 32'h0000_0040, 32'h0000_007F, "STATUS after rst_n");
      check_register(channel_address(channel, FRAMES_DONE), 32'd0, ALL_BITS, "FRAMES_DONE after rst_n");
      check_register(channel_address(channel, DROPS_RING), 32'd0, ALL_BITS, "DROPS_RING after rst_n");
      check_register(channel_address(channel, DROPS_FRAME), 32'd0, ALL_BITS, "DROPS_FRAME after rst_n");
    end
  endtask

  task automatic wait_for_grant(input int channel, input int limit);
    int unsigned start;
    int first_header;
    start = cycle;
    first_header = headers_seen;
    while (!(headers_seen > first_header && last_granted == channel) && cycle - start < limit)
      @(negedge clk);
    if (cycle - start >= limit)
      report_error($sformatf("no grant to channel %0d within %0d cycles", channel, limit));
  endtask

  // a write in flight across a short rst_n is either made before the reset, which then clears it, or never made,
  // because the core takes no request that was high across its reset
  task automatic write_across_reset(input int delay, input logic [31:0] data, inout int okay_count);
    logic [31:0] value;
    logic error;
    logic [15:0] target;
    logic [31:0] mask;
    target = delay % 2 == 0 ? CHANNEL_ENABLE_ADDRESS : channel_address(2 + delay % 4, FRAME_CONFIG);
    mask = delay % 2 == 0 ? 32'h0000_00FF : FRAME_CONFIG_MASK;
    fork
      ahb_access(1'b1, target, data, WORD, value, error);
      begin
        wait_cycles(delay);
        pulse_core_reset(16);
      end
    join
    okay_count += int'(error === 1'b0);
    settle_core();
    wait_cycles(20);
    check_register(target, 32'd0, mask, $sformatf("register written %0d cycles before rst_n", delay));
  endtask

  task automatic core_reset_and_reload(input int ignored_frame, input int reloaded_frame);
    check_core_registers_reset();
    apply_config(-2);
    wait_cycles(40);
    drive_frame(ignored_frame, 0, 0);
    wait_cycles(20);
    check_counter_invalid("after a strobe with no load");
    check_register(channel_address(0, STATUS), 32'h0000_0040, 32'h0000_0041, "STATUS after a strobe with no load");

    write_register(FRAME_LOAD_ADDRESS, 32'(frame_number[reloaded_frame]));
    wait_cycles(40);
    check_register(FRAME_LOAD_ADDRESS, 32'h8000_0000 | 32'(frame_number[reloaded_frame]), 32'h8000_FFFF,
                   "FRAME_LOAD while the load waits");
  endtask

  task automatic test_core_reset;
    logic [31:0] value;
    logic error;
    int words_before;
    int okay_count;
    watchdog_cycles = 60000;
    apply_config(-1);
    wait_cycles(40);

    // before: rst_n while frame 1's chips arrive and frame 0 is still decoded
    drive_frame(0, 0, 0);
    fork
      drive_frame(1, 0, 0);
      begin
        wait_cycles(600);
        fork
          begin
            ahb_access(1'b0, IDENTITY_ADDRESS, 32'd0, WORD, value, error);
            if (error === 1'b0 && value !== IDENTITY_VALUE)
              report_error($sformatf("IDENTITY read across rst_n returned 0x%08h with OKAY", value));
          end
          begin
            wait_cycles(3);
            assert_core_reset();
          end
        join
        repeat (12) @(negedge hclk);
        ahb_access(1'b0, IDENTITY_ADDRESS, 32'd0, WORD, value, error);
        if (error !== 1'b1)
          report_error("read during rst_n got OKAY");
        ahb_access(1'b1, CHANNEL_ENABLE_ADDRESS, 32'h0000_00FF, WORD, value, error);
        if (error !== 1'b1)
          report_error("write during rst_n got OKAY");
        wait_cycles(40);
        release_core_reset();
        settle_core();
      end
    join
    wait_cycles(20);
    core_reset_and_reload(2, 3);
    drive_frame(3, 0, 0);
    wait_cycles(20);
    check_register(FRAME_STATUS_ADDRESS, 32'h0001_0000 | 32'(frame_number[3]), 32'h0001_FFFF, "FRAME_STATUS after the reload");
    check_register(FRAME_LOAD_ADDRESS, 32'd0, 32'h8000_0000, "FRAME_LOAD after the reload strobe");

    // after: rst_n while frame 4 is in despread and some of its packets have left
    drive_frame(4, 0, 0);
    wait_for_frame(3, 20000);
    words_before = expect_next[0];
    wait_cycles(1500);
    if (expect_next[0] == words_before)
      report_error("no words of frame 4 arrived before the second reset");

    // the reset comes in the middle of a packet that the link holds back
    wait_for_grant(0, 5000);
    ready_percent = 0;
    pulse_core_reset(16);
    ready_percent = 100;
    settle_core();
    wait_cycles(20);
    core_reset_and_reload(5, 6);
    drive_frame(6, 0, 0);
    wait_for_output(20000);
    for (int channel = 0; channel < 2; channel++)
      check_channel_counts(channel, 1, int'(frame_number[6]), 32'd0, 32'd0);

    okay_count = 0;
    for (int delay = 0; delay < 24; delay += 3)
      write_across_reset(delay, 32'h0031_2041 + 32'(delay) * 32'h0001_0101, okay_count);
    $display("writes across rst_n: %0d of 8 answered OKAY", okay_count);
  endtask

  // fabric_reset: hresetn alone with a read or a write in flight, while two channels carry traffic
  logic [31:0] scratch_value [2];

  // hclk cycles from the release to the first access
  int first_access_offset [4] = '{0, 1, 3, 6};

  task automatic fabric_reset_trial(input bit write, input int delay, input int trial);
    logic [15:0] target;
    logic [15:0] other;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] other_value;
    logic [31:0] value;
    logic error;
    bit completed;
    bit write_after;
    int which;
    string kind;
    kind = write ? "write" : "read";
    which = trial % 2;
    write_after = (trial / 4) % 2 == 1;
    target = channel_address(6 + which, FRAME_CONFIG);
    other = channel_address(7 - which, FRAME_CONFIG);
    old_value = scratch_value[which];
    data_random = xorshift(data_random);
    new_value = data_random & FRAME_CONFIG_MASK;
    data_random = xorshift(data_random);
    other_value = data_random & FRAME_CONFIG_MASK;

    // hresetn low across three rising edges, the shortest pulse allowed
    fork
      begin
        if (write)
          ahb_access(1'b1, target, new_value, WORD, value, error);
        else
          ahb_access(1'b0, target, 32'd0, WORD, value, error);
        completed = !ahb_abandoned;
      end
      begin
        repeat (delay) @(posedge hclk);
        assert_fabric_reset();
      end
    join
    if (completed)
      $display("hresetn trial %0d: the %0s finished before the reset", trial, kind);
    else
      $display("hresetn trial %0d: the %0s was abandoned", trial, kind);
    repeat (2) @(posedge hclk);
    release_fabric_reset();

    // the abandoned access must neither answer the first access after the reset nor take its address or data
    repeat (first_access_offset[trial % 4]) @(posedge hclk);
    if (write_after) begin
      ahb_access(1'b1, other, other_value, WORD, value, error);
      if (error !== 1'b0)
        report_error($sformatf("trial %0d: first write after hresetn got ERROR", trial));
      else
        scratch_value[1 - which] = other_value;
    end else begin
      ahb_access(1'b0, other, 32'd0, WORD, value, error);
      if (error !== 1'b0 || (value & FRAME_CONFIG_MASK) !== scratch_value[1 - which])
        report_error($sformatf("trial %0d: first read after hresetn gave 0x%08h (error %0b), expected 0x%08h", trial,
                               value, error, scratch_value[1 - which]));
    end
    if (transfer_end[0] - fabric_release_hcycle < 32 || transfer_waits[0] == 0)
      report_error($sformatf("trial %0d: access %0d cycles after hresetn finished at cycle %0d after it, with %0d waits",
                             trial, first_access_offset[trial % 4], transfer_end[0] - fabric_release_hcycle,
                             transfer_waits[0]));

    check_register(other, scratch_value[1 - which], FRAME_CONFIG_MASK, $sformatf("trial %0d: the other register", trial));
    read_register(target, value);
    value = value & FRAME_CONFIG_MASK;
    if (write && completed && value !== new_value)
      report_error($sformatf("trial %0d: completed write of 0x%08h reads back 0x%08h", trial, new_value, value));
    else if (value !== old_value && !(write && value === new_value))
      report_error($sformatf("trial %0d: register holds 0x%08h, neither 0x%08h nor the written 0x%08h", trial, value,
                             old_value, new_value));

    data_random = xorshift(data_random);
    scratch_value[which] = data_random & FRAME_CONFIG_MASK;
    write_register(target, scratch_value[which]);
  endtask

  task automatic test_fabric_reset;
    watchdog_cycles = 60000;
    if (frame_config_count != 0)
      report_error("fabric_reset expects no register writes between frames");
    scratch_value[0] = 32'h0012_3021;
    scratch_value[1] = 32'h00A5_5153;
    write_register(channel_address(6, FRAME_CONFIG), scratch_value[0]);
    write_register(channel_address(7, FRAME_CONFIG), scratch_value[1]);
    apply_config(-1);
    wait_cycles(40);

    fork
      begin
        drive_frame(0, 0, 0);
        drive_frame(1, 0, 0);
        wait_for_output(40000);
      end
      for (int trial = 0; trial < 16; trial++) begin
        wait_cycles(1200);
        fabric_reset_trial(1'(trial % 2), 1 + trial / 2, trial);
      end
    join

    repeat (200) @(negedge hclk);
    check_register(channel_address(6, FRAME_CONFIG), scratch_value[0], FRAME_CONFIG_MASK, "channel 6 FRAME_CONFIG at the end");
    check_register(channel_address(7, FRAME_CONFIG), scratch_value[1], FRAME_CONFIG_MASK, "channel 7 FRAME_CONFIG at the end");
    check_register(CHANNEL_ENABLE_ADDRESS, config_value(CHANNEL_ENABLE_ADDRESS), 32'h0000_00FF, "CHANNEL_ENABLE at the end");
    for (int channel = 4; channel < 6; channel++) begin
      check_register(channel_address(channel, FRAME_CONFIG), config_value(channel_address(channel, FRAME_CONFIG)),
                     FRAME_CONFIG_MASK, "FRAME_CONFIG at the end");
      check_channel_counts(channel, 2, int'(frame_number[1]), 32'd0, 32'd0);
    end
  endtask

  // first_cycle: an access in the first cycle after each reset ends
  task automatic access_after_core_reset(input bit write, input int offset, inout int okay_inside,
                                         inout int error_inside);
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    logic [15:0] target;
    bit early;
    string kind;
    kind = write ? "write" : "read";
    if (write)
      target = channel_address(offset % CHANNELS, FRAME_CONFIG);
    else
      target = offset % 2 == 0 ? IDENTITY_ADDRESS : channel_address(offset % CHANNELS, STATUS);
    data = (32'h0055_3082 + 32'(offset) * 32'h0003_0111) & FRAME_CONFIG_MASK;

    pulse_core_reset(16);
    repeat (offset) @(posedge hclk);
    ahb_access(write, target, data, WORD, value, error);
    early = transfer_start_time[0] - core_release_time < RESET_WINDOW_HCLK * hclk_ns;
    if (early && error === 1'b0)
      okay_inside++;
    else if (early)
      error_inside++;
    else if (error !== 1'b0)
      report_error($sformatf("%0s of 0x%04h %0.1f ns after rst_n rose got ERROR", kind, target,
                             transfer_start_time[0] - core_release_time));

    if (!write && error === 1'b0) begin
      if (target == IDENTITY_ADDRESS && value !== IDENTITY_VALUE)
        report_error($sformatf("IDENTITY read %0d cycles after rst_n gave 0x%08h", offset, value));
      if (target != IDENTITY_ADDRESS && (value & 32'h0000_007F) !== 32'h0000_0040)
        report_error($sformatf("STATUS read %0d cycles after rst_n gave 0x%08h", offset, value));
    end
    settle_core();
    wait_cycles(20);
    if (write)
      check_register(target, error === 1'b0 ? data : 32'd0, FRAME_CONFIG_MASK,
                     $sformatf("FRAME_CONFIG written %0d cycles after rst_n with %0s", offset, error ? "ERROR" : "OKAY"));
  endtask

  task automatic test_first_cycle;
    logic [31:0] value;
    logic error;
    int okay_inside;
    int error_inside;
    watchdog_cycles = 40000;
    write_register(channel_address(6, FRAME_CONFIG), 32'h0031_2045);
    write_register(channel_address(7, FRAME_CONFIG), 32'h0042_1032);

    // hresetn, then a read
    pulse_fabric_reset(3);
    ahb_access(1'b0, channel_address(6, FRAME_CONFIG), 32'd0, WORD, value, error);
    if (error !== 1'b0 || (value & FRAME_CONFIG_MASK) !== 32'h0031_2045)
      report_error($sformatf("first read after hresetn gave 0x%08h (error %0b)", value, error));
    if (transfer_end[0] - fabric_release_hcycle < 32 || transfer_waits[0] == 0)
      report_error($sformatf("first read after hresetn finished %0d cycles after it, with %0d wait cycles",
                             transfer_end[0] - fabric_release_hcycle, transfer_waits[0]));
    if (transfer_start_time[0] - fabric_release_time > hclk_ns)
      report_error("the first read after hresetn did not start in the first cycle");

    // hresetn, then a write
    pulse_fabric_reset(3);
    ahb_access(1'b1, channel_address(7, FRAME_CONFIG), 32'h0017_5024, WORD, value, error);
    if (error !== 1'b0)
      report_error("first write after hresetn got ERROR");
    if (transfer_end[0] - fabric_release_hcycle < 32 || transfer_waits[0] == 0)
      report_error($sformatf("first write after hresetn finished %0d cycles after it, with %0d wait cycles",
                             transfer_end[0] - fabric_release_hcycle, transfer_waits[0]));
    check_register(channel_address(7, FRAME_CONFIG), 32'h0017_5024, FRAME_CONFIG_MASK, "write after hresetn");
    check_register(channel_address(6, FRAME_CONFIG), 32'h0031_2045, FRAME_CONFIG_MASK, "untouched register after hresetn");

    // rst_n, then one access at each hclk cycle from the first on. Inside the 12 cycles after the release it may
    // get ERROR and do nothing, or OKAY and take effect, and later it must get OKAY.
    okay_inside = 0;
    error_inside = 0;
    for (int offset = 0; offset < 14; offset++)
      access_after_core_reset(1'b1, offset, okay_inside, error_inside);
    $display("writes inside 12 hclk cycles after rst_n: %0d OKAY, %0d ERROR", okay_inside, error_inside);
    okay_inside = 0;
    error_inside = 0;
    for (int offset = 0; offset < 14; offset++)
      access_after_core_reset(1'b0, offset, okay_inside, error_inside);
    $display("reads inside 12 hclk cycles after rst_n: %0d OKAY, %0d ERROR", okay_inside, error_inside);

    // rst_n, then a strobe and chips in the first core cycle: the counter is invalid, so nothing starts
    assert_core_reset();
    repeat (15) @(posedge clk);
    fork
      release_core_reset();
      begin
        @(posedge rst_n);
        drive_frame(0, 0, 1);
      end
    join
    settle_core();
    check_counter_invalid("after a strobe in the first cycle");
    check_register(channel_address(0, STATUS), 32'h0000_0040, 32'h0000_0040, "STATUS after a strobe in the first cycle");
    apply_config(int'(frame_number[1]));
    wait_cycles(40);
    drive_frame(1, 0, 0);
    apply_frame_config(2);
    drive_frame(2, 0, 0);
    wait_for_output(20000);
    check_channel_counts(0, 2, int'(frame_number[2]), 32'd0, 32'd0);
    check_channel_counts(1, 2, int'(frame_number[2]), 32'd0, 32'd0);
  endtask

  // unused_codes: C = 3 leaves codes 126 and 127 idle, and settings change while frame 0 is in despread
  task automatic test_unused_codes;
    logic [31:0] value;
    watchdog_cycles = 50000;
    apply_config(-1);
    wait_cycles(40);
    drive_frame(0, 0, 0);
    wait_cycles(100);
    read_register(channel_address(1, STATUS), value);
    if (value[1] !== 1'b1)
      report_error($sformatf("channel 1 STATUS 0x%08h: frame 0 should be in despread", value));
    apply_frame_config(1);
    read_register(channel_address(1, STATUS), value);
    if (value[1] !== 1'b1)
      report_error($sformatf("channel 1 STATUS 0x%08h: frame 0 should still be in despread", value));
    drive_frame(1, 0, 0);
    wait_for_output(40000);

    if (minislots_seen[0][1] != 42)
      report_error($sformatf("channel 1 sent %0d mini-slots of frame 0, expected 42", minislots_seen[0][1]));
    if (minislots_seen[0][6] != 25)
      report_error($sformatf("channel 6 sent %0d mini-slots of frame 0, expected 25", minislots_seen[0][6]));
    if (minislots_seen[1][1] != 25)
      report_error($sformatf("channel 1 sent %0d mini-slots of frame 1, expected 25", minislots_seen[1][1]));
    check_channel_counts(1, 2, int'(frame_number[1]), 32'd0, 32'd0);
    check_channel_counts(6, 2, int'(frame_number[1]), 32'd0, 32'd0);
  endtask

  // registers: address map, responses and the frame counter
  task automatic test_registers;
    int lanes;
    realtime load_written;
    watchdog_cycles = 160000;

    check_register(IDENTITY_ADDRESS, IDENTITY_VALUE, ALL_BITS, "IDENTITY");
    read_lanes(lanes);
    check_register(CHANNEL_ENABLE_ADDRESS, 32'd0, 32'h0000_00FF, "CHANNEL_ENABLE at reset");
    check_register(FRAME_LOAD_ADDRESS, 32'd0, 32'h8000_FFFF, "FRAME_LOAD at reset");
    check_register(FRAME_STATUS_ADDRESS, 32'd0, 32'h0001_FFFF, "FRAME_STATUS at reset");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_register(channel_address(channel, FRAME_CONFIG), 32'd0, FRAME_CONFIG_MASK, "FRAME_CONFIG at reset");
      check_register(channel_address(channel, STATUS), 32'h0000_0040, 32'h0000_007F, "STATUS at reset");
      for (int index = DROPS_RING; index <= LAST_FRAME; index++)
        check_register(channel_address(channel, index), 32'd0, index == LAST_FRAME ? 32'h0000_FFFF : ALL_BITS,
                       $sformatf("channel %0d register %0d at reset", channel, index));
      check_register(channel_address(channel, CHANNEL_CAPABILITY), 32'(lanes), 32'h0000_00FF, "channel CAPABILITY");
      check_register(channel_address(channel, 8), 32'd0, ALL_BITS, "unused channel index 8");
      check_register(channel_address(channel, 63), 32'd0, ALL_BITS, "unused channel index 63");
    end

    // read and write, pipelined back to back
    for (int channel = 0; channel < CHANNELS; channel++)
      set_transfer(channel, 1'b1, channel_address(channel, FRAME_CONFIG), (32'h0013_1025 * (channel + 1)) & FRAME_CONFIG_MASK,
                   WORD, NONSEQ, 1);
    for (int channel = 0; channel < CHANNELS; channel++)
      set_transfer(CHANNELS + channel, 1'b0, channel_address(channel, FRAME_CONFIG), 32'd0, WORD, NONSEQ, 1);
    ahb_run(2 * CHANNELS);
    for (int index = 0; index < 2 * CHANNELS; index++)
      if (transfer_error[index] !== 1'b0 || transfer_waits[index] > 64)
        report_error($sformatf("pipelined transfer %0d: error %0b after %0d waits", index, transfer_error[index],
                               transfer_waits[index]));
    for (int channel = 0; channel < CHANNELS; channel++)
      if ((transfer_rdata[CHANNELS + channel] & FRAME_CONFIG_MASK) !== ((32'h0013_1025 * (channel + 1)) & FRAME_CONFIG_MASK))
        report_error($sformatf("pipelined read of channel %0d FRAME_CONFIG gave 0x%08h", channel,
                               transfer_rdata[CHANNELS + channel]));

    write_register(CHANNEL_ENABLE_ADDRESS, 32'hFFFF_FF5A);
    check_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_005A, 32'h0000_00FF, "CHANNEL_ENABLE");
    write_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_0000);

    // read-only and unused registers ignore writes
    write_register(IDENTITY_ADDRESS, 32'd0);
    write_register(CAPABILITY_ADDRESS, 32'd0);
    write_register(FRAME_STATUS_ADDRESS, 32'hFFFF_FFFF);
    for (int index = STATUS; index <= CHANNEL_CAPABILITY; index++)
      write_register(channel_address(3, index), 32'hFFFF_FFFF);
    write_register(channel_address(3, 8), 32'hFFFF_FFFF);
    write_register(channel_address(3, 40), 32'hFFFF_FFFF);
    check_register(IDENTITY_ADDRESS, IDENTITY_VALUE, ALL_BITS, "IDENTITY after a write");
    check_register(CAPABILITY_ADDRESS, 32'h0000_0800 | 32'(lanes), 32'h0000_0FFF, "CAPABILITY after a write");
    check_register(FRAME_STATUS_ADDRESS, 32'd0, 32'h0001_FFFF, "FRAME_STATUS after a write");
    check_register(channel_address(3, STATUS), 32'h0000_0040, 32'h0000_007F, "STATUS after a write");
    for (int index = DROPS_RING; index <= LAST_FRAME; index++)
      check_register(channel_address(3, index), 32'd0, ALL_BITS, "read-only register after a write");
    check_register(channel_address(3, CHANNEL_CAPABILITY), 32'(lanes), ALL_BITS, "channel CAPABILITY after a write");
    check_register(channel_address(3, 8), 32'd0, ALL_BITS, "unused index 8 after a write");
    check_register(channel_address(3, 40), 32'd0, ALL_BITS, "unused index 40 after a write");
    check_register(channel_address(3, FRAME_CONFIG), (32'h0013_1025 * 4) & FRAME_CONFIG_MASK, FRAME_CONFIG_MASK,
                   "FRAME_CONFIG after writes to the other indices");

    // ERROR responses, and no effect from an errored write
    write_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_0000);
    check_error_access(1'b1, CHANNEL_ENABLE_ADDRESS, BYTE, "byte write");
    check_error_access(1'b1, CHANNEL_ENABLE_ADDRESS, HALFWORD, "halfword write");
    check_error_access(1'b1, CHANNEL_ENABLE_ADDRESS, DOUBLEWORD, "doubleword write");
    check_error_access(1'b0, IDENTITY_ADDRESS, BYTE, "byte read");
    check_error_access(1'b0, IDENTITY_ADDRESS, HALFWORD, "halfword read");
    check_error_access(1'b1, 16'h000A, WORD, "unaligned write");
    check_error_access(1'b0, 16'h0001, WORD, "unaligned read");
    check_error_access(1'b1, channel_address(2, FRAME_CONFIG) + 16'd2, WORD, "unaligned write");
    check_error_access(1'b0, 16'h0014, WORD, "unmapped read");
    check_error_access(1'b1, 16'h0014, WORD, "unmapped write");
    check_error_access(1'b0, 16'h0800, WORD, "unmapped read");
    check_error_access(1'b0, 16'h0FFC, WORD, "unmapped read");
    check_error_access(1'b1, 16'h1800, WORD, "unmapped write");
    check_error_access(1'b0, 16'h1800, WORD, "unmapped read");
    check_error_access(1'b0, 16'h8000, WORD, "unmapped read");
    check_error_access(1'b1, 16'hFFFC, WORD, "unmapped write");
    check_register(CHANNEL_ENABLE_ADDRESS, 32'd0, 32'h0000_00FF, "CHANNEL_ENABLE after errored writes");
    check_register(channel_address(2, FRAME_CONFIG), (32'h0013_1025 * 3) & FRAME_CONFIG_MASK, FRAME_CONFIG_MASK,
                   "FRAME_CONFIG after an errored write");

    // an errored transfer with a good one behind it in the pipeline
    set_transfer(0, 1'b0, 16'h0020, 32'd0, WORD, NONSEQ, 1);
    set_transfer(1, 1'b0, IDENTITY_ADDRESS, 32'd0, WORD, NONSEQ, 1);
    set_transfer(2, 1'b1, 16'h0030, 32'h0000_00FF, WORD, NONSEQ, 1);
    set_transfer(3, 1'b1, CHANNEL_ENABLE_ADDRESS, 32'h0000_0081, WORD, NONSEQ, 1);
    ahb_run(4);
    if (transfer_error[0] !== 1'b1 || transfer_error[2] !== 1'b1)
      report_error("unmapped transfers in a pipeline got OKAY");
    if (transfer_error[1] !== 1'b0 || transfer_rdata[1] !== IDENTITY_VALUE)
      report_error($sformatf("IDENTITY behind an ERROR gave 0x%08h (error %0b)", transfer_rdata[1], transfer_error[1]));
    if (transfer_error[3] !== 1'b0)
      report_error("write behind an ERROR got ERROR");
    check_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_0081, 32'h0000_00FF, "CHANNEL_ENABLE written behind an ERROR");

    // IDLE, BUSY and unselected transfers get a zero-wait OKAY and do nothing
    set_transfer(0, 1'b1, CHANNEL_ENABLE_ADDRESS, 32'h0000_00FF, WORD, IDLE, 1);
    set_transfer(1, 1'b1, CHANNEL_ENABLE_ADDRESS, 32'h0000_00FF, WORD, BUSY, 1);
    set_transfer(2, 1'b1, CHANNEL_ENABLE_ADDRESS, 32'h0000_00FF, WORD, NONSEQ, 0);
    set_transfer(3, 1'b1, CHANNEL_ENABLE_ADDRESS, 32'h0000_00FF, BYTE, IDLE, 1);
    ahb_run(4);
    for (int index = 0; index < 4; index++)
      if (transfer_error[index] !== 1'b0 || transfer_waits[index] != 0)
        report_error($sformatf("IDLE, BUSY or unselected transfer %0d: error %0b after %0d waits", index,
                               transfer_error[index], transfer_waits[index]));
    check_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_0081, 32'h0000_00FF, "CHANNEL_ENABLE after IDLE and BUSY");
    write_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_0000);

    // frame counter: a second write replaces the load, the strobe takes it, later strobes count. A strobe with
    // the counter invalid sends no frame_start, so no channel has seen a frame yet.
    check_register(FRAME_STATUS_ADDRESS, 32'd0, 32'h0001_0000, "FRAME_STATUS before any load");
    drive_strobe();
    wait_cycles(20);
    check_register(FRAME_STATUS_ADDRESS, 32'd0, 32'h0001_0000, "FRAME_STATUS after a strobe with no load");
    check_register(channel_address(2, STATUS), 32'h0000_0040, 32'h0000_0040, "STATUS after a strobe with no load");
    write_register(FRAME_LOAD_ADDRESS, 32'h0000_1234);
    check_register(FRAME_LOAD_ADDRESS, 32'h8000_1234, 32'h8000_FFFF, "FRAME_LOAD armed");
    write_register(FRAME_LOAD_ADDRESS, 32'h0000_FFFE);
    // the strobe is taken 40 clk cycles after the data phase, the nearest point at which it must take the load
    strobe_after_write(40);
    wait_cycles(20);
    check_register(FRAME_LOAD_ADDRESS, 32'h0000_FFFE, 32'h8000_FFFF, "FRAME_LOAD after the strobe");
    check_register(FRAME_STATUS_ADDRESS, 32'h0001_FFFE, 32'h0001_FFFF, "FRAME_STATUS after the load");
    for (int channel = 0; channel < CHANNELS; channel++)
      check_register(channel_address(channel, STATUS), 32'd0, 32'h0000_0040,
                     $sformatf("channel %0d STATUS after the first frame_start, with no channel enabled", channel));
    drive_strobe();
    wait_cycles(20);
    check_register(FRAME_STATUS_ADDRESS, 32'h0001_FFFF, 32'h0001_FFFF, "FRAME_STATUS one strobe later");
    drive_strobe();
    wait_cycles(20);
    check_register(FRAME_STATUS_ADDRESS, 32'h0001_0000, 32'h0001_FFFF, "FRAME_STATUS across the wrap");
    write_register(FRAME_LOAD_ADDRESS, 32'h0000_0100);
    load_written = transfer_end_time[0];
    wait_cycles(20);
    check_register(FRAME_STATUS_ADDRESS, 32'h0001_0000, 32'h0001_FFFF, "FRAME_STATUS while a new load waits");
    wait_clk_after(load_written, 40);
    frame_strobe = 1'b1;
    @(negedge clk);
    frame_strobe = 1'b0;
    wait_cycles(20);
    check_register(FRAME_STATUS_ADDRESS, 32'h0001_0100, 32'h0001_FFFF, "FRAME_STATUS after a second load");

    // settings out of range (C = 0) on an enabled channel: frames with no chip count nothing, and the settings
    // drop is counted at the first chip, once
    write_register(channel_address(4, FRAME_CONFIG), 32'd0);
    write_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_0010);
    strobe_after_write(40);
    wait_cycles(20);
    drive_strobe();
    wait_cycles(20);
    check_register(channel_address(4, DROPS_FRAME), 32'd0, ALL_BITS, "DROPS_FRAME after a frame with no chip");
    drive_stray_chips(4, 1);
    wait_cycles(20);
    check_register(channel_address(4, DROPS_FRAME), 32'h0001_0000, ALL_BITS, "DROPS_FRAME after the first chip");
    drive_stray_chips(4, 127);
    drive_strobe();
    wait_cycles(20);
    drive_strobe();
    wait_cycles(20);
    check_register(channel_address(4, DROPS_FRAME), 32'h0001_0000, ALL_BITS, "DROPS_FRAME after the frame's last chip");

    // settings in range (K = 1, C = 4, QPSK): chips from 40 cycles after the enable's data phase on are taken,
    // and a strobe after 100 of the 128 chips drops the frame as short
    write_register(channel_address(6, FRAME_CONFIG), 32'h000C_0040);
    write_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_0040);
    wait_clk_after(transfer_end_time[0], 40);
    drive_stray_chips(6, 100, 1'b1);
    wait_cycles(20);
    check_register(channel_address(6, STATUS), 32'h0000_0001, 32'h0000_0041, "STATUS while a frame is written");
    drive_strobe();
    wait_cycles(20);
    check_register(channel_address(6, DROPS_FRAME), 32'h0000_0001, ALL_BITS, "DROPS_FRAME after a short frame");

    // a channel disabled in mid-frame ignores the chips from 40 cycles after the write on, and the next
    // frame_start, which still reaches it, finds the frame short
    drive_stray_chips(6, 50);
    write_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_0000);
    wait_clk_after(transfer_end_time[0], 40);
    drive_stray_chips(6, 78);
    drive_strobe();
    wait_cycles(20);
    check_register(channel_address(6, DROPS_FRAME), 32'h0000_0002, ALL_BITS, "DROPS_FRAME after a channel was disabled in mid-frame");
    drive_strobe();
    wait_cycles(20);

    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_register(channel_address(channel, STATUS), 32'd0, 32'h0000_0040, $sformatf("channel %0d STATUS at the end", channel));
      check_channel_counts(channel, 0, -1, 32'd0, channel == 4 ? 32'h0001_0000 : channel == 6 ? 32'h0000_0002 : 32'd0);
    end

    // the short-frame drop count saturates: a strobe with one chip in every cycle drops the frame before it
    write_register(channel_address(2, FRAME_CONFIG), 32'h000C_0040);
    write_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_0004);
    wait_clk_after(transfer_end_time[0], 40);
    drive_one_chip_frames(2, 65534);
    wait_cycles(20);
    check_register(channel_address(2, DROPS_FRAME), 32'h0000_FFFE, ALL_BITS, "DROPS_FRAME one short of saturation");
    drive_one_chip_frames(2, 5);
    wait_cycles(20);
    check_register(channel_address(2, DROPS_FRAME), 32'h0000_FFFF, ALL_BITS, "DROPS_FRAME saturated");
    check_channel_counts(2, 0, -1, 32'd0, 32'h0000_FFFF);

    test_contention();
  endtask

  // drops: every drop counter, stray chips, and recovery after a queue drop
  task automatic test_drops;
    logic [31:0] value;
    watchdog_cycles = 200000;
    apply_config(-1);
    wait_cycles(40);

    // chips before the first strobe after reset are ignored
    drive_stray_chips(0, 40);
    drive_frame(0, 0, 0);
    // chips after a frame's last chip are ignored until the next strobe
    drive_stray_chips(0, 30);
    apply_frame_config(1);
    drive_frame(1, 0, 0);
    wait_for_frame(1, 20000);
    for (int channel = 1; channel < CHANNELS; channel++)
      if (channel != 4 && channel != 5)
        check_register(channel_address(channel, DROPS_FRAME), 32'h0001_0000, ALL_BITS,
                       $sformatf("channel %0d settings drop", channel));
    check_register(channel_address(4, DROPS_FRAME), 32'h0000_0001, ALL_BITS, "channel 4 short-frame drop");
    check_register(channel_address(5, DROPS_FRAME), 32'd0, ALL_BITS, "channel 5, never enabled");

    // the link blocks: frame 2 stalls in despread, frames 3 to 6 wait, frame 7 finds the queue full
    ready_percent = 0;
    for (int frame = 2; frame <= 6; frame++) begin
      apply_frame_config(frame);
      drive_frame(frame, 0, 0);
    end
    wait_cycles(200);
    read_register(channel_address(0, STATUS), value);
    if (value[4:2] !== 3'd4 || value[1] !== 1'b1)
      report_error($sformatf("channel 0 STATUS 0x%08h: expected a frame in despread and four waiting", value));
    apply_frame_config(7);
    drive_frame(7, 0, 0);
    wait_cycles(50);
    check_register(channel_address(0, DROPS_RING), 32'h0001_0000, ALL_BITS, "channel 0 queue drop");

    ready_percent = 100;
    wait_for_frame(6, 20000);
    apply_frame_config(8);
    drive_frame(8, 0, 0);
    wait_for_output(20000);
    check_channel_counts(0, 8, int'(frame_number[8]), 32'h0001_0000, 32'd0);
    check_channel_counts(4, 1, int'(frame_number[1]), 32'd0, 32'h0000_0001);

    // the other channels have seen eight more frame_starts since their one settings drop, with no chips
    for (int channel = 1; channel < CHANNELS; channel++)
      if (channel != 4 && channel != 5)
        check_channel_counts(channel, 0, -1, 32'd0, 32'h0001_0000);
    check_channel_counts(5, 0, -1, 32'd0, 32'd0);
    check_register(channel_address(5, STATUS), 32'd0, 32'h0000_0040, "STATUS of channel 5, never enabled");

    test_drop_saturation();
  endtask

  // contention case: chip streams driven around register writes, and every decode that a write window allows
  localparam int STREAM_RECORDS = 2048;
  localparam int STREAM_CHIPS = 512;
  localparam int STREAMS = 5;
  localparam int ENABLE_STEADY = 0;
  localparam int ENABLE_WINDOW = 1;
  localparam int DISABLE_STEADY = 2;
  localparam int DISABLE_BEFORE = 3;
  localparam int DISABLE_AFTER = 4;
  localparam int WINDOW_RECORDS = 8192;
  localparam int WINDOW_LIMIT = 128;
  localparam int STEADY_CHANNEL = 0;
  localparam int WINDOW_CHANNEL = 2;
  localparam int FIRST_CHANNEL = 5;
  // the interface makes the order of a write and a strobe or chip free up to this many clk cycles after its data phase
  localparam int WRITE_MARGIN = 40;

  logic [31:0] stream_record [STREAM_RECORDS];
  logic [15:0] stream_chip [STREAMS][STREAM_CHIPS];
  int stream_length [STREAMS];
  logic [63:0] window_record [WINDOW_RECORDS];
  int window_first [2][WINDOW_LIMIT + 1];
  int window_count [2][WINDOW_LIMIT + 1];
  realtime window_chip_time [STREAM_CHIPS];

  task automatic load_windows(input string name);
    string folder;
    int stream;
    int phase;
    int taken;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    folder = {folder, "/", name, "/"};
    stream_record[0] = '1;
    window_record[0] = '1;
    $readmemh({folder, "streams.hex"}, stream_record);
    $readmemh({folder, "window.hex"}, window_record);
    if ($isunknown(stream_record[0]) || stream_record[0] >= STREAM_RECORDS
        || $isunknown(window_record[0]) || window_record[0] >= WINDOW_RECORDS) begin
      report_error({"streams.hex or window.hex missing or unreadable in ", folder});
      return;
    end

    for (int index = 0; index < STREAMS; index++)
      stream_length[index] = 0;
    for (int index = 1; index <= int'(stream_record[0]); index++) begin
      stream = int'(stream_record[index][31:28]);
      if ($isunknown(stream_record[index]) || stream >= STREAMS || stream_length[stream] == STREAM_CHIPS) begin
        report_error($sformatf("streams.hex record %0d unreadable", index));
        return;
      end
      stream_chip[stream][stream_length[stream]] = stream_record[index][15:0];
      stream_length[stream]++;
    end

    for (phase = 0; phase < 2; phase++)
      for (taken = 0; taken <= WINDOW_LIMIT; taken++)
        window_count[phase][taken] = 0;
    for (int index = 1; index <= int'(window_record[0]); index++) begin
      phase = int'(window_record[index][63:60]);
      taken = int'(window_record[index][59:52]);
      if ($isunknown(window_record[index]) || phase >= 2 || taken > WINDOW_LIMIT) begin
        report_error($sformatf("window.hex record %0d unreadable", index));
        return;
      end
      if (window_count[phase][taken] == 0)
        window_first[phase][taken] = index;
      window_count[phase][taken]++;
    end
  endtask

  // the number of window chips whose decode equals the captured words, or -1
  function automatic int window_match(input int phase);
    bit same;
    for (int taken = 0; taken <= WINDOW_LIMIT; taken++) begin
      if (window_count[phase][taken] != capture_count)
        continue;
      same = 1;
      for (int position = 0; position < capture_count; position++)
        if (window_record[window_first[phase][taken] + position][32:0] !== capture_word[position])
          same = 0;
      if (same)
        return taken;
    end
    return -1;
  endfunction

  function automatic int chips_sent_before(input int count, input realtime limit, input bit inclusive);
    int chips;
    chips = 0;
    for (int index = 0; index < count; index++)
      if (window_chip_time[index] < limit || (inclusive && window_chip_time[index] == limit))
        chips++;
    return chips;
  endfunction

  task automatic put_stream_chip(input int frame, input int channel, input logic [15:0] chip);
    put_chip(frame, {5'd0, 3'(channel), 8'd0, chip});
  endtask

  // the window channel's frame holds window chips from a point inside the write's window on (enable) or up to it
  // (disable). Chips sampled up to the address phase must see the old enable, and chips from 40 cycles after the
  // data phase the new one.
  task automatic check_window(input int phase, input string what, input int count, input realtime start_time,
                              input realtime end_time);
    int taken;
    int first_free;
    int last_free;
    wait_for_channel_frame(phase, WINDOW_CHANNEL, 20000);
    wait_cycles(100);
    taken = window_match(phase);
    first_free = chips_sent_before(count, start_time, 1);
    last_free = chips_sent_before(count, end_time + WRITE_MARGIN * period_ns, 0);
    if (taken < 0) begin
      report_error($sformatf("%s: the %0d words of channel %0d match no frame of contiguous chips", what,
                             capture_count, WINDOW_CHANNEL));
      for (int position = 0; position < capture_count && position < 4; position++)
        $display("  captured word %0d: 0x%09h", position, capture_word[position]);
    end else if (taken < first_free || taken > last_free) begin
      report_error($sformatf("%s: the frame %0s %0d chips, and the write window allows %0d to %0d", what,
                             phase == 0 ? "left out the first" : "took the first", taken, first_free, last_free));
    end else begin
      $display("%s: the frame %0s %0d chips, and the write window allows %0d to %0d", what,
               phase == 0 ? "left out the first" : "took the first", taken, first_free, last_free);
    end
    capture_channel = -1;
    capture_count = 0;
  endtask

  // frame 0: channel 2 is enabled while its chips and channel 0's alternate, and channel 0's enable stays set
  task automatic enable_window(input int lead);
    int steady;
    int late;
    bit steady_turn;
    realtime start_time;
    realtime end_time;
    capture_channel = WINDOW_CHANNEL;
    capture_count = 0;
    steady = 0;
    late = 0;
    steady_turn = 1;
    fork
      begin
        @(negedge clk);
        frame_strobe = 1'b1;
        frames_strobed = 1;
        while (steady < stream_length[ENABLE_STEADY] || late < stream_length[ENABLE_WINDOW]) begin
          if (steady < stream_length[ENABLE_STEADY] && (steady_turn || late == stream_length[ENABLE_WINDOW])) begin
            put_stream_chip(0, STEADY_CHANNEL, stream_chip[ENABLE_STEADY][steady]);
            steady++;
          end else begin
            put_stream_chip(0, WINDOW_CHANNEL, stream_chip[ENABLE_WINDOW][late]);
            window_chip_time[late] = $realtime + period_ns / 2.0;
            late++;
          end
          steady_turn = !steady_turn;
          @(negedge clk);
          frame_strobe = 1'b0;
        end
        chip_valid = 1'b0;
      end
      begin
        wait_cycles(lead);
        write_register(CHANNEL_ENABLE_ADDRESS, 32'(1 << STEADY_CHANNEL | 1 << WINDOW_CHANNEL));
        start_time = transfer_start_time[0];
        end_time = transfer_end_time[0];
      end
    join
    check_window(0, "CHANNEL_ENABLE set during the chips", late, start_time, end_time);
  endtask

  // frame 1: channel 2 is disabled while its chips arrive, gets stray chips, and is enabled again within the frame
  task automatic disable_window(input int lead);
    int steady;
    int early;
    int late;
    int stray;
    int stage;
    bit steady_turn;
    bit disabled;
    bit enabled;
    realtime start_time;
    realtime end_time;
    realtime enable_end_time;
    capture_channel = WINDOW_CHANNEL;
    capture_count = 0;
    steady = 0;
    early = 0;
    late = 0;
    stray = 0;
    stage = 0;
    steady_turn = 1;
    disabled = 0;
    enabled = 0;
    fork
      begin
        @(negedge clk);
        frame_strobe = 1'b1;
        frames_strobed = 2;
        while (steady < stream_length[DISABLE_STEADY] || late < stream_length[DISABLE_AFTER]) begin
          // stages: chips across the disable, stray chips, no chips across the enable, the rest of the frame
          if (stage == 0 && disabled && $realtime > end_time + (WRITE_MARGIN + 20) * period_ns)
            stage = 1;
          if (stage == 1 && stray == 20)
            stage = 2;
          if (stage == 2 && enabled && $realtime > enable_end_time + (WRITE_MARGIN + 1) * period_ns)
            stage = 3;

          chip_valid = 1'b0;
          if (steady < stream_length[DISABLE_STEADY] && (steady_turn || stage == 3 && late == stream_length[DISABLE_AFTER])) begin
            put_stream_chip(1, STEADY_CHANNEL, stream_chip[DISABLE_STEADY][steady]);
            steady++;
          end else if (stage == 0 && early < stream_length[DISABLE_BEFORE]) begin
            put_stream_chip(1, WINDOW_CHANNEL, stream_chip[DISABLE_BEFORE][early]);
            window_chip_time[early] = $realtime + period_ns / 2.0;
            early++;
          end else if (stage == 1) begin
            chip_random = xorshift(chip_random);
            put_stream_chip(1, WINDOW_CHANNEL, chip_random[15:0]);
            stray++;
          end else if (stage == 3 && late < stream_length[DISABLE_AFTER]) begin
            put_stream_chip(1, WINDOW_CHANNEL, stream_chip[DISABLE_AFTER][late]);
            late++;
          end
          steady_turn = !steady_turn;
          @(negedge clk);
          frame_strobe = 1'b0;
        end
        chip_valid = 1'b0;
      end
      begin
        wait_cycles(lead);
        write_register(CHANNEL_ENABLE_ADDRESS, 32'(1 << STEADY_CHANNEL));
        start_time = transfer_start_time[0];
        end_time = transfer_end_time[0];
        disabled = 1;
        wait (stage == 2);
        write_register(CHANNEL_ENABLE_ADDRESS, 32'(1 << STEADY_CHANNEL | 1 << WINDOW_CHANNEL));
        enable_end_time = transfer_end_time[0];
        enabled = 1;
      end
    join
    if (early == stream_length[DISABLE_BEFORE])
      report_error("the disable write outlasted the chips of its window");
    check_window(1, "CHANNEL_ENABLE cleared during the chips and set again in the frame", early, start_time,
                 end_time);
  endtask

  // FRAME_CONFIG written while every cycle brings a strobe and one chip, so that some frame_start meets the write
  // at the partition's pins in its cycle. Old and new settings differ in range, so each one-chip frame counts once,
  // as a settings drop or, at the next strobe, as a short frame.
  realtime burst_time [256];

  task automatic config_burst(input int channel, input logic [31:0] new_value, input bit new_valid, input int lead);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int frames;
    int settings_drops;
    int short_drops;
    int old_frames;
    int new_frames;
    int old_needed;
    int new_needed;
    bit written;
    realtime start_time;
    realtime end_time;
    read_register(channel_address(channel, DROPS_FRAME), drops_before);
    frames = 0;
    written = 0;
    fork
      begin
        @(negedge clk);
        while (!written || $realtime < end_time + (WRITE_MARGIN + 20) * period_ns) begin
          chip_random = xorshift(chip_random);
          frame_strobe = 1'b1;
          put_stream_chip(0, channel, chip_random[15:0]);
          if (frames < 256)
            burst_time[frames] = $realtime + period_ns / 2.0;
          frames++;
          @(negedge clk);
        end
        chip_valid = 1'b0;
        @(negedge clk);
        frame_strobe = 1'b0;
      end
      begin
        wait_cycles(lead);
        write_register(channel_address(channel, FRAME_CONFIG), new_value);
        start_time = transfer_start_time[0];
        end_time = transfer_end_time[0];
        written = 1;
      end
    join
    wait_cycles(20);
    read_register(channel_address(channel, DROPS_FRAME), drops_after);

    settings_drops = int'(drops_after[31:16] - drops_before[31:16]);
    short_drops = int'(drops_after[15:0] - drops_before[15:0]);
    old_frames = new_valid ? settings_drops : short_drops;
    new_frames = new_valid ? short_drops : settings_drops;
    old_needed = 0;
    new_needed = 0;
    for (int index = 0; index < frames && index < 256; index++) begin
      if (burst_time[index] <= start_time)
        old_needed++;
      if (burst_time[index] >= end_time + WRITE_MARGIN * period_ns)
        new_needed++;
    end
    if (frames >= 256 || settings_drops + short_drops != frames || old_frames < old_needed || new_frames < new_needed)
      report_error($sformatf("FRAME_CONFIG burst on channel %0d: %0d one-chip frames counted %0d settings and %0d short drops; at least %0d must take the old settings and %0d the new",
                             channel, frames, settings_drops, short_drops, old_needed, new_needed));
    else
      $display("FRAME_CONFIG burst on channel %0d: %0d frames, the first with the new settings strobed at %0d cycles from the end of the data phase",
               channel, frames, int'((burst_time[old_frames < frames ? old_frames : 0] - end_time) / period_ns));
  endtask

  // FRAME_LOAD written with the strobe at a given clk cycle from the address phase on, or just before it when the
  // offset is negative. The strobe either takes the load, or is taken with the counter as it was and the load waits
  // for the next strobe.
  int load_first_taken = 1000;
  int load_last_waited = -1000;

  task automatic load_trial(input int offset, inout logic [15:0] current);
    logic [15:0] number;
    logic [31:0] status_first;
    logic [31:0] load_first;
    logic [31:0] status_second;
    logic [31:0] load_second;
    realtime strobe_time;
    realtime start_time;
    realtime end_time;
    int distance;
    bit took;
    number = 16'h8000 + 16'(4 * (offset + 4));
    if (offset < 0) begin
      @(negedge clk);
      frame_strobe = 1'b1;
      strobe_time = $realtime + period_ns / 2.0;
      @(negedge clk);
      frame_strobe = 1'b0;
      write_register(FRAME_LOAD_ADDRESS, 32'(number));
    end else begin
      fork
        write_register(FRAME_LOAD_ADDRESS, 32'(number));
        begin
          @(posedge hclk iff (hsel === 1'b1 && htrans === NONSEQ && hwrite === 1'b1 && haddr === FRAME_LOAD_ADDRESS
                              && hready === 1'b1));
          @(negedge clk);
          repeat (offset) @(negedge clk);
          frame_strobe = 1'b1;
          strobe_time = $realtime + period_ns / 2.0;
          @(negedge clk);
          frame_strobe = 1'b0;
        end
      join
    end
    start_time = transfer_start_time[0];
    end_time = transfer_end_time[0];
    distance = int'((strobe_time - end_time) / period_ns);
    wait_cycles(30);
    read_register(FRAME_STATUS_ADDRESS, status_first);
    read_register(FRAME_LOAD_ADDRESS, load_first);

    took = status_first[16:0] === {1'b1, number} && load_first[31] === 1'b0;
    if (!took && !(status_first[16:0] === {1'b1, current + 16'd1} && load_first[31] === 1'b1))
      report_error($sformatf("FRAME_LOAD 0x%04h, strobe %0d cycles after the data phase: FRAME_STATUS 0x%08h and FRAME_LOAD 0x%08h are neither the load taken nor the load waiting after 0x%04h",
                             number, distance, status_first, load_first, current));
    else if (took && strobe_time <= start_time)
      report_error($sformatf("a strobe before the address phase of FRAME_LOAD 0x%04h took the load", number));
    else if (!took && strobe_time >= end_time + WRITE_MARGIN * period_ns)
      report_error($sformatf("a strobe %0d cycles after the data phase of FRAME_LOAD 0x%04h did not take the load",
                             distance, number));
    if (load_first[15:0] !== number)
      report_error($sformatf("FRAME_LOAD reads 0x%08h after 0x%04h was written", load_first, number));
    if (took && distance < load_first_taken)
      load_first_taken = distance;
    if (!took && distance > load_last_waited)
      load_last_waited = distance;

    drive_strobe();
    wait_cycles(20);
    read_register(FRAME_STATUS_ADDRESS, status_second);
    read_register(FRAME_LOAD_ADDRESS, load_second);
    if (status_second[16:0] !== {1'b1, took ? number + 16'd1 : number} || load_second[31] !== 1'b0)
      report_error($sformatf("the strobe after FRAME_LOAD 0x%04h (%0s by the first strobe) left FRAME_STATUS 0x%08h and FRAME_LOAD 0x%08h",
                             number, took ? "taken" : "not taken", status_second, load_second));
    current = status_second[15:0];
  endtask

  task automatic test_write_strobe;
    logic [31:0] status;
    logic [15:0] current;
    // a valid counter, then FRAME_CONFIG bursts in both directions at four phases of the fabric clock
    write_register(channel_address(3, FRAME_CONFIG), 32'd0);
    write_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_0008);
    write_register(FRAME_LOAD_ADDRESS, 32'h0000_7000);
    strobe_after_write(WRITE_MARGIN);
    wait_cycles(20);
    for (int trial = 0; trial < 4; trial++) begin
      config_burst(3, 32'h000C_0040, 1'b1, 5 + 3 * trial);
      wait_cycles(WRITE_MARGIN);
      config_burst(3, 32'h0000_0000, 1'b0, 7 + 4 * trial);
      wait_cycles(WRITE_MARGIN);
    end
    write_register(CHANNEL_ENABLE_ADDRESS, 32'd0);

    // FRAME_LOAD with the strobe from just before the write to past the end of the window
    read_register(FRAME_STATUS_ADDRESS, status);
    current = status[15:0];
    for (int offset = -1; offset < 80; offset++)
      load_trial(offset, current);
    // again over the transfer itself, at other phases of the fabric clock
    for (int offset = 0; offset < 40; offset++)
      load_trial(offset, current);
    $display("FRAME_LOAD near the strobe: taken by strobes from %0d cycles from the end of the data phase on, waited up to %0d",
             load_first_taken, load_last_waited);
  endtask

  // STATUS bit 0 after a frame_start with no chip yet: the interface does not say whether such a frame is being
  // written, so either value passes, but with the same settings it must be the same after every way of getting there
  task automatic check_status_written(input int channel, input int expected, input string when);
    logic [31:0] value;
    read_register(channel_address(channel, STATUS), value);
    if (value[6] !== 1'b0 || value[0] !== 1'(expected))
      report_error($sformatf("channel %0d STATUS 0x%08h %s, expected bit 0 at %0d", channel, value, when, expected));
  endtask

  task automatic test_status_start;
    logic [31:0] value;
    int idle;
    int idle_out_of_range;
    pulse_core_reset(16);
    settle_core();
    wait_cycles(20);
    write_register(channel_address(3, FRAME_CONFIG), 32'h000C_0200);
    write_register(channel_address(4, FRAME_CONFIG), 32'h000C_0200);
    write_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_0008);
    check_register(channel_address(3, STATUS), 32'h0000_0040, 32'h0000_0041, "STATUS before any frame_start");
    write_register(FRAME_LOAD_ADDRESS, 32'h0000_0400);
    strobe_after_write(WRITE_MARGIN);
    wait_cycles(20);
    read_register(channel_address(3, STATUS), value);
    idle = int'(value[0]);
    $display("STATUS bit 0 after a frame_start with no chip yet: %0d", idle);
    check_status_written(3, idle, "after the first frame_start");
    check_status_written(4, idle, "after the first frame_start, with the channel disabled");

    drive_strobe();
    wait_cycles(20);
    check_status_written(3, idle, "after a frame_start that ended a frame with no chip");
    drive_stray_chips(3, 1);
    wait_cycles(20);
    check_status_written(3, 1, "after a frame's first chip");
    check_status_written(4, idle, "while another channel's frame is written");
    drive_stray_chips(3, 99);
    drive_strobe();
    wait_cycles(20);
    check_status_written(3, idle, "after a frame_start that dropped a short frame");

    // a whole frame, whose packets are only counted here
    capture_channel = 3;
    capture_count = 0;
    drive_stray_chips(3, 128);
    wait_cycles(20);
    check_status_written(3, 0, "after a frame's last chip");
    drive_strobe();
    wait_cycles(20);
    check_status_written(3, idle, "after a frame_start that followed a whole frame");
    wait_cycles(3000);
    if (capture_count != 8)
      report_error($sformatf("channel 3 sent %0d words for its whole frame, expected 8", capture_count));
    capture_channel = -1;
    capture_count = 0;

    // settings out of range are only found at the first chip, so the bit before it is again left open
    write_register(channel_address(3, FRAME_CONFIG), 32'd0);
    strobe_after_write(WRITE_MARGIN);
    wait_cycles(20);
    read_register(channel_address(3, STATUS), value);
    idle_out_of_range = int'(value[0]);
    $display("STATUS bit 0 after a frame_start with no chip yet and settings out of range: %0d", idle_out_of_range);
    drive_stray_chips(3, 1);
    wait_cycles(20);
    check_status_written(3, 0, "after a settings drop at the first chip");
    drive_strobe();
    wait_cycles(20);
    check_status_written(3, idle_out_of_range, "after a frame_start that followed a settings drop");
    check_channel_counts(3, 1, -1, 32'd0, 32'h0001_0001);
    check_channel_counts(4, 0, -1, 32'd0, 32'd0);
    write_register(CHANNEL_ENABLE_ADDRESS, 32'd0);
  endtask

  // the link opens on a channel whose packets waited alone, and every later grant goes round from it
  task automatic test_link_opens;
    int packets;
    apply_frame_config(2);
    ready_percent = 0;
    drive_frame(2, 0, 1);
    wait_cycles(1500);
    packets = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int position = expect_next[channel]; position < expect_count[channel]; position++)
        packets += int'(expect_header[channel][position]);
    order_grants = 0;
    order_unjudged = 0;
    order_first_channel = FIRST_CHANNEL;
    order_first_run = 0;
    order_checked = 1;
    ready_percent = 12;
    ready_longest = 3;
    wait_for_output(30000);
    order_checked = 0;
    order_first_channel = -1;
    order_unjudged = ORDER_UNJUDGED;
    ready_percent = 100;
    if (order_grants != packets)
      report_error($sformatf("round-robin check from the opening saw %0d grants, expected %0d", order_grants, packets));
    $display("link opened on channel %0d: %0d grants in a row to it, then %0d in round robin, all judged", FIRST_CHANNEL,
             order_first_run, order_grants - order_first_run);
  endtask

  // a write that starts inside the 12 hclk cycles after rst_n rises, where the specification (Resets) lets it end
  // either way: with ERROR and no effect, or with OKAY and its effect. It is judged by its answer, read back once
  // the window has passed, and the register is then written back to its reset value.
  task automatic write_in_reset_window(input int offset);
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    logic [15:0] target;
    realtime start;
    target = channel_address(7, FRAME_CONFIG);
    data = 32'h0021_3043 & FRAME_CONFIG_MASK;
    pulse_core_reset(16);
    repeat (offset) @(posedge hclk);
    ahb_access(1'b1, target, data, WORD, value, error);
    start = transfer_start_time[0] - core_release_time;
    if (start >= RESET_WINDOW_HCLK * hclk_ns)
      report_error($sformatf("the write meant for the reset window started %0.3f ns after rst_n rose, after the window",
                             start));
    if (error !== 1'b0 && error !== 1'b1)
      report_error($sformatf("the write %0.3f ns after rst_n rose ended with hresp %b", start, error));
    settle_core();
    check_register(target, error === 1'b0 ? data : 32'd0, FRAME_CONFIG_MASK,
                   $sformatf("FRAME_CONFIG written %0.3f ns after rst_n rose, answered %0s", start,
                             error === 1'b0 ? "OKAY" : "ERROR"));
    $display("write %0.3f ns after rst_n rose, inside the reset window: %0s", start, error === 1'b0 ? "OKAY" : "ERROR");
    write_register(target, 32'd0);
  endtask

  // directed contention runs, after a core reset that clears the registers part of the run; the reset's first
  // write starts inside the reset window
  task automatic test_contention;
    write_in_reset_window(4);
    wait_cycles(20);
    test_write_strobe();
    test_status_start();

    apply_config(-1);
    wait_cycles(WRITE_MARGIN);
    enable_window(40);
    apply_frame_config(1);
    disable_window(40);
    wait_for_channel_frame(1, STEADY_CHANNEL, 20000);
    check_channel_counts(STEADY_CHANNEL, 2, int'(frame_number[1]), 32'd0, 32'd0);
    check_channel_counts(WINDOW_CHANNEL, 2, int'(frame_number[1]), 32'd0, 32'd0);
    test_link_opens();
    for (int channel = 0; channel < CHANNELS; channel++)
      check_register(channel_address(channel, DROPS_RING), 32'd0, ALL_BITS, $sformatf("channel %0d DROPS_RING", channel));
  endtask

  // drop counters saturate: ring drops behind a blocked link, and settings drops
  task automatic test_drop_saturation;
    int errors_before;
    errors_before = errors;
    pulse_core_reset(16);
    settle_core();
    wait_cycles(20);

    // frame A (K = 16) stalls in despread behind the blocked link and holds slots 0 to 15, and four frames of
    // K = 2 wait in slots 16 to 23. Every later frame starts at slot 0 and is dropped at its first chip.
    ready_percent = 0;
    write_register(channel_address(1, FRAME_CONFIG), 32'h000C_004F);
    write_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_0002);
    write_register(FRAME_LOAD_ADDRESS, 32'h0000_4000);
    wait_cycles(WRITE_MARGIN);
    drive_stray_chips(1, 16 * 128, 1'b1);
    write_register(channel_address(1, FRAME_CONFIG), 32'h000C_0041);
    wait_cycles(WRITE_MARGIN);
    repeat (4)
      drive_stray_chips(1, 2 * 128, 1'b1);
    wait_cycles(20);
    check_register(channel_address(1, STATUS), 32'h0000_0012, 32'h0000_001F, "STATUS with four frames waiting");
    drive_one_chip_frames(1, 65534);
    wait_cycles(20);
    check_register(channel_address(1, DROPS_RING), 32'h0000_FFFE, ALL_BITS, "DROPS_RING one short of saturation");
    drive_one_chip_frames(1, 5);
    wait_cycles(20);
    check_register(channel_address(1, DROPS_RING), 32'h0000_FFFF, ALL_BITS, "DROPS_RING saturated");
    check_register(channel_address(1, DROPS_FRAME), 32'd0, ALL_BITS, "DROPS_FRAME after the ring drops");
    pulse_core_reset(16);
    ready_percent = 100;
    settle_core();
    wait_cycles(20);

    // settings out of range (C = 0) on a channel that gets a strobe and one chip in every cycle
    write_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_0040);
    write_register(FRAME_LOAD_ADDRESS, 32'h0000_5000);
    strobe_after_write(WRITE_MARGIN);
    drive_one_chip_frames(6, 65534);
    wait_cycles(20);
    check_register(channel_address(6, DROPS_FRAME), 32'hFFFE_0000, ALL_BITS, "DROPS_FRAME one short of saturation");
    drive_one_chip_frames(6, 5);
    wait_cycles(20);
    check_register(channel_address(6, DROPS_FRAME), 32'hFFFF_0000, ALL_BITS, "DROPS_FRAME settings drops saturated");
    check_register(channel_address(6, DROPS_RING), 32'd0, ALL_BITS, "DROPS_RING after the settings drops");
    if (errors == errors_before)
      $display("ring drops and settings drops held at 65,535 after 65,539 drops each");
  endtask

  // run
  string test_name;

  initial begin : run
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s", test_name);
    for (int frame = 0; frame < FRAMES; frame++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        last_chip_cycle[frame][channel] = 0;
        frame_done_cycle[frame][channel] = 0;
        minislots_seen[frame][channel] = 0;
      end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_count[channel] = 0;
      expect_next[channel] = 0;
      frame_end_cycle[channel] = 0;
    end

    if (test_name == "registers") begin
      load_case("contention");
      load_windows("contention");
    end else begin
      load_case(test_name);
    end
    start_resets();

    if (errors == 0) begin
      case (test_name)
        "workload":     test_workload();
        "modulations":  test_modulations();
        "c2k13":        test_c2k13();
        "same_config":  test_same_config();
        "backpressure": test_backpressure();
        "ready_low":    test_ready_low();
        "core_reset":   test_core_reset();
        "fabric_reset": test_fabric_reset();
        "first_cycle":  test_first_cycle();
        "unused_codes": test_unused_codes();
        "registers":    test_registers();
        "drops":        test_drops();
        default:        report_error({"unknown test ", test_name});
      endcase
    end
    finish_run();
  end

endmodule
