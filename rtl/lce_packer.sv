// Code packer
module lce_packer
  import lce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         pk_valid,
  input  logic         pk_first,
  input  logic         pk_last,
  input  logic [127:0] pk_words,
  input  logic [11:0]  pk_type,
  input  logic [15:0]  pk_index,
  input  logic [15:0]  pk_tag,
  input  logic         pk_raw,
  input  logic [1:0]   pk_beats,

  output logic         pwb_wr_en,
  output logic [127:0] pwb_wr_data,
  output logic         pwb_wr_first,
  output logic         pwb_wr_last,
  output logic [15:0]  pwb_wr_tag,
  output logic [1:0]   pwb_wr_beats,

  output logic         idle
);

  // Beats waiting for the buffer write port
  // A group can finish two beats and, on the last group, also flush a third. Over a line the packer writes
  // at most as many beats as it takes groups, so three places are enough.
  localparam int QUEUE = 3;

  logic gated_clk;
  logic gate_enable;

  logic [CODE_BITS-1:0] code [4];
  logic [5:0]   code_bits [4];
  logic [7:0]   offset [4];
  logic [135:0] group_bits;
  logic [7:0]   group_length;

  logic         build_valid;
  logic         build_last;
  logic         build_raw;
  logic [1:0]   build_beats;
  logic [15:0]  build_tag;
  logic [135:0] build_bits;
  logic [7:0]   build_length;

  logic [127:0] pending;
  logic [6:0]   fill;
  logic [1:0]   line_beat;
  logic [263:0] window;
  logic [8:0]   total;
  logic [1:0]   complete;
  logic         flush;
  logic [1:0]   emit_count;
  logic [127:0] emit_data [4];
  logic [3:0]   emit_first;
  logic [3:0]   emit_last;

  logic [QUEUE-1:0] queue_valid;
  logic [127:0]     queue_data [QUEUE];
  logic [QUEUE-1:0] queue_first;
  logic [QUEUE-1:0] queue_last;
  logic [15:0]      queue_tag [QUEUE];
  logic [1:0]       queue_beats [QUEUE];
  logic [1:0]       occupancy;
  logic [1:0]       remaining;
  logic [QUEUE-1:0] take_shift;
  logic [QUEUE-1:0] take_emit;
  logic [1:0]       emit_select [QUEUE];

  // Clock gate
  assign gate_enable = rst | pk_valid | build_valid | queue_valid[0];

  lce_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // Encode the codes, prefix in the low bits
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [31:0] word;
      logic [3:0]  index;
      word = pk_words[32 * i +: 32];
      index = pk_index[4 * i +: 4];
      case (pk_type[3 * i +: 3])
        CODE_ZERO: code[i] = '0;
        CODE_ZZZX: code[i] = CODE_BITS'({word[7:0], 4'b1011});
        CODE_FULL: code[i] = CODE_BITS'({index, 2'b01});
        CODE_MMMX: code[i] = CODE_BITS'({word[7:0], index, 4'b0111});
        CODE_MMXX: code[i] = CODE_BITS'({word[15:0], index, 4'b0011});
        default: code[i] = CODE_BITS'({word, 2'b10});
      endcase
      code_bits[i] = code_length(pk_type[3 * i +: 3]);
    end
  end

  // Join the four codes of a group
  always_comb begin
    offset[0] = 8'd0;
    for (int i = 1; i < 4; i++) begin
      offset[i] = offset[i - 1] + 8'(code_bits[i - 1]);
    end
    group_length = offset[3] + 8'(code_bits[3]);
    group_bits = '0;
    for (int i = 0; i < 4; i++) begin
      group_bits = group_bits | (136'(code[i]) << offset[i]);
    end
  end

  // Load the build stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      build_valid <= 1'b0;
    end else begin
      build_valid <= pk_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pk_valid) begin
      build_last <= pk_last;
      build_raw <= pk_raw;
      build_beats <= pk_beats;
      build_tag <= pk_tag;
      build_bits <= pk_raw ? 136'(pk_words) : group_bits;
      build_length <= group_length;
    end
  end

  // Place the group after the pending bits
  assign window = 264'(pending) | (264'(build_bits) << {fill[6:1], 1'b0});
  assign total = 9'(fill) + 9'(build_length);
  assign complete = total[8:7];
  assign flush = build_last & (total[6:0] != 7'd0);

  always_comb begin
    if (build_raw) begin
      emit_count = 2'd1;
      emit_data[0] = build_bits[127:0];
    end else begin
      emit_count = complete + 2'(flush);
      emit_data[0] = window[127:0];
    end
    emit_data[1] = window[255:128];
    emit_data[2] = 128'(window[263:256]);
    for (int m = 0; m < 3; m++) begin
      emit_first[m] = (line_beat + 2'(m)) == 2'd0;
      emit_last[m] = (line_beat + 2'(m)) == build_beats;
    end
    // A group emits three beats at most, so entry 3 is never taken; it
    // reads zero so that every value of a two-bit index has a defined result
    emit_data[3] = '0;
    emit_first[3] = 1'b0;
    emit_last[3] = 1'b0;
  end

  // Keep the bits past the last whole beat
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pending <= '0;
      fill <= 7'd0;
      line_beat <= 2'd0;
    end else if (build_valid) begin
      if (build_last || build_raw) begin
        pending <= '0;
        fill <= 7'd0;
      end else begin
        pending <= emit_data[complete];
        fill <= total[6:0];
      end
      if (build_last) begin
        line_beat <= 2'd0;
      end else begin
        line_beat <= line_beat + emit_count;
      end
    end
  end

  // Queue the emitted beats behind those waiting
  assign occupancy = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(queue_valid[2]);
  assign remaining = occupancy - 2'(queue_valid[0]);

  always_comb begin
    for (int k = 0; k < QUEUE; k++) begin
      emit_select[k] = 2'(k) - remaining;
      take_shift[k] = 2'(k) < remaining;
      take_emit[k] = build_valid & ~take_shift[k] & (3'(k) < 3'(remaining) + 3'(emit_count));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= take_shift | take_emit;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < QUEUE; k++) begin
      if (take_shift[k] && k < QUEUE - 1) begin
        queue_data[k] <= queue_data[(k + 1) % QUEUE];
        queue_first[k] <= queue_first[(k + 1) % QUEUE];
        queue_last[k] <= queue_last[(k + 1) % QUEUE];
        queue_tag[k] <= queue_tag[(k + 1) % QUEUE];
        queue_beats[k] <= queue_beats[(k + 1) % QUEUE];
      end else if (take_emit[k]) begin
        queue_data[k] <= emit_data[emit_select[k]];
        queue_first[k] <= emit_first[emit_select[k]];
        queue_last[k] <= emit_last[emit_select[k]];
        queue_tag[k] <= build_tag;
        queue_beats[k] <= build_beats;
      end
    end
  end

  // Write the head of the queue
  assign pwb_wr_en = queue_valid[0];
  assign pwb_wr_data = queue_data[0];
  assign pwb_wr_first = queue_first[0];
  assign pwb_wr_last = queue_last[0];
  assign pwb_wr_tag = queue_tag[0];
  assign pwb_wr_beats = queue_beats[0];

  assign idle = ~build_valid & ~queue_valid[0];

  // Check queue room and line alignment
  always_ff @(posedge gated_clk) begin
    if (!rst && build_valid) begin
      assert (3'(remaining) + 3'(emit_count) <= 3'(QUEUE));
    end
    if (!rst && pk_valid && pk_first) begin
      assert (!build_valid || build_last);
    end
  end

endmodule
