module chan_write_buffer #(
  parameter DEPTH = 2
) (
  input             clk,
  input             rst_n,
  input             push,
  input      [63:0] push_data,
  input      [1:0]  push_macro,
  input      [7:0]  push_row,
  input             push_final,
  input             pop,
  output            head_valid,
  output     [63:0] head_data,
  output     [1:0]  head_macro,
  output     [7:0]  head_row,
  output            head_forced,
  output            final_pending
);

  localparam integer COUNT_BITS = DEPTH == 2 ? 2 : 1;

  reg [COUNT_BITS-1:0] count;
  reg [63:0] data0;
  reg [1:0]  macro0;
  reg [7:0]  row0;
  reg        final0;

  assign head_valid = count != 0;
  assign head_data = data0;
  assign head_macro = macro0;
  assign head_row = row0;

  always @(posedge clk) begin
    if (!rst_n)
      count <= 0;
    else if (push && !pop)
      count <= count + 1'b1;
    else if (pop && !push)
      count <= count - 1'b1;
  end

  generate
    if (DEPTH == 2) begin : two_entries
      reg [63:0] data1;
      reg [1:0]  macro1;
      reg [7:0]  row1;
      reg        final1;

      // the head goes in regardless when a third word arrives on a full buffer,
      // and up to and including a frame's last word, which is written in the
      // cycle after it enters unless the buffer was full
      assign final_pending = (head_valid && final0) || (count == 2'd2 && final1);
      assign head_forced = final_pending || (push && head_valid && (count == 2'd2 || push_final));

      wire load0 = push && (count == 2'd0 || (pop && count == 2'd1));
      wire load1 = push && ((count == 2'd1 && !pop) || (count == 2'd2 && pop));
      wire shift = pop && count == 2'd2;

      always @(posedge clk) begin
        if (!rst_n) begin
          final0 <= 1'b0;
          final1 <= 1'b0;
        end else begin
          if (load0)
            final0 <= push_final;
          else if (shift)
            final0 <= final1;
          if (load1)
            final1 <= push_final;
        end
      end

      always @(posedge clk) begin
        if (load0) begin
          data0 <= push_data;
          macro0 <= push_macro;
          row0 <= push_row;
        end else if (shift) begin
          data0 <= data1;
          macro0 <= macro1;
          row0 <= row1;
        end
        if (load1) begin
          data1 <= push_data;
          macro1 <= push_macro;
          row1 <= push_row;
        end
      end
    end else begin : one_entry
      // with at most three streams on a macro, every fourth despread cycle is
      // free for writes, so a word leaves before the next one can arrive. a
      // frame's last word still goes in regardless, after the word ahead of it
      assign final_pending = head_valid && final0;
      assign head_forced = final_pending || (push && head_valid && push_final);

      wire load0 = push && (count == 0 || pop);

      always @(posedge clk) begin
        if (!rst_n)
          final0 <= 1'b0;
        else if (load0)
          final0 <= push_final;
      end

      always @(posedge clk) begin
        if (load0) begin
          data0 <= push_data;
          macro0 <= push_macro;
          row0 <= push_row;
        end
      end
    end
  endgenerate

  // the checks start once a reset has acted, since the state before it is arbitrary
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n && push && !pop)
      assert (count != DEPTH) else $error("chip write buffer overflow");
  end

endmodule
