module chan_streams #(
  parameter PHASES = 4
) (
  input          clk,
  input  [1:0]   cycle,
  input  [191:0] read_data,
  output [191:0] chips
);

  // stream 4m + p holds the words read by phase p of macro m. a word arrives
  // one cycle after its read and must be in the shift register by cycle
  // 4w - 2, so phase 3 loads it there directly and phases 0 to 2 keep it in a
  // staging word until then. phases beyond PHASES are never allocated and
  // have no registers.
  genvar macro;
  genvar phase;

  generate
    for (macro = 0; macro < 3; macro = macro + 1) begin : macros
      wire [63:0] word = read_data[64 * macro +: 64];

      for (phase = 0; phase < 4; phase = phase + 1) begin : phases
        if (phase >= PHASES) begin : unused
          assign chips[16 * (4 * macro + phase) +: 16] = 16'd0;
        end else if (phase < 3) begin : staged
          localparam integer LOAD_CYCLE = (phase + 3) % 4;
          reg [63:0] staging;
          reg [63:0] current;

          always @(posedge clk) begin
            if (cycle == LOAD_CYCLE[1:0])
              staging <= word;
          end

          always @(posedge clk) begin
            if (cycle == 2'd2)
              current <= staging;
            else
              current <= {16'd0, current[63:16]};
          end

          assign chips[16 * (4 * macro + phase) +: 16] = current[15:0];
        end else begin : direct
          reg [63:0] current;

          always @(posedge clk) begin
            if (cycle == 2'd2)
              current <= word;
            else
              current <= {16'd0, current[63:16]};
          end

          assign chips[16 * (4 * macro + phase) +: 16] = current[15:0];
        end
      end
    end
  endgenerate

endmodule
