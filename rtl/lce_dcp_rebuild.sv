// Decompressor rebuild

module lce_dcp_rebuild
  import lce_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         dg_valid,
  input  logic         dg_first,
  input  logic         dg_last,
  input  logic [15:0]  dg_tag,
  input  logic [135:0] dg_codes,
  input  logic         dg_error,

  output logic         rrb_wr_en,
  output logic [127:0] rrb_wr_data,
  output logic         rrb_wr_first,
  output logic         rrb_wr_last,
  output logic [15:0]  rrb_wr_tag,
  output logic         rrb_wr_poison,

  output logic         idle
);

  logic gated_clk;
  logic gate_enable;

  // Dictionary state
  logic [31:0] dictionary [DEPTH];
  logic [3:0]  push_pointer;
  logic [4:0]  filled;
  logic        line_error;

  // Per code signals
  logic [33:0] code [4];
  logic [2:0]  code_type [4];
  logic        has_index [4];
  logic        push [4];
  logic [3:0]  index [4];
  logic [1:0]  earlier [4];
  logic [3:0]  slot [4];
  logic [4:0]  available [4];
  logic [3:0]  index_error;
  logic [31:0] stored [4];
  logic [3:0]  hit [4];
  logic [31:0] word [4];
  logic [31:0] word_zero;
  logic [31:0] word_one;
  logic [31:0] word_two;
  logic [31:0] word_three;
  logic [3:0]  base_pointer;
  logic [4:0]  base_filled;
  logic [2:0]  push_count;
  logic [3:0]  pointer_after;
  logic [4:0]  filled_after;
  logic        poison;

  function automatic logic [3:0] wrap_slot(input logic [4:0] value);
    wrap_slot = (value >= 5'(DEPTH)) ? 4'(value - 5'(DEPTH)) : value[3:0];
  endfunction

  // Fields start after the 2-bit prefix
  function automatic logic [31:0] rebuilt_word(input logic [2:0] word_type, input logic [31:0] fields, input logic [31:0] entry);
    case (word_type)
      CODE_ZZZX: rebuilt_word = {24'd0, fields[9:2]};
      CODE_FULL: rebuilt_word = entry;
      CODE_MMMX: rebuilt_word = {entry[31:8], fields[13:6]};
      CODE_MMXX: rebuilt_word = {entry[31:16], fields[21:6]};
      CODE_XXXX: rebuilt_word = fields;
      default: rebuilt_word = 32'd0;
    endcase
  endfunction

  // Gate the clock
  assign gate_enable = rst | dg_valid | rrb_wr_en;

  lce_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // Clear the counts at line start
  assign base_pointer = dg_first ? 4'd0 : push_pointer;
  assign base_filled = dg_first ? 5'd0 : filled;

  // Decode each code
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      code[position] = dg_codes[34*position +: 34];
      case (code[position][1:0])
        2'b00: code_type[position] = CODE_ZERO;
        2'b10: code_type[position] = CODE_XXXX;
        2'b01: code_type[position] = CODE_FULL;
        default: begin
          case (code[position][3:2])
            2'b00: code_type[position] = CODE_MMXX;
            2'b10: code_type[position] = CODE_ZZZX;
            2'b01: code_type[position] = CODE_MMMX;
            default: code_type[position] = CODE_ZERO;
          endcase
        end
      endcase
      has_index[position] = (code_type[position] == CODE_FULL) | (code_type[position] == CODE_MMMX) | (code_type[position] == CODE_MMXX);
      push[position] = (code_type[position] == CODE_XXXX) | (code_type[position] == CODE_MMMX) | (code_type[position] == CODE_MMXX);
      index[position] = (code_type[position] == CODE_FULL) ? code[position][5:2] : code[position][7:4];
    end
  end

  // Find push slots and entries present
  always_comb begin
    earlier[0] = 2'd0;
    for (int position = 1; position < 4; position++) begin
      earlier[position] = earlier[position-1] + 2'(push[position-1]);
    end
    for (int position = 0; position < 4; position++) begin
      slot[position] = wrap_slot(5'(base_pointer) + 5'(earlier[position]));
      available[position] = base_filled + 5'(earlier[position]);
      if (available[position] > 5'(DEPTH)) begin
        available[position] = 5'(DEPTH);
      end
      index_error[position] = has_index[position] & (5'(index[position]) >= available[position]);
    end
  end

  // Read entries as stored at group start
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      stored[position] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (index[position] == 4'(entry)) begin
          stored[position] = dictionary[entry];
        end
      end
    end
  end

  // Match earlier pushes of the group
  always_comb begin
    for (int reader = 0; reader < 4; reader++) begin
      for (int writer = 0; writer < 4; writer++) begin
        hit[reader][writer] = (writer < reader) & push[writer] & (slot[writer] == index[reader]);
      end
    end
  end

  // Rebuild words in order
  // A word may read the entry that an earlier word of its own group pushed.
  assign word_zero = rebuilt_word(code_type[0], code[0][33:2], stored[0]);
  assign word_one = rebuilt_word(code_type[1], code[1][33:2], hit[1][0] ? word_zero : stored[1]);
  assign word_two = rebuilt_word(code_type[2], code[2][33:2], hit[2][1] ? word_one : (hit[2][0] ? word_zero : stored[2]));
  assign word_three = rebuilt_word(code_type[3], code[3][33:2], hit[3][2] ? word_two : (hit[3][1] ? word_one : (hit[3][0] ? word_zero : stored[3])));

  assign word[0] = word_zero;
  assign word[1] = word_one;
  assign word[2] = word_two;
  assign word[3] = word_three;

  // Advance pointer and fill
  assign push_count = 3'(earlier[3]) + 3'(push[3]);
  assign pointer_after = wrap_slot(5'(base_pointer) + 5'(push_count));

  always_comb begin
    filled_after = base_filled + 5'(push_count);
    if (filled_after > 5'(DEPTH)) begin
      filled_after = 5'(DEPTH);
    end
  end

  // Write the dictionary
  // The next group reads these registers, so an entry pushed one group earlier needs no bypass.
  always_ff @(posedge gated_clk) begin
    if (dg_valid) begin
      for (int position = 0; position < 4; position++) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (push[position] & (slot[position] == 4'(entry))) begin
            dictionary[entry] <= word[position];
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      push_pointer <= 4'd0;
      filled <= 5'd0;
      line_error <= 1'b0;
    end else if (dg_valid) begin
      push_pointer <= pointer_after;
      filled <= filled_after;
      line_error <= poison;
    end
  end

  // Accumulate poison over the line
  assign poison = (line_error & ~dg_first) | dg_error | (|index_error);

  // Write the rebuilt read buffer
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rrb_wr_en <= 1'b0;
    end else begin
      rrb_wr_en <= dg_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (dg_valid) begin
      rrb_wr_data <= {word[3], word[2], word[1], word[0]};
      rrb_wr_first <= dg_first;
      rrb_wr_last <= dg_last;
      rrb_wr_tag <= dg_tag;
      rrb_wr_poison <= poison;
    end
  end

  assign idle = ~rrb_wr_en;

endmodule
