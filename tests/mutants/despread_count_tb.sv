module despread_count_tb (
  input clk
);

  localparam [31:0] WAIT_CYCLES = 32'd1 << 28;

  reg         rst_n = 1'b0;
  reg         next_valid = 1'b0;
  reg         hold_full = 1'b1;
  wire        next_consumed;
  wire        release_slots;
  wire [31:0] despread_cycles;

  wire        write_go;
  wire [2:0]  read_enable;
  wire [23:0] read_row;
  wire        run;
  wire        run_q;
  wire [1:0]  cycle;
  wire        pass_first;
  wire        pass_select;
  wire        pass_last;
  wire        hold_load;
  wire        lane_first;
  wire [15:0] lane_number;
  wire [2:0]  lane_modulation;
  wire [7:0]  lane_gain;
  wire [5:0]  lane_codes;
  wire [3:0]  lane_intervals;
  wire        frame_begin;
  wire        busy;

  chan_pass_ctrl #(
    .PHASES (3)
  ) u_pass_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .next_valid         (next_valid),
    .next_stream_active (12'd0),
    .next_stream_row    (36'd0),
    .next_first         (1'b1),
    .next_last          (1'b1),
    .next_number        (16'd0),
    .next_modulation    (3'd0),
    .next_gain          (8'd0),
    .next_codes         (6'd32),
    .next_intervals     (4'd0),
    .next_consumed      (next_consumed),
    .hold_full          (hold_full),
    .head_valid         (1'b0),
    .head_macro         (2'd0),
    .head_forced        (1'b0),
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
    .busy               (busy)
  );

  // reset, one pass, then the lanes wait at the end of the pass
  reg [3:0]  step = 4'd0;
  reg [31:0] waited = 32'd0;

  always @(posedge clk) begin
    case (step)
      4'd0, 4'd1, 4'd2: begin
        step <= step + 4'd1;
      end
      4'd3: begin
        rst_n <= 1'b1;
        next_valid <= 1'b1;
        step <= 4'd4;
      end
      4'd4: begin
        if (next_consumed) begin
          next_valid <= 1'b0;
          step <= 4'd5;
        end
      end
      4'd5: begin
        waited <= waited + 32'd1;
        if (waited == WAIT_CYCLES + 32'd1000) begin
          hold_full <= 1'b0;
          step <= 4'd6;
        end
      end
      4'd6: begin
        if (release_slots)
          step <= 4'd7;
      end
      default: begin
        $display("despread cycles %0d (0x%08h), bit 28 %0d", despread_cycles, despread_cycles, despread_cycles[28]);
        if (despread_cycles < WAIT_CYCLES)
          $display("DESPREAD COUNT SHORT");
        else
          $display("DESPREAD COUNT FULL");
        $finish;
      end
    endcase
  end

endmodule
