module dec_traceback (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             job_allocate,
  input      [39:0] job_record,
  input             job_commit,
  output reg        job_done,
  output     [5:0]  job_done_release,
  output            ram_read,
  output     [6:0]  ram_read_address,
  // verilator lint_off UNUSEDSIGNAL
  input      [63:0] ram_read_data,
  // verilator lint_on UNUSEDSIGNAL
  output reg        release_valid,
  output     [5:0]  release_count,
  output            release_final,
  output     [2:0]  release_modulation,
  output     [5:0]  release_minislot,
  output     [15:0] release_frame_number,
  output            release_frame_last,
  input      [5:0]  release_index,
  output     [5:0]  release_step,
  input             release_done,
  output            busy
);

  // job queue, filled when the step is taken and started once its row is written
  reg [1:0] allocate_slot;
  reg [1:0] start_slot;
  reg [2:0] committed;

  wire [39:0] queue [0:3];

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_queue
      wire queue_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (job_allocate & (allocate_slot == k)),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
      );

      reg [39:0] stored;

      always @(posedge queue_clk)
        stored <= job_record;

      assign queue[k] = stored;
    end
  endgenerate

  // a job starts once the packer has emptied the release buffer
  reg  reading;
  reg  data_valid;
  reg  step_last;
  wire start = ~reading & ~data_valid & ~step_last & ~release_valid & (committed != 3'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      allocate_slot <= 2'd0;
      start_slot <= 2'd0;
      committed <= 3'd0;
    end else begin
      if (job_allocate)
        allocate_slot <= allocate_slot + 2'd1;
      if (start)
        start_slot <= start_slot + 2'd1;
      committed <= committed + {2'd0, job_commit} - {2'd0, start};
    end
  end

  // current job, {frame_number, minislot, frame_last, modulation, final, steps, end row}
  wire [39:0] head = queue[start_slot];

  reg [6:0]  row;
  reg [5:0]  position;
  reg        opening;
  reg [5:0]  job_steps;
  reg        job_final;
  reg [25:0] job_info;

  wire [5:0] job_release = job_final ? job_steps : 6'd24;

  always @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      opening <= 1'b0;
      row <= 7'd0;
      position <= 6'd0;
    end else if (start) begin
      reading <= 1'b1;
      opening <= 1'b1;
      row <= head[6:0];
      position <= head[12:7] - 6'd1;
    end else if (reading) begin
      opening <= 1'b0;
      row <= row - 7'd1;
      position <= position - 6'd1;
      if (position == 6'd0)
        reading <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      job_steps <= 6'd0;
      job_final <= 1'b0;
      job_info <= 26'd0;
    end else if (start) begin
      job_steps <= head[12:7];
      job_final <= head[13];
      job_info <= head[39:14];
    end
  end

  assign ram_read = reading;
  assign ram_read_address = row;

  // row returned from the decision memory
  reg       data_first;
  reg       data_last;
  reg [5:0] data_position;

  always @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_last <= 1'b0;
      data_position <= 6'd0;
    end else begin
      data_valid <= reading;
      data_first <= reading & opening;
      data_last <= reading & (position == 6'd0);
      data_position <= position;
    end
  end

  wire [15:0] stored_decision = ram_read_data[15:0];
  wire [31:0] stored_uncoded = ram_read_data[47:16];
  wire [2:0]  stored_best = ram_read_data[50:48];

  // one trellis step back
  reg  [2:0] state;
  wire [2:0] state_after = ~data_first ? state : (job_final ? 3'd0 : stored_best);
  wire [1:0] decision = stored_decision[2*state_after +: 2];
  wire [2:0] label = {decision, state_after[2]};
  wire [3:0] uncoded = stored_uncoded[4*label +: 4];

  always @(posedge clk) begin
    if (!rst_n)
      state <= 3'd0;
    else if (data_valid)
      state <= {state_after[1] ^ decision[1], state_after[0] ^ decision[0], state_after[2]};
  end

  // released steps, written backwards and read in step order
  reg       step_write;
  reg [5:0] step_position;
  reg [5:0] step_record;

  always @(posedge clk) begin
    if (!rst_n) begin
      step_write <= 1'b0;
      step_last <= 1'b0;
      step_position <= 6'd0;
      step_record <= 6'd0;
    end else begin
      step_write <= data_valid & (data_position < job_release);
      step_last <= data_valid & data_last;
      step_position <= data_position;
      step_record <= {uncoded, decision};
    end
  end

  wire buffer_clk;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (step_write),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  reg [5:0] buffer [0:47];

  integer n;
  always @(posedge buffer_clk) begin
    for (n = 0; n < 48; n = n + 1) begin
      if (step_position == n[5:0])
        buffer[n] <= step_record;
    end
  end

  // the index never passes 47, the clamp only keeps the read defined
  wire [5:0] read_entry = (release_index > 6'd47) ? 6'd47 : release_index;

  assign release_step = buffer[read_entry];

  always @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      job_done <= 1'b0;
    end else begin
      job_done <= step_last;
      if (step_last)
        release_valid <= 1'b1;
      else if (release_done)
        release_valid <= 1'b0;
    end
  end

  assign job_done_release = job_release;
  assign release_count = job_release;
  assign release_final = job_final;
  assign release_modulation = job_info[2:0];
  assign release_frame_last = job_info[3];
  assign release_minislot = job_info[9:4];
  assign release_frame_number = job_info[25:10];
  assign busy = reading | data_valid | step_last | release_valid | (committed != 3'd0);

endmodule
