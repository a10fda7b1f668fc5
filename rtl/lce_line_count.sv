// Line counters at the ports

module lce_line_count (
  input  logic        clk,
  input  logic        rst,

  // Memory write stream, as it leaves the lane
  input  logic        mw_valid,
  input  logic        mw_ready,
  input  logic [1:0]  mw_beats,

  // Host read stream, as it leaves the lane
  input  logic        hr_valid,
  input  logic        hr_ready,
  input  logic        hr_poison,

  // Counts since the last reset, modulo 2^16
  output logic [15:0] raw_lines,
  output logic [15:0] poisoned_lines
);

  logic [1:0] mw_beat;
  logic [1:0] hr_beat;
  logic       raw_line_taken;
  logic       poisoned_line_taken;

  // Count beats from the last reset, as the far side does, and mark the last beat of each line
  // A line on hr_ always has four beats, so its beat count wraps at each line.
  // The marks are registered, so that the ports' readies see only a short path.
  always_ff @(posedge clk) begin
    if (rst) begin
      mw_beat <= '0;
      hr_beat <= '0;
      raw_line_taken <= 1'b0;
      poisoned_line_taken <= 1'b0;
    end else begin
      raw_line_taken <= 1'b0;
      poisoned_line_taken <= 1'b0;
      if (mw_valid && mw_ready) begin
        if (mw_beat == mw_beats) begin
          mw_beat <= '0;
          raw_line_taken <= mw_beats == 2'd3;
        end else begin
          mw_beat <= mw_beat + 2'd1;
        end
      end
      if (hr_valid && hr_ready) begin
        hr_beat <= hr_beat + 2'd1;
        poisoned_line_taken <= hr_beat == 2'd3 && hr_poison;
      end
    end
  end

  // Count the lines, wrapping past 65,535
  always_ff @(posedge clk) begin
    if (rst) begin
      raw_lines <= '0;
      poisoned_lines <= '0;
    end else begin
      if (raw_line_taken) begin
        raw_lines <= raw_lines + 16'd1;
      end
      if (poisoned_line_taken) begin
        poisoned_lines <= poisoned_lines + 16'd1;
      end
    end
  end

endmodule
