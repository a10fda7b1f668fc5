// Line compression reference model
package lce_model_pkg;

  import lce_pkg::*;

  // Reserved prefix as a decoded type
  localparam int CODE_RESERVED = 6;

  // Longest possible line of codes
  localparam int LINE_BITS = 512;
  localparam int CODE_SPACE = 16 * LEN_XXXX;

  function automatic logic [31:0] line_word(input logic [511:0] line, input int position);
    line_word = line[32*position +: 32];
  endfunction

  function automatic int length_of(input int code_type);
    case (code_type)
      0: length_of = LEN_ZERO;
      1: length_of = LEN_ZZZX;
      2: length_of = LEN_FULL;
      3: length_of = LEN_MMMX;
      4: length_of = LEN_MMXX;
      5: length_of = LEN_XXXX;
      default: length_of = LEN_RESERVED;
    endcase
  endfunction

  // Packed beats needed for a length, before the raw decision
  function automatic int packed_beats_of(input int length_bits);
    packed_beats_of = (length_bits + 127) / 128;
  endfunction

  // Choose the code of one word against the current dictionary
  function automatic int code_type_of(input logic [31:0] word, input logic [511:0] entries, input int pushes,
                                      input int depth, output logic [3:0] index);
    /* verilator no_inline_task */
    int valid_count;
    int slot;

    valid_count = (pushes < depth) ? pushes : depth;
    index = 4'd0;

    if (word == 32'd0) begin
      return int'(CODE_ZERO);
    end

    for (slot = 0; slot < valid_count; slot++) begin
      if (entries[32*slot +: 32] == word) begin
        index = 4'(slot);
        return int'(CODE_FULL);
      end
    end

    if (word[31:8] == 24'd0) begin
      return int'(CODE_ZZZX);
    end

    for (slot = 0; slot < valid_count; slot++) begin
      if (entries[32*slot+8 +: 24] == word[31:8]) begin
        index = 4'(slot);
        return int'(CODE_MMMX);
      end
    end

    for (slot = 0; slot < valid_count; slot++) begin
      if (entries[32*slot+16 +: 16] == word[31:16]) begin
        index = 4'(slot);
        return int'(CODE_MMXX);
      end
    end

    return int'(CODE_XXXX);
  endfunction

  // Bit string of one code, c[0] at bit 0
  function automatic void encode_code(input int code_type, input logic [3:0] index, input logic [31:0] word,
                                      output logic [33:0] bits, output int length);
    /* verilator no_inline_task */
    bits = 34'd0;
    case (code_type)
      0: begin
        bits[1:0] = 2'b00;
      end
      1: begin
        bits[3:0] = 4'b1011;
        bits[11:4] = word[7:0];
      end
      2: begin
        bits[1:0] = 2'b01;
        bits[5:2] = index;
      end
      3: begin
        bits[3:0] = 4'b0111;
        bits[7:4] = index;
        bits[15:8] = word[7:0];
      end
      4: begin
        bits[3:0] = 4'b0011;
        bits[7:4] = index;
        bits[23:8] = word[15:0];
      end
      5: begin
        bits[1:0] = 2'b10;
        bits[33:2] = word;
      end
      default: begin
        bits[3:0] = 4'b1111;
      end
    endcase
    length = length_of(code_type);
  endfunction

  // Type from the bits at a code position
  function automatic int decode_type(input logic [33:0] bits);
    /* verilator no_inline_task */
    if (bits[1:0] == 2'b00) begin
      return int'(CODE_ZERO);
    end
    if (bits[1:0] == 2'b10) begin
      return int'(CODE_XXXX);
    end
    if (bits[1:0] == 2'b01) begin
      return int'(CODE_FULL);
    end
    case (bits[3:2])
      2'b10: return int'(CODE_ZZZX);
      2'b01: return int'(CODE_MMMX);
      2'b00: return int'(CODE_MMXX);
      default: return CODE_RESERVED;
    endcase
  endfunction

  // Code types, indexes and length of a line
  function automatic void line_codes(input logic [511:0] line, input int depth, output logic [47:0] types,
                                     output logic [63:0] indexes, output int length_bits);
    /* verilator no_inline_task */
    logic [511:0] entries;
    int pushes;
    int position;
    int code_type;
    logic [3:0] index;
    logic [31:0] word;

    entries = '0;
    pushes = 0;
    types = '0;
    indexes = '0;
    length_bits = 0;

    for (position = 0; position < 16; position++) begin
      word = line[32*position +: 32];
      code_type = code_type_of(word, entries, pushes, depth, index);
      types[3*position +: 3] = 3'(code_type);
      indexes[4*position +: 4] = index;
      length_bits += length_of(code_type);

      // Push partial matches and unmatched words
      if (code_type == int'(CODE_XXXX) || code_type == int'(CODE_MMXX) || code_type == int'(CODE_MMMX)) begin
        entries[32*(pushes % depth) +: 32] = word;
        pushes++;
      end
    end
  endfunction

  // Compress one line
  function automatic void compress_line(input logic [511:0] line, input int depth, input int limit,
                                        output logic [511:0] packed_line, output logic [1:0] beats,
                                        output int length_bits);
    /* verilator no_inline_task */
    logic [47:0] types;
    logic [63:0] indexes;
    logic [CODE_SPACE-1:0] codes;
    logic [33:0] bits;
    int length;
    int offset;
    int position;
    int bit_number;

    line_codes(line, depth, types, indexes, length_bits);

    // Place the codes from bit 0
    codes = '0;
    offset = 0;
    for (position = 0; position < 16; position++) begin
      encode_code(int'(types[3*position +: 3]), indexes[4*position +: 4], line[32*position +: 32], bits, length);
      for (bit_number = 0; bit_number < length; bit_number++) begin
        codes[offset + bit_number] = bits[bit_number];
      end
      offset += length;
    end

    // Store raw past the limit
    // Limit 3 stores every line raw, because a beats value of 3 always means raw
    if (limit >= 3 || packed_beats_of(length_bits) > limit + 1) begin
      packed_line = line;
      beats = 2'd3;
    end else begin
      packed_line = codes[LINE_BITS-1:0];
      beats = 2'(packed_beats_of(length_bits) - 1);
    end
  endfunction

  // Rebuild one line and its poison
  function automatic void rebuild_line(input logic [511:0] packed_line, input logic [1:0] beats, input int depth,
                                       output logic [511:0] line, output logic [3:0] poison);
    /* verilator no_inline_task */
    logic [511:0] entries;
    logic [33:0] bits;
    logic [31:0] word;
    logic [3:0] index;
    logic [3:0] group_error;
    int pushes;
    int valid_count;
    int offset;
    int position;
    int bit_number;
    int code_type;
    int length;
    int end_bit;
    int group;

    line = '0;
    poison = 4'd0;
    if (beats == 2'd3) begin
      line = packed_line;
      return;
    end

    entries = '0;
    pushes = 0;
    offset = 0;
    group_error = 4'd0;
    end_bit = 128 * (int'(beats) + 1);

    for (position = 0; position < 16; position++) begin
      group = position / 4;

      // Take the bits at the code position
      bits = 34'd0;
      for (bit_number = 0; bit_number < 34; bit_number++) begin
        if (offset + bit_number < LINE_BITS) begin
          bits[bit_number] = packed_line[offset + bit_number];
        end
      end
      code_type = decode_type(bits);
      length = length_of(code_type);
      valid_count = (pushes < depth) ? pushes : depth;

      // Rebuild the word
      word = 32'd0;
      index = 4'd0;
      case (code_type)
        0: begin
          word = 32'd0;
        end
        1: begin
          word = {24'd0, bits[11:4]};
        end
        2: begin
          index = bits[5:2];
          word = entries[32*index +: 32];
        end
        3: begin
          index = bits[7:4];
          word = {entries[32*index+8 +: 24], bits[15:8]};
        end
        4: begin
          index = bits[7:4];
          word = {entries[32*index+16 +: 16], bits[23:8]};
        end
        5: begin
          word = bits[33:2];
        end
        default: begin
          group_error[group] = 1'b1;
        end
      endcase

      // Check the index and the stated beats
      if (code_type == int'(CODE_FULL) || code_type == int'(CODE_MMMX) || code_type == int'(CODE_MMXX)) begin
        if (int'(index) >= valid_count) begin
          group_error[group] = 1'b1;
        end
      end
      if (offset + length > end_bit) begin
        group_error[group] = 1'b1;
      end

      line[32*position +: 32] = word;
      if (code_type == int'(CODE_XXXX) || code_type == int'(CODE_MMXX) || code_type == int'(CODE_MMMX)) begin
        entries[32*(pushes % depth) +: 32] = word;
        pushes++;
      end
      offset += length;
    end

    // Accumulate poison over groups
    poison[0] = group_error[0];
    poison[1] = poison[0] | group_error[1];
    poison[2] = poison[1] | group_error[2];
    poison[3] = poison[2] | group_error[3];
  endfunction

  // Words as the lane rebuilds them, poisoned or not
  // The lane never clears its dictionary, so a bad index reads whatever an earlier line left in that entry. The
  // caller carries the entries from line to line, with a known bit for each. A code that runs past the stated
  // beats decodes bits that the line does not define, so from there on no word and no entry is known.
  function automatic void rebuild_line_kept(input logic [511:0] packed_line, input logic [1:0] beats,
                                            input int depth, inout logic [511:0] entries, inout logic [15:0] known,
                                            output logic [511:0] line, output logic [15:0] line_known);
    /* verilator no_inline_task */
    logic [33:0] bits;
    logic [31:0] word;
    logic [31:0] entry;
    logic [3:0] index;
    logic entry_known;
    logic lost;
    int pushes;
    int offset;
    int position;
    int bit_number;
    int code_type;
    int length;
    int end_bit;
    int slot;

    line = '0;
    line_known = '0;
    lost = 1'b0;
    pushes = 0;
    offset = 0;
    end_bit = 128 * (int'(beats) + 1);

    for (position = 0; position < 16; position++) begin
      // Take the code, a raw word as an unmatched one
      bits = 34'd0;
      if (beats == 2'd3) begin
        bits = {line_word(packed_line, position), 2'b10};
      end else begin
        for (bit_number = 0; bit_number < 34; bit_number++) begin
          if (offset + bit_number < LINE_BITS) begin
            bits[bit_number] = packed_line[offset + bit_number];
          end
        end
      end
      code_type = decode_type(bits);
      length = length_of(code_type);
      if (beats != 2'd3 && offset + length > end_bit) begin
        lost = 1'b1;
        known = '0;
      end

      // Read the entry, which is 0 past the depth
      index = (code_type == int'(CODE_FULL)) ? bits[5:2] : bits[7:4];
      entry = 32'd0;
      entry_known = 1'b1;
      if (int'(index) < depth) begin
        entry = entries[32*index +: 32];
        if (code_type == int'(CODE_FULL) || code_type == int'(CODE_MMMX) || code_type == int'(CODE_MMXX)) begin
          entry_known = known[index];
        end
      end

      // Rebuild the word, a reserved code as zero
      case (code_type)
        1: word = {24'd0, bits[11:4]};
        2: word = entry;
        3: word = {entry[31:8], bits[15:8]};
        4: word = {entry[31:16], bits[23:8]};
        5: word = bits[33:2];
        default: word = 32'd0;
      endcase
      line[32*position +: 32] = word;
      line_known[position] = !lost && entry_known;

      // Push as the decoder does
      if (!lost && (code_type == int'(CODE_XXXX) || code_type == int'(CODE_MMXX) || code_type == int'(CODE_MMMX))) begin
        slot = pushes % depth;
        entries[32*slot +: 32] = word;
        known[slot] = line_known[position];
        pushes++;
      end
      offset += length;
    end
  endfunction

  // Line counters as the ring reads them
  // The lane copies its counters to the ring clock once a round of the request loop, so a read can return any value
  // that a counter held within a window of time. Each value is therefore kept with the time from which the counter
  // held it, and values older than the window are dropped.
  class line_counts;
    realtime change_times[$];
    logic [15:0] raw_values[$];
    logic [15:0] poisoned_values[$];
    logic [15:0] raw;
    logic [15:0] poisoned;

    function new();
      raw = '0;
      poisoned = '0;
      keep(0.0);
    endfunction

    // Note the values from a time on, in time order
    function void keep(input realtime from);
      int position;

      position = change_times.size();
      while (position > 0 && change_times[position-1] > from) begin
        position--;
      end
      change_times.insert(position, from);
      raw_values.insert(position, raw);
      poisoned_values.insert(position, poisoned);
    endfunction

    // Count a line at its last beat, modulo 2^16
    function void count(input realtime from, input logic raw_line, input logic poisoned_line);
      if (raw_line) begin
        raw = raw + 16'd1;
      end
      if (poisoned_line) begin
        poisoned = poisoned + 16'd1;
      end
      if (raw_line || poisoned_line) begin
        keep(from);
      end
    endfunction

    // Clear both counters, as mclk reset does
    function void clear(input realtime from);
      raw = '0;
      poisoned = '0;
      keep(from);
    endfunction

    // Drop values that ended before a time
    function void forget(input realtime cut);
      while (change_times.size() > 1 && change_times[1] <= cut) begin
        void'(change_times.pop_front());
        void'(raw_values.pop_front());
        void'(poisoned_values.pop_front());
      end
    endfunction

    // Latest time up to high at which a counter held a value in [low, high), or -1 if it never did
    function realtime held(input logic poisoned_counter, input logic [15:0] value, input realtime low,
                           input realtime high);
      realtime ending;
      int position;

      ending = high;
      for (position = change_times.size() - 1; position >= 0; position--) begin
        if (change_times[position] < ending && ending > low
            && (poisoned_counter ? poisoned_values[position] : raw_values[position]) == value) begin
          return (ending < high) ? ending : high;
        end
        if (change_times[position] < ending) begin
          ending = change_times[position];
        end
        if (ending <= low) begin
          break;
        end
      end
      return -1.0;
    endfunction
  endclass

endpackage
