module dec_unit (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         sym_valid,
  input  [15:0] sym_i,
  input  [15:0] sym_q,
  input         sym_first,
  input         sym_last,
  input         sym_frame_last,
  input  [5:0]  sym_minislot,
  input  [15:0] sym_frame_number,
  input  [2:0]  sym_modulation,
  input  [7:0]  sym_gain,
  output        sym_ready,
  input         dec_ready_q,
  output        dec_valid,
  output [31:0] dec_data,
  output        dec_last,
  output        busy,
  output        frame_sent,
  output [15:0] frame_sent_number
);

  // input queue
  wire        head_valid;
  wire [67:0] head_record;
  wire        head_take;
  wire        input_busy;

  dec_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .sym_valid        (sym_valid),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .sym_first        (sym_first),
    .sym_last         (sym_last),
    .sym_frame_last   (sym_frame_last),
    .sym_minislot     (sym_minislot),
    .sym_frame_number (sym_frame_number),
    .sym_modulation   (sym_modulation),
    .sym_gain         (sym_gain),
    .sym_ready        (sym_ready),
    .head_valid       (head_valid),
    .head_record      (head_record),
    .head_take        (head_take),
    .busy             (input_busy)
  );

  // branch metrics
  wire        step_valid;
  wire [63:0] step_metric;
  wire [31:0] step_uncoded;
  wire        step_first;
  wire        step_last;
  wire        step_frame_last;
  wire [2:0]  step_modulation;
  wire [5:0]  step_minislot;
  wire [15:0] step_frame_number;
  wire        step_ready;
  wire        branch_busy;

  dec_branch u_branch (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_record       (head_record),
    .head_take         (head_take),
    .step_valid        (step_valid),
    .step_metric       (step_metric),
    .step_uncoded      (step_uncoded),
    .step_first        (step_first),
    .step_last         (step_last),
    .step_frame_last   (step_frame_last),
    .step_modulation   (step_modulation),
    .step_minislot     (step_minislot),
    .step_frame_number (step_frame_number),
    .step_ready        (step_ready),
    .busy              (branch_busy)
  );

  // add-compare-select
  wire        ram_write;
  wire [6:0]  ram_write_address;
  wire [63:0] ram_write_data;
  wire        job_allocate;
  wire [39:0] job_record;
  wire        job_commit;
  wire        job_done;
  wire [5:0]  job_done_release;
  wire        acs_busy;

  dec_acs u_acs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .step_valid        (step_valid),
    .step_metric       (step_metric),
    .step_uncoded      (step_uncoded),
    .step_first        (step_first),
    .step_last         (step_last),
    .step_frame_last   (step_frame_last),
    .step_modulation   (step_modulation),
    .step_minislot     (step_minislot),
    .step_frame_number (step_frame_number),
    .step_ready        (step_ready),
    .ram_write         (ram_write),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .job_allocate      (job_allocate),
    .job_record        (job_record),
    .job_commit        (job_commit),
    .job_done          (job_done),
    .job_done_release  (job_done_release),
    .busy              (acs_busy)
  );

  // decision memory
  wire        ram_read;
  wire [6:0]  ram_read_address;
  wire [63:0] ram_read_data;

  decision_ram u_decisions (
    .clk           (clk),
    .write         (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read          (ram_read),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  // trace-back
  wire        release_valid;
  wire [5:0]  release_count;
  wire        release_final;
  wire [2:0]  release_modulation;
  wire [5:0]  release_minislot;
  wire [15:0] release_frame_number;
  wire        release_frame_last;
  wire [5:0]  release_index;
  wire [5:0]  release_step;
  wire        release_done;
  wire        traceback_busy;

  dec_traceback u_traceback (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .job_allocate         (job_allocate),
    .job_record           (job_record),
    .job_commit           (job_commit),
    .job_done             (job_done),
    .job_done_release     (job_done_release),
    .ram_read             (ram_read),
    .ram_read_address     (ram_read_address),
    .ram_read_data        (ram_read_data),
    .release_valid        (release_valid),
    .release_count        (release_count),
    .release_final        (release_final),
    .release_modulation   (release_modulation),
    .release_minislot     (release_minislot),
    .release_frame_number (release_frame_number),
    .release_frame_last   (release_frame_last),
    .release_index        (release_index),
    .release_step         (release_step),
    .release_done         (release_done),
    .busy                 (traceback_busy)
  );

  // packets
  wire [1:0]  slot_full;
  wire        word_write;
  wire        word_slot;
  wire [3:0]  word_index;
  wire [31:0] word_data;
  wire        packet_close;
  wire        close_slot;
  wire [31:0] close_header;
  wire        packer_busy;

  dec_packer u_packer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .release_valid        (release_valid),
    .release_count        (release_count),
    .release_final        (release_final),
    .release_modulation   (release_modulation),
    .release_minislot     (release_minislot),
    .release_frame_number (release_frame_number),
    .release_frame_last   (release_frame_last),
    .release_index        (release_index),
    .release_step         (release_step),
    .release_done         (release_done),
    .slot_full            (slot_full),
    .word_write           (word_write),
    .word_slot            (word_slot),
    .word_index           (word_index),
    .word_data            (word_data),
    .packet_close         (packet_close),
    .close_slot           (close_slot),
    .close_header         (close_header),
    .busy                 (packer_busy)
  );

  // output queue and link
  wire output_busy;

  dec_output u_output (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .word_write        (word_write),
    .word_slot         (word_slot),
    .word_index        (word_index),
    .word_data         (word_data),
    .packet_close      (packet_close),
    .close_slot        (close_slot),
    .close_header      (close_header),
    .slot_full         (slot_full),
    .dec_ready_q       (dec_ready_q),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .dec_last          (dec_last),
    .frame_sent        (frame_sent),
    .frame_sent_number (frame_sent_number),
    .busy              (output_busy)
  );

  reg busy_q;

  always @(posedge clk) begin
    if (!rst_n)
      busy_q <= 1'b0;
    else
      busy_q <= input_busy | branch_busy | acs_busy | traceback_busy | packer_busy | output_busy;
  end

  assign busy = busy_q;

endmodule
