module dec_acs (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             step_valid,
  input      [63:0] step_metric,
  input      [31:0] step_uncoded,
  input             step_first,
  input             step_last,
  input             step_frame_last,
  input      [2:0]  step_modulation,
  input      [5:0]  step_minislot,
  input      [15:0] step_frame_number,
  output reg        step_ready,
  output            ram_write,
  output reg [6:0]  ram_write_address,
  output     [63:0] ram_write_data,
  output            job_allocate,
  output     [39:0] job_record,
  output            job_commit,
  input             job_done,
  input      [5:0]  job_done_release,
  output            busy
);

  localparam [11:0] START_METRIC = 12'd1023;

  wire take = step_valid & step_ready;

  // metrics wrap, and A is below B when (A - B) mod 4096 is 2048 or more
  function below;
    input [11:0] left_metric;
    input [11:0] left_branch;
    input [11:0] right_metric;
    input [11:0] right_branch;
    // verilator lint_off UNUSEDSIGNAL
    reg   [11:0] difference;
    // verilator lint_on UNUSEDSIGNAL
    begin
      difference = left_metric + left_branch - right_metric - right_branch;
      below = difference[11];
    end
  endfunction

  function less;
    input [11:0] left;
    input [11:0] right;
    // verilator lint_off UNUSEDSIGNAL
    reg   [11:0] difference;
    // verilator lint_on UNUSEDSIGNAL
    begin
      difference = left - right;
      less = difference[11];
    end
  endfunction

  // window of unreleased steps
  reg  [5:0] window;
  wire [5:0] window_base = step_first ? 6'd0 : window;
  wire [5:0] window_steps = window_base + 6'd1;
  wire       window_full = (window_steps == 6'd48) & ~step_last;
  wire       job_now = take & (window_full | step_last);

  always @(posedge clk) begin
    if (!rst_n)
      window <= 6'd0;
    else if (take) begin
      if (step_last)
        window <= 6'd0;
      else if (window_full)
        window <= 6'd24;
      else
        window <= window_steps;
    end
  end

  // row of the step in the decision memory
  reg [6:0] step_row;

  always @(posedge clk) begin
    if (!rst_n)
      step_row <= 7'd0;
    else if (take)
      step_row <= step_row + 7'd1;
  end

  // job for the trace-back
  assign job_allocate = job_now;
  assign job_record = {step_frame_number, step_minislot, step_frame_last, step_modulation,
                       step_last, window_steps, step_row};

  // room for the next step in the decision memory and the job queue
  reg  [7:0] live;
  reg  [2:0] jobs;
  wire [7:0] live_next = live + {7'd0, take} - (job_done ? {2'd0, job_done_release} : 8'd0);
  wire [2:0] jobs_next = jobs + {2'd0, job_now} - {2'd0, job_done};

  always @(posedge clk) begin
    if (!rst_n) begin
      live <= 8'd0;
      jobs <= 3'd0;
      step_ready <= 1'b0;
    end else begin
      live <= live_next;
      jobs <= jobs_next;
      step_ready <= (live_next < 8'd128) & (jobs_next < 3'd4);
    end
  end

  // metric loop clock
  wire acs_clk;

  clock_gate u_acs_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (acs_clk)
  );

  reg  [11:0] metric [0:7];
  wire [11:0] metric_new [0:7];
  wire [15:0] decision_new;
  wire [11:0] metric_next [0:7];
  wire [15:0] decision;

  wire qpsk = (step_modulation == 3'd0);

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_state
      localparam integer N1 = s >> 2;

      // four candidates, decision d = 2*x2 + x1
      wire [11:0] candidate [0:3];
      wire [11:0] origin [0:3];
      wire [11:0] branch [0:3];
      genvar d;
      for (d = 0; d < 4; d = d + 1) begin : g_branch
        localparam integer X1 = d % 2;
        localparam integer X2 = d / 2;
        localparam integer PREDECESSOR = 4 * (((s >> 1) % 2) ^ X2) + 2 * ((s % 2) ^ X1) + N1;
        assign origin[d] = metric[PREDECESSOR];
        assign branch[d] = {4'd0, step_metric[8*(2*d+N1) +: 8]};
        assign candidate[d] = origin[d] + branch[d];
      end

      // compared from the metrics and the branch differences, without waiting for the sums
      wire less10 = below(origin[1], branch[1], origin[0], branch[0]);
      wire less20 = below(origin[2], branch[2], origin[0], branch[0]);
      wire less30 = below(origin[3], branch[3], origin[0], branch[0]);
      wire less21 = below(origin[2], branch[2], origin[1], branch[1]);
      wire less31 = below(origin[3], branch[3], origin[1], branch[1]);
      wire less32 = below(origin[3], branch[3], origin[2], branch[2]);

      // ties go to the smallest decision, and QPSK takes only x2 = 0
      wire pick0 = ~less10 & (qpsk | (~less20 & ~less30));
      wire pick1 = less10 & (qpsk | (~less21 & ~less31));
      wire pick2 = ~qpsk & less20 & less21 & ~less32;
      wire pick3 = ~qpsk & less30 & less31 & less32;

      assign metric_new[s] = ({12{pick0}} & candidate[0])
                           | ({12{pick1}} & candidate[1])
                           | ({12{pick2}} & candidate[2])
                           | ({12{pick3}} & candidate[3]);
      assign decision_new[2*s]   = pick1 | pick3;
      assign decision_new[2*s+1] = pick2 | pick3;
    end
  endgenerate

  // first step of a mini-slot, from state 0 at metric 0 and the others at 1023
  wire [7:0] label_metric [0:7];

  genvar l;
  generate
    for (l = 0; l < 8; l = l + 1) begin : g_label
      assign label_metric[l] = step_metric[8*l +: 8];
    end
  endgenerate

  wire       low_odd_right = label_metric[3] < label_metric[1];
  wire       high_odd_right = label_metric[7] < label_metric[5];
  wire [7:0] low_odd = low_odd_right ? label_metric[3] : label_metric[1];
  wire [7:0] high_odd = high_odd_right ? label_metric[7] : label_metric[5];
  wire       odd_high = high_odd < low_odd;
  wire [7:0] odd_least = odd_high ? high_odd : low_odd;
  wire [1:0] odd_decision = odd_high ? {1'b1, high_odd_right} : {1'b0, low_odd_right};
  wire       even_right = label_metric[2] < label_metric[0];
  wire [7:0] even_least = even_right ? label_metric[2] : label_metric[0];

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_next
      localparam integer OWN = s % 4;

      wire [11:0] start_metric;
      wire [1:0]  start_decision;

      // only state 0 starts at 0, so a branch from it wins where there is one
      if (s >= 4) begin : g_odd
        assign start_metric = START_METRIC + {4'd0, qpsk ? low_odd : odd_least};
        assign start_decision = qpsk ? {1'b0, low_odd_right} : odd_decision;
      end else if (s >= 2) begin : g_even
        assign start_metric = qpsk ? START_METRIC + {4'd0, even_least} : {4'd0, label_metric[2*s]};
        assign start_decision = qpsk ? {1'b0, even_right} : OWN[1:0];
      end else begin : g_zero
        assign start_metric = {4'd0, label_metric[2*s]};
        assign start_decision = OWN[1:0];
      end

      assign metric_next[s] = step_first ? start_metric : metric_new[s];
      assign decision[2*s +: 2] = step_first ? start_decision : decision_new[2*s +: 2];

      always @(posedge acs_clk)
        metric[s] <= metric_next[s];
    end
  endgenerate

  // write pipeline
  reg         write_valid_1;
  reg         write_valid_2;
  reg         write_valid_3;
  reg         write_job_1;
  reg         write_job_2;
  reg         write_job_3;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid_1 <= 1'b0;
      write_valid_2 <= 1'b0;
      write_valid_3 <= 1'b0;
      write_job_1 <= 1'b0;
      write_job_2 <= 1'b0;
      write_job_3 <= 1'b0;
    end else begin
      write_valid_1 <= take;
      write_valid_2 <= write_valid_1;
      write_valid_3 <= write_valid_2;
      write_job_1 <= job_now;
      write_job_2 <= write_job_1;
      write_job_3 <= write_job_2;
    end
  end

  wire row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (take | write_valid_1 | write_valid_2),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  reg [15:0] row_decision_1;
  reg [15:0] row_decision_2;
  reg [15:0] row_decision_3;
  reg [31:0] row_uncoded_1;
  reg [31:0] row_uncoded_2;
  reg [31:0] row_uncoded_3;

  always @(posedge row_clk) begin
    row_decision_1 <= decision;
    row_decision_2 <= row_decision_1;
    row_decision_3 <= row_decision_2;
    row_uncoded_1 <= step_uncoded;
    row_uncoded_2 <= row_uncoded_1;
    row_uncoded_3 <= row_uncoded_2;
  end

  // best state, two stages after the metrics
  reg [11:0] pair_metric [0:3];
  reg [3:0]  pair_odd;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pair
      wire odd_less = less(metric[2*p+1], metric[2*p]);

      always @(posedge row_clk) begin
        pair_metric[p] <= odd_less ? metric[2*p+1] : metric[2*p];
        pair_odd[p] <= odd_less;
      end
    end
  endgenerate

  wire        low_right = less(pair_metric[1], pair_metric[0]);
  wire        high_right = less(pair_metric[3], pair_metric[2]);
  wire [11:0] low_metric = low_right ? pair_metric[1] : pair_metric[0];
  wire [11:0] high_metric = high_right ? pair_metric[3] : pair_metric[2];
  wire [1:0]  low_state = low_right ? {1'b1, pair_odd[1]} : {1'b0, pair_odd[0]};
  wire [1:0]  high_state = high_right ? {1'b1, pair_odd[3]} : {1'b0, pair_odd[2]};
  wire        best_high = less(high_metric, low_metric);

  reg [2:0] best_state;

  always @(posedge row_clk)
    best_state <= best_high ? {1'b1, high_state} : {1'b0, low_state};

  // decision memory row
  always @(posedge clk) begin
    if (!rst_n)
      ram_write_address <= 7'd0;
    else if (write_valid_3)
      ram_write_address <= ram_write_address + 7'd1;
  end

  assign ram_write = write_valid_3;
  assign ram_write_data = {13'd0, best_state, row_uncoded_3, row_decision_3};
  assign job_commit = write_valid_3 & write_job_3;

  assign busy = (window != 6'd0) | (jobs != 3'd0) | write_valid_1 | write_valid_2 | write_valid_3;

endmodule
