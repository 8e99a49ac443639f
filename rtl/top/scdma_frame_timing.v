module scdma_frame_timing (
  input             clk,
  input             rst_n,
  input             frame_strobe,
  input             load_write,
  input      [15:0] load_value,
  output reg [15:0] frame_count,
  output reg        frame_valid,
  output reg        load_pending,
  output reg [15:0] load_number,
  (* keep *)
  output reg        west_start,
  (* keep *)
  output reg        east_start,
  (* keep *)
  output reg [15:0] west_number,
  (* keep *)
  output reg [15:0] east_number
);

  reg strobe;

  // local core reset
  (* keep *)
  reg local_reset_n;

  always @(posedge clk) begin
    local_reset_n <= rst_n;
  end

  // a strobe sends a frame only once the counter is valid or a load waits
  wire        frame_begins = strobe & (load_pending | frame_valid);
  wire [15:0] next_number = load_pending ? load_number : frame_count + 16'd1;

  // strobe port register and counter
  always @(posedge clk) begin
    if (!local_reset_n) begin
      strobe <= 1'b0;
      frame_count <= 16'd0;
      frame_valid <= 1'b0;
    end else begin
      strobe <= frame_strobe;
      if (frame_begins) begin
        frame_count <= next_number;
        frame_valid <= 1'b1;
      end
    end
  end

  // a write in the cycle of a strobe leaves the load armed for the next strobe
  always @(posedge clk) begin
    if (!local_reset_n) begin
      load_pending <= 1'b0;
      load_number <= 16'd0;
    end else if (load_write) begin
      load_pending <= 1'b1;
      load_number <= load_value;
    end else if (strobe) begin
      load_pending <= 1'b0;
    end
  end

  // band registers, second of three top stages, with copies kept apart as in the chip feed.
  // Every channel gets the frame, enabled or not, because the enables gate only the chips.
  always @(posedge clk) begin
    if (!local_reset_n) begin
      west_start <= 1'b0;
      east_start <= 1'b0;
    end else begin
      west_start <= frame_begins;
      east_start <= frame_begins;
    end
  end

  always @(posedge clk) begin
    west_number <= next_number;
    east_number <= next_number;
  end

endmodule
