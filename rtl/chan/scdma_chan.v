`include "scdma_defs.vh"

module scdma_chan #(
  parameter LANES = `SCDMA_LANES
) (
  input         clk,
  input         rst_n,
  input         chip_valid,
  input  [7:0]  chip_i,
  input  [7:0]  chip_q,
  input         frame_start,
  input  [15:0] frame_number,
  input         reg_write,
  input         reg_read,
  input  [5:0]  reg_addr,
  input  [31:0] reg_wdata,
  output [31:0] reg_rdata,
  output        dec_valid,
  output [31:0] dec_data,
  output        dec_last,
  input         dec_ready,
  input         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [1:0]  scan_out
);

  // read phases a chip macro needs in one pass. from 15 lanes on, a pass with
  // C = 2 over a mini-slot boundary (K = 13) puts four intervals on one macro
  localparam integer PHASES = LANES >= 15 ? 4 : 3;
  localparam integer BUFFER_DEPTH = PHASES == 4 ? 2 : 1;

  // scan chains are stitched in the layout flow
  assign scan_out = 2'b00;

  // input registers at the pins
  reg        rst_n_q;
  reg        chip_valid_q;
  reg [7:0]  chip_i_q;
  reg [7:0]  chip_q_q;
  reg        frame_start_q;
  reg [15:0] frame_number_q;
  reg        reg_write_q;
  reg        reg_read_q;
  reg [5:0]  reg_addr_q;
  reg [31:0] reg_wdata_q;
  reg        dec_ready_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
    chip_valid_q <= chip_valid;
    chip_i_q <= chip_i;
    chip_q_q <= chip_q;
    frame_start_q <= frame_start;
    frame_number_q <= frame_number;
    reg_write_q <= reg_write;
    reg_read_q <= reg_read;
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
    dec_ready_q <= dec_ready;
  end

  // registers
  wire [3:0]  config_intervals;
  wire [6:0]  config_codes;
  wire [2:0]  config_modulation;
  wire [7:0]  config_gain;
  wire        writing;
  wire        frame_seen;
  wire [2:0]  queue_count;
  wire [2:0]  queue_waiting;
  wire        pass_busy;
  wire        hold_full;
  wire        decoder_busy;
  wire        ring_drop;
  wire        queue_drop;
  wire        short_drop;
  wire        settings_drop;
  wire [31:0] despread_cycles;
  wire        frame_sent;
  wire [15:0] frame_sent_number;

  chan_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .reg_write         (reg_write_q),
    .reg_read          (reg_read_q),
    .reg_addr          (reg_addr_q),
    .reg_wdata         (reg_wdata_q),
    .reg_rdata         (reg_rdata),
    .config_intervals  (config_intervals),
    .config_codes      (config_codes),
    .config_modulation (config_modulation),
    .config_gain       (config_gain),
    .writing           (writing),
    .despreading       (pass_busy || hold_full),
    .frames_waiting    (queue_waiting),
    .decoder_busy      (decoder_busy),
    .frame_seen        (frame_seen),
    .ring_drop         (ring_drop),
    .queue_drop        (queue_drop),
    .short_drop        (short_drop),
    .settings_drop     (settings_drop),
    .despread_cycles   (despread_cycles),
    .frame_sent        (frame_sent),
    .frame_sent_number (frame_sent_number)
  );

  // chip writer, write buffer and frame queue
  wire        word_push;
  wire [63:0] word_data;
  wire [1:0]  word_macro;
  wire [7:0]  word_row;
  wire        word_final;
  wire        record_push;
  wire [41:0] record;
  wire        release_slots;
  wire [3:0]  lane_intervals;

  chan_writer u_writer (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .chip_valid        (chip_valid_q),
    .chip_i            (chip_i_q),
    .chip_q            (chip_q_q),
    .frame_start       (frame_start_q),
    .frame_number      (frame_number_q),
    .config_intervals  (config_intervals),
    .config_codes      (config_codes),
    .config_modulation (config_modulation),
    .config_gain       (config_gain),
    .queue_full        (queue_waiting[2]),
    .release_slots     (release_slots),
    .release_intervals (lane_intervals),
    .word_push         (word_push),
    .word_data         (word_data),
    .word_macro        (word_macro),
    .word_row          (word_row),
    .word_final        (word_final),
    .record_push       (record_push),
    .record            (record),
    .ring_drop         (ring_drop),
    .queue_drop        (queue_drop),
    .short_drop        (short_drop),
    .settings_drop     (settings_drop),
    .writing           (writing),
    .frame_seen        (frame_seen)
  );

  wire        write_go;
  wire        head_valid;
  wire [63:0] head_data;
  wire [1:0]  head_macro;
  wire [7:0]  head_row;
  wire        head_forced;
  wire        final_pending;

  chan_write_buffer #(
    .DEPTH (BUFFER_DEPTH)
  ) u_write_buffer (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .push          (word_push),
    .push_data     (word_data),
    .push_macro    (word_macro),
    .push_row      (word_row),
    .push_final    (word_final),
    .pop           (write_go),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_macro    (head_macro),
    .head_row      (head_row),
    .head_forced   (head_forced),
    .final_pending (final_pending)
  );

  wire        queue_pop;
  wire [41:0] queue_head;
  wire        frame_begin;

  chan_frame_queue #(
    .WIDTH (42)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .push        (record_push),
    .push_record (record),
    .pop         (queue_pop),
    .start       (frame_begin),
    .head_record (queue_head),
    .count       (queue_count),
    .waiting     (queue_waiting)
  );

  // pass sequencer
  wire                 next_consumed;
  wire                 next_valid;
  wire [LANES*4-1:0]   next_select;
  wire [LANES*7-1:0]   next_code;
  wire [LANES-1:0]     next_zero;
  wire [11:0]          next_stream_active;
  wire [35:0]          next_stream_row;
  wire                 next_first;
  wire                 next_last;
  wire [15:0]          next_number;
  wire [2:0]           next_modulation;
  wire [7:0]           next_gain;
  wire [5:0]           next_codes;
  wire [3:0]           next_intervals;

  chan_sequencer #(
    .LANES  (LANES),
    .PHASES (PHASES)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .queue_count        (queue_count),
    .queue_head         (queue_head),
    .queue_pop          (queue_pop),
    .final_pending      (final_pending),
    .next_consumed      (next_consumed),
    .next_valid         (next_valid),
    .next_select        (next_select),
    .next_code          (next_code),
    .next_zero          (next_zero),
    .next_stream_active (next_stream_active),
    .next_stream_row    (next_stream_row),
    .next_first         (next_first),
    .next_last          (next_last),
    .next_number        (next_number),
    .next_modulation    (next_modulation),
    .next_gain          (next_gain),
    .next_codes         (next_codes),
    .next_intervals     (next_intervals)
  );

  // pass control and read schedule
  wire [2:0]   read_enable;
  wire [23:0]  read_row;
  wire         run;
  wire         run_q;
  wire [1:0]   cycle;
  wire         pass_first;
  wire         pass_select;
  wire         pass_last;
  wire         hold_load;
  wire         lane_first;
  wire [15:0]  lane_number;
  wire [2:0]   lane_modulation;
  wire [7:0]   lane_gain;
  wire [5:0]   lane_codes;

  chan_pass_ctrl #(
    .PHASES (PHASES)
  ) u_pass_ctrl (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .next_valid         (next_valid),
    .next_stream_active (next_stream_active),
    .next_stream_row    (next_stream_row),
    .next_first         (next_first),
    .next_last          (next_last),
    .next_number        (next_number),
    .next_modulation    (next_modulation),
    .next_gain          (next_gain),
    .next_codes         (next_codes),
    .next_intervals     (next_intervals),
    .next_consumed      (next_consumed),
    .hold_full          (hold_full),
    .head_valid         (head_valid),
    .head_macro         (head_macro),
    .head_forced        (head_forced),
    .write_go           (write_go),
    .read_enable        (read_enable),
    .read_row           (read_row),
    .run                (run),
    .run_q              (run_q),
    .cycle              (cycle),
    .pass_first         (pass_first),
    .pass_select        (pass_select),
    .pass_last          (pass_last),
    .hold_load          (hold_load),
    .lane_first         (lane_first),
    .lane_number        (lane_number),
    .lane_modulation    (lane_modulation),
    .lane_gain          (lane_gain),
    .lane_codes         (lane_codes),
    .lane_intervals     (lane_intervals),
    .release_slots      (release_slots),
    .frame_begin        (frame_begin),
    .despread_cycles    (despread_cycles),
    .busy               (pass_busy)
  );

  // chip store
  wire [191:0] read_data;

  chan_chip_store u_chip_store (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .read_enable (read_enable),
    .read_row    (read_row),
    .write_go    (write_go),
    .write_macro (head_macro),
    .write_row   (head_row),
    .write_data  (head_data),
    .run         (run),
    .run_q       (run_q),
    .read_data   (read_data)
  );

  // streams and lanes move only in despread cycles
  wire despread_clk;

  clock_gate u_gate_despread (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (despread_clk)
  );

  wire [191:0] chips;

  chan_streams #(
    .PHASES (PHASES)
  ) u_streams (
    .clk       (despread_clk),
    .cycle     (cycle),
    .read_data (read_data),
    .chips     (chips)
  );

  wire [LANES*32-1:0] lane_sums;

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      chan_lane u_lane (
        .clk         (despread_clk),
        .pass_first  (pass_first),
        .pass_select (pass_select),
        .pass_last   (pass_last),
        .chips       (chips),
        .next_select (next_select[4 * lane +: 4]),
        .next_code   (next_code[7 * lane +: 7]),
        .next_zero   (next_zero[lane]),
        .sums        (lane_sums[32 * lane +: 32])
      );
    end
  endgenerate

  // holding register and drain to the decoder
  wire        sym_ready;
  wire        sym_valid;
  wire [15:0] sym_i;
  wire [15:0] sym_q;
  wire        sym_first;
  wire        sym_last;
  wire        sym_frame_last;
  wire [5:0]  sym_minislot;
  wire [15:0] sym_frame_number;
  wire [2:0]  sym_modulation;
  wire [7:0]  sym_gain;

  chan_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .hold_load        (hold_load),
    .lane_sums        (lane_sums),
    .lane_first       (lane_first),
    .lane_number      (lane_number),
    .lane_modulation  (lane_modulation),
    .lane_gain        (lane_gain),
    .lane_codes       (lane_codes),
    .lane_intervals   (lane_intervals),
    .sym_ready        (sym_ready),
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
    .hold_full        (hold_full)
  );

  // decoder
  dec_unit u_decoder (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .sym_valid         (sym_valid),
    .sym_i             (sym_i),
    .sym_q             (sym_q),
    .sym_first         (sym_first),
    .sym_last          (sym_last),
    .sym_frame_last    (sym_frame_last),
    .sym_minislot      (sym_minislot),
    .sym_frame_number  (sym_frame_number),
    .sym_modulation    (sym_modulation),
    .sym_gain          (sym_gain),
    .sym_ready         (sym_ready),
    .dec_ready_q       (dec_ready_q),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .dec_last          (dec_last),
    .busy              (decoder_busy),
    .frame_sent        (frame_sent),
    .frame_sent_number (frame_sent_number)
  );

endmodule
