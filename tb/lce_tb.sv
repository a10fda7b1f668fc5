// Compression lane testbench
`timescale 1ns / 1ps

module lce_tb;

  import lce_model_pkg::*;

  // Register addresses
  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_BIST = 8'h01;
  localparam logic [7:0] ADDRESS_UNKNOWN = 8'h5a;

  // Spec figures
  localparam int DEPTH = 16;
  // Ring words lost after rrst_n rises, for a release half a cycle away from the edge
  localparam int RING_LOST_CYCLES = 1;
  localparam int COPY_MIN_CYCLES = 6;
  localparam int RESET_SETTLE_CYCLES = 4;
  localparam int MARCH_MIN_CYCLES = 6 * 128;
  localparam int REQUEST_WAIT_RCLK = 60;

  // Line shapes
  localparam int SHAPE_POOL = 0;
  localparam int SHAPE_BARELY = 1;
  localparam int SHAPE_RAW = 2;
  localparam int SHAPE_HAZARD = 3;
  localparam int SHAPE_SMALL = 4;
  localparam int SHAPE_DIRECTED = 5;
  localparam int SHAPE_GIVEN = 6;

  typedef struct packed {
    logic [511:0] data;
    logic [1:0] beats;
    logic [15:0] tag;
  } line_t;

  typedef struct packed {
    logic [511:0] line;
    logic [15:0] tag;
    int accept_cycle;
    int limit;
  } write_expect_t;

  typedef struct packed {
    logic [511:0] data;
    logic [3:0] poison;
    logic [15:0] tag;
  } read_expect_t;

  // Line request: host or memory, the shape or directed line, and how it is sent
  typedef struct packed {
    logic memory;
    logic stored;
    int shape;
    int number;
    int beats;
    int flips;
    logic [511:0] line;
  } request_t;

  // Ports
  logic mclk;
  logic mrst_n;
  logic rclk;
  logic rrst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic hw_valid;
  logic hw_ready;
  logic [127:0] hw_data;
  logic [15:0] hw_tag;
  logic [1:0] hw_beats;
  logic hr_valid;
  logic hr_ready;
  logic [127:0] hr_data;
  logic [15:0] hr_tag;
  logic [1:0] hr_beats;
  logic hr_poison;
  logic mr_valid;
  logic mr_ready;
  logic [127:0] mr_data;
  logic [15:0] mr_tag;
  logic [1:0] mr_beats;
  logic mw_valid;
  logic mw_ready;
  logic [127:0] mw_data;
  logic [15:0] mw_tag;
  logic [1:0] mw_beats;
  logic ring_in_valid;
  logic [15:0] ring_in;
  logic ring_out_valid;
  logic [15:0] ring_out;

  lce dut (
    .mclk(mclk),
    .mrst_n(mrst_n),
    .rclk(rclk),
    .rrst_n(rrst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hw_valid(hw_valid),
    .hw_ready(hw_ready),
    .hw_data(hw_data),
    .hw_tag(hw_tag),
    .hw_beats(hw_beats),
    .hr_valid(hr_valid),
    .hr_ready(hr_ready),
    .hr_data(hr_data),
    .hr_tag(hr_tag),
    .hr_beats(hr_beats),
    .hr_poison(hr_poison),
    .mr_valid(mr_valid),
    .mr_ready(mr_ready),
    .mr_data(mr_data),
    .mr_tag(mr_tag),
    .mr_beats(mr_beats),
    .mw_valid(mw_valid),
    .mw_ready(mw_ready),
    .mw_data(mw_data),
    .mw_tag(mw_tag),
    .mw_beats(mw_beats),
    .ring_in_valid(ring_in_valid),
    .ring_in(ring_in),
    .ring_out_valid(ring_out_valid),
    .ring_out(ring_out)
  );

  // Run settings
  string test_name;
  real period_ns;
  int seed;
  int errors;
  int checks;

  // Clock counters
  int cycle;
  int rcycle;

  // Stream knobs
  int hw_gap_percent;
  int mr_gap_percent;
  int mw_ready_percent;
  int hr_ready_percent;
  int stall_until;

  // Limit in force, and the one also accepted during a change
  int limit_now;
  int limit_alt;
  int alt_from_cycle;
  int alt_until_cycle;

  // Queues
  request_t requests[$];
  line_t hw_pending[$];
  line_t mr_pending[$];
  write_expect_t mw_expected[$];
  read_expect_t hr_expected[$];
  read_expect_t mr_expect_pending[$];
  int mw_starts[$];
  int hr_starts[$];
  int mr_first_cycles[$];
  int hr_first_offer[$];
  logic [15:0] ring_words[$];
  int ring_word_cycles[$];

  // Stream state
  int hw_beat;
  int mr_beat;
  int mw_beat;
  int hr_beat;
  int hw_tag_next;
  int mr_tag_next;
  int hw_lines_taken;
  int mr_lines_taken;
  int mw_lines_seen;
  int hr_lines_seen;
  int hw_aborted;
  int mr_aborted;

  // Hold a stream before one beat of the line with a given tag
  int hw_pause_tag;
  int hw_pause_beat;
  int mr_pause_tag;
  int mr_pause_beat;
  int first_beat_cycles[$];

  // Beat of the line that an mclk reset cut
  logic hw_in_reset;
  logic mr_in_reset;
  int hw_reset_beat;
  int mr_reset_beat;
  logic [511:0] mw_collect;
  logic [511:0] hr_collect;
  logic [3:0] hr_poison_collect;
  logic [1:0] mw_line_beats;
  logic [15:0] mw_line_tag;
  logic [15:0] hr_line_tag;

  // Protocol state
  logic mw_held;
  logic hr_held;
  logic [127:0] mw_data_last;
  logic [15:0] mw_tag_last;
  logic [1:0] mw_beats_last;
  logic [127:0] hr_data_last;
  logic [15:0] hr_tag_last;
  logic hr_poison_last;

  // Last beat offered since the mclk reset, 0 before the first
  logic [127:0] mw_data_offer;
  logic [15:0] mw_tag_offer;
  logic [1:0] mw_beats_offer;
  logic mw_offered;
  logic [127:0] hr_data_offer;
  logic [15:0] hr_tag_offer;
  logic hr_poison_offer;
  logic hr_offered;

  // Reset watch
  logic checks_on;
  int mrst_low_edges;
  int since_release;
  int ready_rise_cycles;
  logic waiting_ready;
  int hw_ready_low_run;
  int hw_ready_low_longest;
  logic hr_offer_prev;

  // Clocks
  initial begin
    mclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0);
      mclk = ~mclk;
    end
  end

  initial begin
    rclk = 1'b0;
    #0.33;
    forever begin
      #4.0;
      rclk = ~rclk;
    end
  end

  // Report a mismatch
  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0.3f ns, mclk cycle %0d: %s", $realtime, cycle, message);
    end
  endtask

  // Draw a word for a mixed line
  function automatic logic [31:0] pick_word(input logic [511:0] line, input int position, input int shape);
    logic [31:0] value;
    logic [31:0] earlier;
    int choice;
    int back;

    value = $urandom;
    if (position == 0) begin
      earlier = value;
    end else begin
      back = (shape == SHAPE_HAZARD) ? $urandom_range(1, (position < 5) ? position : 5) : $urandom_range(1, position);
      earlier = line[32*(position-back) +: 32];
    end

    choice = $urandom_range(0, 99);
    case (shape)
      SHAPE_RAW: begin
        return value;
      end
      SHAPE_BARELY: begin
        if (choice < 66) return value;
        if (choice < 74) return earlier;
        if (choice < 84) return {earlier[31:16], value[15:0]};
        if (choice < 94) return {earlier[31:8], value[7:0]};
        if (choice < 97) return {24'd0, value[7:0]};
        return 32'd0;
      end
      SHAPE_HAZARD: begin
        if (choice < 25) return value;
        if (choice < 45) return earlier;
        if (choice < 65) return {earlier[31:16], value[15:0]};
        if (choice < 85) return {earlier[31:8], value[7:0]};
        if (choice < 92) return {24'd0, value[7:0]};
        return 32'd0;
      end
      SHAPE_SMALL: begin
        if (choice < 10) return value;
        if (choice < 40) return earlier;
        if (choice < 50) return {earlier[31:8], value[7:0]};
        if (choice < 70) return {24'd0, value[7:0]};
        return 32'd0;
      end
      default: begin
        if (choice < 35) return value;
        if (choice < 50) return earlier;
        if (choice < 60) return {earlier[31:16], value[15:0]};
        if (choice < 70) return {earlier[31:8], value[7:0]};
        if (choice < 80) return {24'd0, value[7:0]};
        if (choice < 90) return {16'h1234, value[15:0]};
        return 32'd0;
      end
    endcase
  endfunction

  // Make a line of a shape
  function automatic logic [511:0] make_line(input int shape);
    logic [511:0] line;
    logic [47:0] types;
    logic [63:0] indexes;
    int length_bits;
    int attempt;
    int position;

    for (attempt = 0; attempt < 200; attempt++) begin
      line = '0;
      for (position = 0; position < 16; position++) begin
        line[32*position +: 32] = pick_word(line, position, shape);
      end
      if (shape != SHAPE_BARELY) begin
        return line;
      end
      line_codes(line, DEPTH, types, indexes, length_bits);
      if (length_bits >= 300 && length_bits <= 384) begin
        return line;
      end
    end
    return line;
  endfunction

  // Line requests
  task automatic host(input int shape, input int beats);
    requests.push_back('{memory: 1'b0, stored: 1'b0, shape: shape, number: 0, beats: beats, flips: 0, line: '0});
  endtask

  task automatic host_directed(input int number, input int beats);
    requests.push_back('{memory: 1'b0, stored: 1'b0, shape: SHAPE_DIRECTED, number: number, beats: beats, flips: 0,
                         line: '0});
  endtask

  // Memory line compressed at limit 2, sent with its own beats or with the beats given
  task automatic memory(input int shape, input int number, input int beats, input int flips);
    requests.push_back('{memory: 1'b1, stored: 1'b0, shape: shape, number: number, beats: beats, flips: flips,
                         line: '0});
  endtask

  // Memory line sent as given
  task automatic memory_stored(input int shape, input logic [511:0] line, input int beats);
    requests.push_back('{memory: 1'b1, stored: 1'b1, shape: shape, number: 0, beats: beats, flips: 0, line: line});
  endtask

  // Append one code to a crafted stream
  task automatic put_code(inout logic [543:0] stream, inout int offset, input int code_type, input int index,
                          input logic [31:0] word);
    logic [33:0] bits;
    int length;
    int bit_number;

    encode_code(code_type, 4'(index), word, bits, length);
    for (bit_number = 0; bit_number < length; bit_number++) begin
      stream[offset + bit_number] = bits[bit_number];
    end
    offset += length;
  endtask

  // Directed lines
  function automatic logic [511:0] words_line(input logic [31:0] w0, input logic [31:0] w1, input logic [31:0] w2,
                                              input logic [31:0] w3, input logic [31:0] w4, input logic [31:0] w5,
                                              input logic [31:0] w6, input logic [31:0] w7, input logic [31:0] w8,
                                              input logic [31:0] w9, input logic [31:0] w10, input logic [31:0] w11,
                                              input logic [31:0] w12, input logic [31:0] w13, input logic [31:0] w14,
                                              input logic [31:0] w15);
    return {w15, w14, w13, w12, w11, w10, w9, w8, w7, w6, w5, w4, w3, w2, w1, w0};
  endfunction

  function automatic logic [511:0] directed_line(input int number);
    case (number)
      0: return '0;
      1: return words_line(32'h12345678, 32'h000000ab, 32'h12345678, 32'h123456cd, 32'h1234abcd, 32'h00000000,
                           32'h123456cd, 32'h1234abcd, 32'hcafef00d, 32'h1234ab00, 32'hcafe0001, 32'h000000ff,
                           32'h00000000, 32'hcafef00d, 32'h12345600, 32'h00000001);
      2: return words_line(32'haaaa0001, 32'haaaa7702, 32'haaaa77ff, 32'haaaa7702, 32'haaaa77ee, 32'h000000ee,
                           32'h0000beef, 32'h000000ef, 32'h0000be01, 32'h0000beef, 32'h00000000, 32'haaaa0001,
                           32'h55555555, 32'h55555555, 32'h0000be01, 32'h00000000);
      3: return words_line(32'h000000ab, 32'h000000ab, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0);
      4: return words_line(32'h11111111, 32'h22222222, 32'h33333333, 32'h44444444, 32'h55555555, 32'h66666666,
                           32'h77777777, 32'h88888888, 32'h99999999, 32'h11111111, 32'h11111111, 32'h99999999,
                           32'h33333333, 32'h00000000, 32'h88888888, 32'h00000000);
      5: return words_line(32'h01020304, 32'h05060708, 32'h090a0b0c, 32'h0d0e0f10, 32'h11121314, 32'h15161718,
                           32'h191a1b1c, 32'h1d1e1f20, 32'h21222324, 32'h25262728, 32'h292a2b2c, 0, 0, 0, 0, 0);
      6: return words_line(32'h01020304, 32'h05060708, 32'h090a0b0c, 32'h0d0e0f10, 32'h11121314, 32'h15161718,
                           32'h191a1b1c, 32'h1d1e1f20, 32'h21222324, 32'h25262728, 32'h0102ffff, 32'h01020304,
                           32'h05060708, 32'h0102ffff, 0, 0);
      7: return words_line(32'hdeadbeef, 32'hfeedc0de, 32'h0badf00d, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0);
      8: return words_line(32'hdeadbeef, 32'hfeedc0de, 32'h0badf00d, 32'hdeadbeef, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0);
      9: return words_line(32'h10203040, 32'h50607080, 32'h90a0b0c0, 32'h1020ffee, 32'ha1a2a3a4, 32'hb1b2b3b4,
                           32'hc1c2c3c4, 32'hd1d2d3d4, 32'ha1a2a3a4, 32'hd1d2d3d4, 32'h1020ffee, 0, 32'h10203040,
                           32'hb1b2b3b4, 0, 32'hc1c2c3c4);
      // Every word takes the upper bytes of the last word of the previous group
      10: return words_line(32'h11223344, 32'h55667788, 32'h99aabbcc, 32'hddeeff00, 32'hddeeff01, 32'hddee0102,
                            32'hddeeff00, 32'h99aabbcc, 32'hddee0103, 32'hddee0102, 32'hddee0203, 32'hddeeff01,
                            32'hddee0203, 32'hddee0204, 32'hddee0203, 32'h00000000);
      // Each word matches the word just before it, inside and across groups
      11: return words_line(32'h80000001, 32'h80000002, 32'h80000102, 32'h80010102, 32'h80010103, 32'h80010203,
                            32'h80020203, 32'h80020204, 32'h80020304, 32'h80030304, 32'h80030305, 32'h80030405,
                            32'h80040405, 32'h80040406, 32'h80040506, 32'h80050506);
      // Four unmatched words, 136 bits
      12: return words_line(32'hdeadbeef, 32'hfeedc0de, 32'h0badf00d, 32'h12345678, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                            0);
      // Twelve pushes, then words equal to entries that a depth of 8 has overwritten, in the previous group and in
      // their own group
      13: return words_line(32'h12345600, 32'h12345601, 32'h12345602, 32'h12345603, 32'h12345604, 32'h12345605,
                            32'h12345606, 32'h12345607, 32'h12345608, 32'h12345609, 32'h1234560a, 32'h1234560b,
                            32'h12345601, 32'h12345609, 32'h12345603, 32'h12345605);
      default: return '0;
    endcase
  endfunction

  // Turn requests into lines for the neighbours
  always @(negedge mclk) begin
    request_t request;
    line_t entry;
    read_expect_t expect_line;
    logic [511:0] line;
    logic [511:0] packed_line;
    logic [511:0] rebuilt;
    logic [511:0] mask;
    logic [3:0] poison;
    logic [1:0] beats;
    int length_bits;
    int flip;
    int position;

    while (requests.size() > 0) begin
      request = requests.pop_front();
      if (request.shape == SHAPE_DIRECTED) begin
        line = directed_line(request.number);
      end else if (request.shape == SHAPE_GIVEN) begin
        line = request.line;
      end else begin
        line = make_line(request.shape);
      end

      // Compress a memory line, then damage it or cut its beats if asked
      beats = 2'(request.beats);
      if (request.memory && !request.stored) begin
        compress_line(line, DEPTH, 2, packed_line, beats, length_bits);
        rebuild_line(packed_line, beats, DEPTH, rebuilt, poison);
        if (rebuilt != line || poison != 4'd0) begin
          fail("model round trip");
        end
        if (request.flips > 0 && beats == 2'd3) begin
          beats = 2'd2;
        end
        for (flip = 0; flip < request.flips; flip++) begin
          position = $urandom_range(0, 128 * (int'(beats) + 1) - 1);
          packed_line[position] = ~packed_line[position];
        end
        if (request.beats >= 0) begin
          beats = 2'(request.beats);
        end
        line = packed_line;
      end

      // Words past the beats are zero
      mask = '1;
      mask = mask >> (128 * (3 - int'(beats)));
      entry.data = line & mask;
      entry.beats = beats;
      if (request.memory) begin
        entry.tag = 16'(mr_tag_next);
        mr_tag_next++;
        rebuild_line(entry.data, entry.beats, DEPTH, expect_line.data, expect_line.poison);
        expect_line.tag = entry.tag;
        mr_pending.push_back(entry);
        mr_expect_pending.push_back(expect_line);
      end else begin
        entry.tag = 16'(hw_tag_next);
        hw_tag_next++;
        hw_pending.push_back(entry);
      end
    end
  end

  // Host line as taken
  function automatic write_expect_t expect_write(input line_t entry, input int accept_cycle);
    write_expect_t result;

    result.line = entry.data;
    result.tag = entry.tag;
    result.accept_cycle = accept_cycle;
    result.limit = limit_now;
    return result;
  endfunction

  // Compare a write line with the model at one limit
  function automatic logic write_matches(input write_expect_t expect_line, input int limit, input logic [511:0] seen,
                                         input logic [1:0] beats, input logic [15:0] tag);
    logic [511:0] packed_line;
    logic [1:0] packed_beats;
    logic [511:0] mask;
    int length_bits;

    compress_line(expect_line.line, DEPTH, limit, packed_line, packed_beats, length_bits);
    mask = '1;
    mask = mask >> (128 * (3 - int'(beats)));
    return tag == expect_line.tag && beats == packed_beats && (seen & mask) == (packed_line & mask);
  endfunction

  // Cycle count
  always @(posedge mclk) begin
    cycle <= cycle + 1;
  end

  always @(posedge rclk) begin
    rcycle <= rcycle + 1;
  end

  // Host write neighbour
  always @(posedge mclk) begin
    line_t entry;

    if (!mrst_n) begin
      if (!hw_in_reset) begin
        hw_reset_beat = hw_beat;
        hw_in_reset = 1'b1;
      end
      if (hw_beat != 0 && hw_pending.size() > 0) begin
        void'(hw_pending.pop_front());
        hw_aborted++;
      end
      hw_beat = 0;
      hw_valid <= 1'b0;
      hw_data <= 128'(cycle);
    end else begin
      hw_in_reset = 1'b0;
      if (hw_valid && hw_ready) begin
        entry = hw_pending[0];
        if (hw_beat == 0) begin
          mw_expected.push_back(expect_write(entry, cycle));
          first_beat_cycles.push_back(cycle);
        end
        if (hw_beat == int'(entry.beats)) begin
          void'(hw_pending.pop_front());
          hw_beat = 0;
          hw_lines_taken++;
        end else begin
          hw_beat++;
        end
      end

      if (hw_valid && !hw_ready) begin
        hw_valid <= 1'b1;
      end else if (hw_pending.size() > 0 && !(int'(hw_pending[0].tag) == hw_pause_tag && hw_beat == hw_pause_beat)
                   && $urandom_range(0, 99) >= hw_gap_percent) begin
        entry = hw_pending[0];
        hw_valid <= 1'b1;
        hw_data <= entry.data[128*hw_beat +: 128];
        hw_tag <= entry.tag;
        hw_beats <= entry.beats;
      end else begin
        hw_valid <= 1'b0;
        hw_data <= {$urandom, $urandom, $urandom, $urandom};
        hw_tag <= 16'($urandom);
        hw_beats <= 2'($urandom);
      end
    end
  end

  // Memory read neighbour
  always @(posedge mclk) begin
    line_t entry;

    if (!mrst_n) begin
      if (!mr_in_reset) begin
        mr_reset_beat = mr_beat;
        mr_in_reset = 1'b1;
      end
      if (mr_beat != 0 && mr_pending.size() > 0) begin
        void'(mr_pending.pop_front());
        void'(mr_expect_pending.pop_front());
        mr_aborted++;
      end
      mr_beat = 0;
      mr_valid <= 1'b0;
      mr_data <= 128'(cycle);
    end else begin
      mr_in_reset = 1'b0;
      if (mr_valid && mr_ready) begin
        entry = mr_pending[0];
        if (mr_beat == 0) begin
          hr_expected.push_back(mr_expect_pending[0]);
          mr_first_cycles.push_back(cycle);
          first_beat_cycles.push_back(cycle);
        end
        if (mr_beat == int'(entry.beats)) begin
          void'(mr_pending.pop_front());
          void'(mr_expect_pending.pop_front());
          mr_beat = 0;
          mr_lines_taken++;
        end else begin
          mr_beat++;
        end
      end

      if (mr_valid && !mr_ready) begin
        mr_valid <= 1'b1;
      end else if (mr_pending.size() > 0 && !(int'(mr_pending[0].tag) == mr_pause_tag && mr_beat == mr_pause_beat)
                   && $urandom_range(0, 99) >= mr_gap_percent) begin
        entry = mr_pending[0];
        mr_valid <= 1'b1;
        mr_data <= entry.data[128*mr_beat +: 128];
        mr_tag <= entry.tag;
        mr_beats <= entry.beats;
      end else begin
        mr_valid <= 1'b0;
        mr_data <= {$urandom, $urandom, $urandom, $urandom};
        mr_tag <= 16'($urandom);
        mr_beats <= 2'($urandom);
      end
    end
  end

  // Memory write neighbour
  always @(posedge mclk) begin
    write_expect_t expect_line;
    logic [511:0] packed_line;
    logic [1:0] packed_beats;
    int length_bits;
    logic match;

    if (!mrst_n) begin
      mw_beat = 0;
      mw_held = 1'b0;
      mw_ready <= 1'b0;
    end else begin
      // Check an offered beat is held
      if (mw_held && checks_on) begin
        if (!mw_valid || mw_data !== mw_data_last || mw_tag !== mw_tag_last || mw_beats !== mw_beats_last) begin
          fail("mw_ beat changed while not taken");
        end
      end
      mw_held = mw_valid && !mw_ready;
      mw_data_last = mw_data;
      mw_tag_last = mw_tag;
      mw_beats_last = mw_beats;

      if (mw_valid && mw_ready) begin
        if (mw_beat == 0) begin
          mw_line_beats = mw_beats;
          mw_line_tag = mw_tag;
          mw_collect = '0;
          mw_starts.push_back(cycle);
        end else if (mw_beats !== mw_line_beats || mw_tag !== mw_line_tag) begin
          fail($sformatf("mw_ tag or beats changed inside a line: tag %h beats %0d", mw_tag, mw_beats));
        end
        mw_collect[128*mw_beat +: 128] = mw_data;
        if (mw_beat == int'(mw_line_beats)) begin
          mw_lines_seen++;
          checks++;
          if (mw_expected.size() == 0) begin
            fail($sformatf("mw_ line tag %h not expected", mw_line_tag));
          end else begin
            expect_line = mw_expected.pop_front();
            match = write_matches(expect_line, expect_line.limit, mw_collect, mw_line_beats, mw_line_tag);

            // Either limit during a register change
            if (expect_line.accept_cycle >= alt_from_cycle && expect_line.accept_cycle <= alt_until_cycle) begin
              match = match || write_matches(expect_line, limit_alt, mw_collect, mw_line_beats, mw_line_tag);
              match = match || write_matches(expect_line, limit_now, mw_collect, mw_line_beats, mw_line_tag);
            end
            if (!match) begin
              compress_line(expect_line.line, DEPTH, expect_line.limit, packed_line, packed_beats, length_bits);
              fail($sformatf("mw_ line tag %h beats %0d, expected tag %h beats %0d (%0d bits, limit %0d)",
                             mw_line_tag, mw_line_beats, expect_line.tag, packed_beats, length_bits,
                             expect_line.limit));
              $display("  seen     %h", mw_collect);
              $display("  expected %h", packed_line);
            end
          end
          mw_beat = 0;
        end else begin
          mw_beat++;
        end
      end

      mw_ready <= (cycle >= stall_until) && ($urandom_range(0, 99) < mw_ready_percent);
    end
  end

  // Host read neighbour
  always @(posedge mclk) begin
    read_expect_t expect_line;
    int beat;

    if (!mrst_n) begin
      hr_beat = 0;
      hr_held = 1'b0;
      hr_offer_prev = 1'b0;
      hr_ready <= 1'b0;
    end else begin
      // Check an offered beat is held
      if (hr_held && checks_on) begin
        if (!hr_valid || hr_data !== hr_data_last || hr_tag !== hr_tag_last || hr_poison !== hr_poison_last) begin
          fail("hr_ beat changed while not taken");
        end
      end
      hr_held = hr_valid && !hr_ready;
      hr_data_last = hr_data;
      hr_tag_last = hr_tag;
      hr_poison_last = hr_poison;

      // Note the edge after which a line's first beat is offered
      if (hr_valid && hr_beat == 0 && !hr_offer_prev) begin
        hr_first_offer.push_back(cycle - 1);
      end
      hr_offer_prev = hr_valid && hr_beat == 0;

      if (hr_valid && hr_ready) begin
        if (hr_beats !== 2'd3) begin
          fail($sformatf("hr_beats %0d", hr_beats));
        end
        if (hr_beat == 0) begin
          hr_line_tag = hr_tag;
          hr_collect = '0;
          hr_poison_collect = 4'd0;
          hr_starts.push_back(cycle);
        end else if (hr_tag !== hr_line_tag) begin
          fail($sformatf("hr_ tag changed inside a line: %h", hr_tag));
        end
        hr_collect[128*hr_beat +: 128] = hr_data;
        hr_poison_collect[hr_beat] = hr_poison;
        hr_offer_prev = 1'b0;
        if (hr_beat == 3) begin
          hr_lines_seen++;
          checks++;
          if (hr_expected.size() == 0) begin
            fail($sformatf("hr_ line tag %h not expected", hr_line_tag));
          end else begin
            expect_line = hr_expected.pop_front();
            if (hr_line_tag != expect_line.tag || hr_poison_collect != expect_line.poison) begin
              fail($sformatf("hr_ line tag %h poison %b, expected tag %h poison %b", hr_line_tag,
                             hr_poison_collect, expect_line.tag, expect_line.poison));
            end
            for (beat = 0; beat < 4; beat++) begin
              if (!expect_line.poison[beat] && hr_collect[128*beat +: 128] != expect_line.data[128*beat +: 128]) begin
                fail($sformatf("hr_ line tag %h beat %0d data %h, expected %h", hr_line_tag, beat,
                               hr_collect[128*beat +: 128], expect_line.data[128*beat +: 128]));
              end
            end
          end
          hr_beat = 0;
        end else begin
          hr_beat++;
        end
      end

      hr_ready <= (cycle >= stall_until) && ($urandom_range(0, 99) < hr_ready_percent);
    end
  end

  // Reset, ready and unknown value checks
  always @(posedge mclk) begin
    if (!mrst_n) begin
      mrst_low_edges++;
      since_release = 0;
      if (mrst_low_edges >= RESET_SETTLE_CYCLES && checks_on) begin
        if (hw_ready !== 1'b0 || mr_ready !== 1'b0 || hr_valid !== 1'b0 || mw_valid !== 1'b0) begin
          fail($sformatf("high in reset: hw_ready %b mr_ready %b hr_valid %b mw_valid %b", hw_ready, mr_ready,
                         hr_valid, mw_valid));
        end
      end
    end else begin
      mrst_low_edges = 0;
      since_release++;
      if (waiting_ready) begin
        if (hw_ready === 1'b1 || mr_ready === 1'b1) begin
          ready_rise_cycles = since_release;
          waiting_ready = 1'b0;
          if (checks_on && since_release < COPY_MIN_CYCLES) begin
            fail($sformatf("ready rose %0d cycles after mclk reset, before a register copy can arrive",
                           since_release));
          end
        end
      end
      if (checks_on) begin
        if ($isunknown({hw_ready, hr_valid, hr_data, hr_tag, hr_beats, hr_poison, mr_ready, mw_valid, mw_data, mw_tag,
                        mw_beats})) begin
          fail("unknown value on an output");
        end
      end
      if (hw_ready === 1'b0) begin
        hw_ready_low_run++;
        if (hw_ready_low_run > hw_ready_low_longest) begin
          hw_ready_low_longest = hw_ready_low_run;
        end
      end else begin
        hw_ready_low_run = 0;
      end
    end
  end

  // Outputs while valid is low
  // Sampled on the falling edge, half a cycle after the outputs change. The rule starts when mrst_n is seen high,
  // which the reset synchronizer holds off the lane's logic for two more edges.
  always @(negedge mclk) begin
    if (mrst_n !== 1'b1) begin
      mw_offered = 1'b0;
      mw_data_offer = '0;
      mw_tag_offer = '0;
      mw_beats_offer = '0;
      hr_offered = 1'b0;
      hr_data_offer = '0;
      hr_tag_offer = '0;
      hr_poison_offer = 1'b0;
    end else if (checks_on) begin
      if (mw_valid === 1'b1) begin
        mw_offered = 1'b1;
        mw_data_offer = mw_data;
        mw_tag_offer = mw_tag;
        mw_beats_offer = mw_beats;
      end else if (mw_data !== mw_data_offer || mw_tag !== mw_tag_offer || mw_beats !== mw_beats_offer) begin
        fail($sformatf("mw_ with valid low: tag %h beats %h data %h, expected tag %h beats %h data %h (%s)", mw_tag,
                       mw_beats, mw_data, mw_tag_offer, mw_beats_offer, mw_data_offer,
                       mw_offered ? "last beat offered" : "0 since mclk reset"));
      end

      if (hr_valid === 1'b1) begin
        hr_offered = 1'b1;
        hr_data_offer = hr_data;
        hr_tag_offer = hr_tag;
        hr_poison_offer = hr_poison;
      end else if (hr_data !== hr_data_offer || hr_tag !== hr_tag_offer || hr_poison !== hr_poison_offer) begin
        fail($sformatf("hr_ with valid low: tag %h poison %b data %h, expected tag %h poison %b data %h (%s)", hr_tag,
                       hr_poison, hr_data, hr_tag_offer, hr_poison_offer, hr_data_offer,
                       hr_offered ? "last beat offered" : "0 since mclk reset"));
      end
    end
  end

  // Ring neighbour output side
  always @(posedge rclk) begin
    if (ring_out_valid === 1'b1) begin
      ring_words.push_back(ring_out);
      ring_word_cycles.push_back(rcycle);
    end
    if (checks_on && rrst_n && $isunknown({ring_out_valid, ring_out})) begin
      fail("unknown value on the ring output");
    end
  end

  // Clear the lane's lines after an mclk reset
  always @(negedge mrst_n) begin
    if (checks_on) begin
      mw_expected.delete();
      hr_expected.delete();
      waiting_ready = 1'b1;
    end
  end

  // Send words on the ring and collect as many words back
  // Words change on the falling edge, half a cycle away from the edge that samples them.
  task automatic ring_send(input logic [15:0] words_in[4], input int count, input int delay,
                           output logic [15:0] words_out[4],
                           output int received, output int latency);
    int index;
    int start;

    ring_words.delete();
    ring_word_cycles.delete();
    @(negedge rclk);
    start = rcycle;
    for (index = 0; index < count; index++) begin
      ring_in_valid = 1'b1;
      ring_in = words_in[index];
      @(negedge rclk);
    end
    ring_in_valid = 1'b0;
    ring_in = 16'($urandom);
    repeat (delay) @(posedge rclk);

    received = ring_words.size();
    latency = (received > 0) ? ring_word_cycles[0] - start : -1;
    for (index = 0; index < 4; index++) begin
      words_out[index] = (index < received) ? ring_words[index] : 16'd0;
    end
  endtask

  // One ring frame; returns the header and data that leave
  task automatic ring_frame(input logic write, input logic done, input int hop, input logic [7:0] address,
                            input logic [15:0] data, output logic [15:0] header_out, output logic [15:0] data_out);
    logic [15:0] words_in[4];
    logic [15:0] words_out[4];
    int received;
    int latency;

    words_in[0] = {write, done, 6'(hop), address};
    words_in[1] = data;
    words_in[2] = 16'd0;
    words_in[3] = 16'd0;
    ring_send(words_in, 2, 6, words_out, received, latency);
    header_out = words_out[0];
    data_out = words_out[1];
    if (received != 2) begin
      fail($sformatf("ring frame %h %h gave %0d words", words_in[0], data, received));
    end else if (ring_word_cycles[1] != ring_word_cycles[0] + 1) begin
      fail("ring words not on consecutive cycles");
    end

    // Words leave one rclk cycle after they arrive
    if (received > 0 && latency != 2) begin
      fail($sformatf("ring word left %0d edges after it was driven", latency));
    end
  endtask

  // Register access for this node
  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] header_out;
    logic [15:0] data_out;

    ring_frame(1'b1, 1'b0, 0, address, data, header_out, data_out);
    if (header_out != {2'b11, 6'd0, address} || data_out != data) begin
      fail($sformatf("ring write %h: header %h data %h", address, header_out, data_out));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [15:0] header_out;

    ring_frame(1'b0, 1'b0, 0, address, 16'hdead, header_out, value);
    if (header_out != {2'b01, 6'd0, address}) begin
      fail($sformatf("ring read %h: header %h", address, header_out));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string label);
    logic [15:0] value;

    ring_read(address, value);
    checks++;
    if (value != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", label, address, value, expected));
    end
  endtask

  // Change packed_limit with the lane idle
  task automatic set_limit(input int value);
    ring_write(ADDRESS_CTRL, 16'(value));
    repeat (24) @(posedge rclk);
    limit_now = value;
    limit_alt = value;
    $display("packed_limit %0d", value);
  endtask

  // Wait for every queued line to leave the lane
  task automatic drain(input int limit_cycles);
    int start;

    start = cycle;
    while ((requests.size() > 0 || hw_pending.size() > 0 || mr_pending.size() > 0 || mw_expected.size() > 0
            || hr_expected.size() > 0)
           && cycle - start < limit_cycles) begin
      @(posedge mclk);
    end
    if (cycle - start >= limit_cycles) begin
      fail($sformatf("lane did not drain: %0d host, %0d memory lines queued, %0d write, %0d read lines due",
                     hw_pending.size(), mr_pending.size(), mw_expected.size(), hr_expected.size()));
    end
    repeat (8) @(posedge mclk);
  endtask

  // Wait until readies rise after a reset
  task automatic wait_ready(input int limit_cycles);
    int start;

    start = cycle;
    while (!(hw_ready === 1'b1 && mr_ready === 1'b1) && cycle - start < limit_cycles) begin
      @(posedge mclk);
    end
    if (cycle - start >= limit_cycles) begin
      fail("readies stayed low after reset");
    end

    // Let the reset watch note the rise
    @(negedge mclk);
  endtask

  // Power-up reset of both domains
  task automatic power_up();
    mrst_n = 1'b0;
    rrst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    ring_in_valid = 1'b0;
    ring_in = 16'd0;
    repeat (4) @(posedge rclk);
    #1.1;
    rrst_n = 1'b1;
    repeat (3) @(posedge rclk);
    @(posedge mclk);
    checks_on = 1'b1;
    waiting_ready = 1'b1;
    #0.2;
    mrst_n = 1'b1;
    wait_ready(2000);
    $display("readies rose %0d cycles after power-up reset", ready_rise_cycles);
  endtask

  // Pulse mrst_n alone
  task automatic pulse_mclk_reset(input int low_cycles);
    #0.2;
    mrst_n = 1'b0;
    repeat (low_cycles) @(posedge mclk);
    #0.3;
    mrst_n = 1'b1;
  endtask

  // Figure over the line starts after the pipeline fills
  function automatic real interval(input int starts[$], input int skip);
    int count;

    count = starts.size();
    if (count < skip + 65) begin
      return -1.0;
    end
    return real'(starts[count-1] - starts[skip]) / real'(count - 1 - skip);
  endfunction

  // Runs
  task automatic run_workload();
    int count;
    real write_figure;
    real read_figure;

    for (count = 0; count < 540; count++) begin
      host(SHAPE_BARELY, 3);
      memory(SHAPE_BARELY, 0, -1, 0);
    end
    drain(20000);
    write_figure = interval(mw_starts, 16);
    read_figure = interval(hr_starts, 16);
    $display("write lines %0d, read lines %0d, over %0d cycles", mw_starts.size(), hr_starts.size(), cycle);
    if (write_figure < 0.0 || read_figure < 0.0) begin
      fail("too few lines for the figures");
    end
    $display("FIGURE write_cycles_per_line %0.3f", write_figure);
    $display("FIGURE read_cycles_per_line %0.3f", read_figure);
  endtask

  task automatic run_raw();
    int count;
    real write_figure;
    real read_figure;

    for (count = 0; count < 160; count++) begin
      host(SHAPE_RAW, 3);
      memory_stored(SHAPE_RAW, '0, 3);
    end
    drain(20000);
    write_figure = interval(mw_starts, 16);
    read_figure = interval(hr_starts, 16);
    if (write_figure < 0.0 || read_figure < 0.0) begin
      fail("too few lines for the figures");
    end
    $display("FIGURE raw_write_cycles_per_line %0.3f", write_figure);
    $display("FIGURE raw_read_cycles_per_line %0.3f", read_figure);
  endtask

  task automatic run_latency();
    string names[8];
    int shape;
    int latency;
    int worst;

    names[0] = "one beat, all zero";
    names[1] = "one beat";
    names[2] = "two beats";
    names[3] = "three beats, group 1 across three beats";
    names[4] = "three beats, 384 bits";
    names[5] = "three beats, random";
    names[6] = "chained matches";
    names[7] = "raw";

    worst = 0;
    for (shape = 0; shape < 8; shape++) begin
      mr_first_cycles.delete();
      hr_first_offer.delete();
      case (shape)
        0: memory(SHAPE_DIRECTED, 0, -1, 0);
        1: memory(SHAPE_DIRECTED, 3, -1, 0);
        2: memory(SHAPE_DIRECTED, 1, -1, 0);
        3: memory(SHAPE_DIRECTED, 9, -1, 0);
        4: memory(SHAPE_DIRECTED, 5, -1, 0);
        5: memory(SHAPE_BARELY, 0, -1, 0);
        6: memory(SHAPE_DIRECTED, 11, -1, 0);
        default: memory_stored(SHAPE_RAW, '0, 3);
      endcase
      drain(400);
      repeat (10) @(posedge mclk);
      if (mr_first_cycles.size() != 1 || hr_first_offer.size() != 1) begin
        fail("latency line not seen");
      end else begin
        latency = hr_first_offer[0] - mr_first_cycles[0];
        $display("latency %0d cycles: %s", latency, names[shape]);
        if (shape != 7 && latency > worst) begin
          worst = latency;
        end
      end
    end
    $display("FIGURE read_latency_cycles %0d", worst);
  endtask

  task automatic run_codes();
    int number;
    int limit;
    int count;
    logic [543:0] stream;
    int offset;

    // Directed lines in both directions
    for (number = 0; number < 14; number++) begin
      host_directed(number, 3);
      memory(SHAPE_DIRECTED, number, -1, 0);
    end
    drain(2000);

    // Short host lines
    for (count = 0; count < 12; count++) begin
      host(SHAPE_POOL, count % 4);
      host(SHAPE_SMALL, count % 3);
    end
    drain(2000);

    // A full match of a word the compressor would code zzzx
    stream = '0;
    offset = 0;
    put_code(stream, offset, int'(lce_pkg::CODE_XXXX), 0, 32'h000000ab);
    put_code(stream, offset, int'(lce_pkg::CODE_FULL), 0, 32'h0);
    put_code(stream, offset, int'(lce_pkg::CODE_MMMX), 0, 32'h000000cd);
    put_code(stream, offset, int'(lce_pkg::CODE_MMXX), 1, 32'h0000ef01);
    for (count = 4; count < 16; count++) begin
      put_code(stream, offset, int'(lce_pkg::CODE_FULL), count % 3, 32'h0);
    end
    memory_stored(SHAPE_GIVEN, stream[511:0], 0);

    // Dictionary hazards at every limit
    for (limit = 0; limit < 4; limit++) begin
      drain(2000);
      set_limit((limit + 3) % 4);
      for (count = 0; count < 24; count++) begin
        host(SHAPE_HAZARD, 3);
        host(SHAPE_POOL, 3);
        memory(SHAPE_HAZARD, 0, -1, 0);
        memory(SHAPE_POOL, 0, -1, 0);
      end
      for (number = 0; number < 12; number++) begin
        host_directed(number, 3);
      end
    end
    drain(4000);
    set_limit(2);
  endtask

  // Crafted error lines, each followed by a clean one
  task automatic run_errors();
    logic [543:0] stream;
    int offset;
    int count;

    // Reserved prefix in group 0
    stream = '0;
    offset = 0;
    put_code(stream, offset, CODE_RESERVED, 0, 0);
    memory_stored(SHAPE_GIVEN, stream[511:0], 0);
    memory(SHAPE_POOL, 0, -1, 0);

    // Reserved prefix in group 3, in one-beat and three-beat lines
    stream = '0;
    offset = 0;
    for (count = 0; count < 12; count++) begin
      put_code(stream, offset, int'(lce_pkg::CODE_ZERO), 0, 0);
    end
    put_code(stream, offset, CODE_RESERVED, 0, 0);
    memory_stored(SHAPE_GIVEN, stream[511:0], 0);
    memory(SHAPE_POOL, 0, -1, 0);

    stream = '0;
    offset = 0;
    for (count = 0; count < 10; count++) begin
      put_code(stream, offset, int'(lce_pkg::CODE_XXXX), 0, 32'h01000000 * (count + 1) + 32'h00a5a5a5);
    end
    put_code(stream, offset, int'(lce_pkg::CODE_FULL), 3, 0);
    put_code(stream, offset, int'(lce_pkg::CODE_MMMX), 4, 32'h5a);
    put_code(stream, offset, int'(lce_pkg::CODE_ZZZX), 0, 32'h77);
    put_code(stream, offset, int'(lce_pkg::CODE_ZERO), 0, 0);
    put_code(stream, offset, int'(lce_pkg::CODE_MMXX), 9, 32'h1234);
    put_code(stream, offset, CODE_RESERVED, 0, 0);
    memory_stored(SHAPE_GIVEN, stream[511:0], 2);
    memory(SHAPE_BARELY, 0, -1, 0);

    // Index not yet pushed, in group 0 and in group 3
    stream = '0;
    offset = 0;
    put_code(stream, offset, int'(lce_pkg::CODE_FULL), 0, 0);
    memory_stored(SHAPE_GIVEN, stream[511:0], 0);
    memory(SHAPE_POOL, 0, -1, 0);

    stream = '0;
    offset = 0;
    put_code(stream, offset, int'(lce_pkg::CODE_XXXX), 0, 32'hfedcba98);
    put_code(stream, offset, int'(lce_pkg::CODE_MMMX), 0, 32'h11);
    put_code(stream, offset, int'(lce_pkg::CODE_MMXX), 1, 32'h2222);
    for (count = 3; count < 15; count++) begin
      put_code(stream, offset, int'(lce_pkg::CODE_FULL), count % 3, 0);
    end
    put_code(stream, offset, int'(lce_pkg::CODE_MMXX), 3, 32'h3333);
    memory_stored(SHAPE_GIVEN, stream[511:0], 1);
    memory(SHAPE_POOL, 0, -1, 0);

    // Index 15 after nine pushes, in group 2
    stream = '0;
    offset = 0;
    for (count = 0; count < 9; count++) begin
      put_code(stream, offset, int'(lce_pkg::CODE_XXXX), 0, 32'h10000000 * (count + 1) + 32'h0001);
    end
    put_code(stream, offset, int'(lce_pkg::CODE_MMMX), 15, 32'h01);
    for (count = 10; count < 16; count++) begin
      put_code(stream, offset, int'(lce_pkg::CODE_ZERO), 0, 0);
    end
    memory_stored(SHAPE_GIVEN, stream[511:0], 2);
    memory(SHAPE_POOL, 0, -1, 0);

    // Codes past the stated beats, in group 0, group 1 and group 3
    memory(SHAPE_DIRECTED, 12, 0, 0);
    memory(SHAPE_POOL, 0, -1, 0);
    memory(SHAPE_DIRECTED, 8, 0, 0);
    memory(SHAPE_POOL, 0, -1, 0);
    memory(SHAPE_DIRECTED, 9, 1, 0);
    memory(SHAPE_POOL, 0, -1, 0);

    stream = '0;
    offset = 0;
    for (count = 0; count < 10; count++) begin
      put_code(stream, offset, int'(lce_pkg::CODE_XXXX), 0, 32'h01000000 * (count + 1) + 32'h00020304);
    end
    put_code(stream, offset, int'(lce_pkg::CODE_MMXX), 0, 32'hffff);
    put_code(stream, offset, int'(lce_pkg::CODE_FULL), 0, 0);
    put_code(stream, offset, int'(lce_pkg::CODE_FULL), 1, 0);
    put_code(stream, offset, int'(lce_pkg::CODE_FULL), 10, 0);
    put_code(stream, offset, int'(lce_pkg::CODE_ZERO), 0, 0);
    put_code(stream, offset, int'(lce_pkg::CODE_ZERO), 0, 0);
    memory_stored(SHAPE_GIVEN, stream[511:0], 2);
    memory(SHAPE_POOL, 0, -1, 0);

    stream = '0;
    offset = 0;
    for (count = 0; count < 3; count++) begin
      put_code(stream, offset, int'(lce_pkg::CODE_XXXX), 0, 32'h0f000000 * (count + 1) + 32'h00bbccdd);
    end
    for (count = 3; count < 15; count++) begin
      put_code(stream, offset, int'(lce_pkg::CODE_ZERO), 0, 0);
    end
    put_code(stream, offset, int'(lce_pkg::CODE_ZZZX), 0, 32'h5a);
    memory_stored(SHAPE_GIVEN, stream[511:0], 0);
    memory(SHAPE_POOL, 0, -1, 0);
    drain(3000);

    // Damaged lines
    for (count = 0; count < 48; count++) begin
      memory((count % 2 == 0) ? SHAPE_HAZARD : SHAPE_POOL, 0, (count % 5 == 4) ? 0 : -1, 1 + count % 3);
      if (count % 4 == 0) begin
        memory(SHAPE_POOL, 0, -1, 0);
      end
    end
    drain(4000);
  endtask

  // Keep both directions busy
  task automatic feed_traffic(input int count);
    int index;

    for (index = 0; index < count; index++) begin
      host((index % 3 == 0) ? SHAPE_BARELY : SHAPE_POOL, (index % 5 == 4) ? index % 4 : 3);
      if (index % 4 == 3) begin
        memory_stored(SHAPE_RAW, '0, 3);
      end else begin
        memory((index % 2 == 0) ? SHAPE_BARELY : SHAPE_POOL, 0, -1, 0);
      end
    end
  endtask

  task automatic run_mreset();
    int pulse;
    int wait_start;
    int hw_position;
    int mr_position;
    int mw_position;
    int hr_position;
    logic [15:0] host_seen;
    logic [15:0] memory_seen;

    set_limit(1);
    host_seen = '0;
    memory_seen = '0;
    for (pulse = 0; pulse < 16; pulse++) begin
      feed_traffic(48);
      repeat (40 + $urandom_range(0, 40)) @(posedge mclk);

      // Land on a host beat position, then on a memory one
      // The streams are looked at on the falling edge, and mrst_n falls before the next rising edge, so no beat
      // moves in between.
      wait_start = cycle;
      do begin
        @(negedge mclk);
      end while ((((pulse < 8) ? hw_beat : mr_beat) != pulse % 4 || !hw_valid || !mr_valid)
                 && cycle - wait_start < 3000);
      if (cycle - wait_start >= 3000) begin
        fail($sformatf("traffic stopped: hw_ready %b mr_ready %b, %0d host and %0d memory lines queued",
                       hw_ready, mr_ready, hw_pending.size(), mr_pending.size()));
        break;
      end
      hw_position = hw_beat;
      mr_position = mr_beat;
      mw_position = mw_beat;
      hr_position = hr_beat;
      pulse_mclk_reset(4 + pulse % 3);

      // Confirm the beats at which the neighbours were cut
      if (hw_reset_beat != hw_position || mr_reset_beat != mr_position) begin
        fail($sformatf("mclk reset cut host beat %0d and memory beat %0d, not %0d and %0d", hw_reset_beat,
                       mr_reset_beat, hw_position, mr_position));
      end
      host_seen[hw_reset_beat] = 1'b1;
      memory_seen[mr_reset_beat] = 1'b1;
      $display("mclk reset %0d at host beat %0d, memory beat %0d, write beat %0d, read beat %0d", pulse,
               hw_reset_beat, mr_reset_beat, mw_position, hr_position);

      // Both inbound streams offer a beat in the first cycle
      @(posedge mclk);
      #0.1;
      if (hw_valid !== 1'b1 || mr_valid !== 1'b1) begin
        fail("no beat offered in the first cycle after the mclk reset");
      end
      wait_ready(2000);
      $display("  readies rose %0d cycles after the reset", ready_rise_cycles);
    end

    // Lines after the last reset must use the limit written before it
    feed_traffic(40);
    drain(6000);
    expect_register(ADDRESS_CTRL, 16'h0001, "CTRL after mclk reset");
    $display("host beat positions hit %b, memory beat positions hit %b", host_seen[3:0], memory_seen[3:0]);
    if (host_seen[3:0] != 4'hf || memory_seen[3:0] != 4'hf) begin
      fail("not every beat position was reset");
    end
    set_limit(2);
  endtask

  // Pulse rrst_n with a frame whose header is sampled at a given edge, counted from the first edge that sees the
  // release as 0
  task automatic ring_frame_at_release(input int header_edge, output int received, output logic [15:0] words_out[4]);
    int edge_number;
    int index;

    @(negedge rclk);
    rrst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_words.delete();

    // Set each word half a cycle before the edge that samples it
    for (edge_number = -4; edge_number <= header_edge + 1 || edge_number <= 0; edge_number++) begin
      @(negedge rclk);
      if (edge_number == header_edge) begin
        ring_in_valid = 1'b1;
        ring_in = {2'b00, 6'd0, ADDRESS_CTRL};
      end else if (edge_number == header_edge + 1) begin
        ring_in_valid = 1'b1;
        ring_in = 16'hbeef;
      end else begin
        ring_in_valid = 1'b0;
        ring_in = 16'($urandom);
      end
      if (edge_number == 0) begin
        rrst_n = 1'b1;
      end
    end
    @(negedge rclk);
    ring_in_valid = 1'b0;
    repeat (6) @(posedge rclk);

    received = ring_words.size();
    for (index = 0; index < 4; index++) begin
      words_out[index] = (index < received) ? ring_words[index] : 16'd0;
    end
  endtask

  // Pulse rrst_n with a frame whose header is sampled at a given edge, counted from the first edge that sees rrst_n
  // low as 0
  task automatic ring_frame_at_assertion(input int header_edge, input logic [15:0] header, input logic [15:0] data,
                                         output int received, output logic [15:0] words_out[4],
                                         output int sampled_edges[4]);
    int edge_number;
    int index;
    int base;

    @(negedge rclk);
    ring_in_valid = 1'b0;
    ring_words.delete();
    ring_word_cycles.delete();

    // Set each word half a cycle before the edge that samples it
    // rrst_n stays low for edges 0 to 5, well past the two synchronizer edges, so the registers are reset as well.
    for (edge_number = -4; edge_number <= 5; edge_number++) begin
      @(negedge rclk);
      if (edge_number == 0) begin
        base = rcycle;
        rrst_n = 1'b0;
      end
      if (edge_number == header_edge) begin
        ring_in_valid = 1'b1;
        ring_in = header;
      end else if (edge_number == header_edge + 1) begin
        ring_in_valid = 1'b1;
        ring_in = data;
      end else begin
        ring_in_valid = 1'b0;
        ring_in = 16'($urandom);
      end
    end

    // Release and let the node settle
    @(negedge rclk);
    rrst_n = 1'b1;
    ring_in_valid = 1'b0;
    repeat (8) @(posedge rclk);

    // Note the edge at which each word that left was sampled on ring_in
    received = ring_words.size();
    for (index = 0; index < 4; index++) begin
      words_out[index] = (index < received) ? ring_words[index] : 16'd0;
      sampled_edges[index] = (index < received) ? ring_word_cycles[index] - base - 2 : 0;
    end
  endtask

  task automatic run_rreset();
    int header_edge;
    int lost;
    logic [15:0] words_out[4];
    int received;
    int first_answered;
    logic answered;
    int target;
    int expected_count;
    int sampled_edges[4];
    logic [15:0] header_in;
    logic [15:0] header_expected;
    logic [15:0] data_expected;

    // Non-default values before the reset
    set_limit(1);
    feed_traffic(60);
    repeat (80) @(posedge mclk);

    // Pulse rrst_n in mid-traffic
    limit_alt = 1;
    limit_now = 2;
    alt_from_cycle = cycle - 200;
    alt_until_cycle = cycle + 1000000;
    @(posedge rclk);
    #1.3;
    rrst_n = 1'b0;
    repeat (3) @(posedge rclk);
    #2.1;
    rrst_n = 1'b1;
    repeat (40) @(posedge rclk);
    alt_until_cycle = cycle;
    feed_traffic(40);
    drain(8000);
    expect_register(ADDRESS_CTRL, 16'h0002, "CTRL after ring reset");
    expect_register(ADDRESS_BIST, 16'h0000, "BIST after ring reset");

    // Frames whose header is sampled from three edges before the release to four edges after it
    first_answered = -1;
    for (header_edge = -3; header_edge <= 4; header_edge++) begin
      ring_write(ADDRESS_CTRL, 16'h0003);
      ring_frame_at_release(header_edge, received, words_out);
      $display("header sampled at edge %0d after ring reset release: %0d words back, %h %h", header_edge, received,
               words_out[0], words_out[1]);
      checks++;
      answered = received == 2 && words_out[0] == 16'h4000 && words_out[1] == 16'h0002;
      if (answered && first_answered < 0) begin
        first_answered = header_edge;
      end
      if (received != 0 && !answered) begin
        fail($sformatf("frame at edge %0d after ring reset release left in part: %0d words %h %h", header_edge,
                       received, words_out[0], words_out[1]));
      end
      if (header_edge <= 0 && received != 0) begin
        fail($sformatf("frame at edge %0d after ring reset release not dropped", header_edge));
      end
      if (header_edge >= RING_LOST_CYCLES && !answered) begin
        fail($sformatf("frame at edge %0d after ring reset release not answered", header_edge));
      end
    end
    lost = first_answered;
    $display("ring words lost after rrst_n release: %0d rclk cycles", lost);

    // Frames whose header is sampled from three edges before rrst_n is seen low to three edges after, for this node
    // and for a node two hops on
    for (header_edge = -3; header_edge <= 3; header_edge++) begin
      for (target = 0; target < 2; target++) begin
        ring_write(ADDRESS_CTRL, 16'h0003);
        if (target == 0) begin
          header_in = {2'b00, 6'd0, ADDRESS_CTRL};
          header_expected = {2'b01, 6'd0, ADDRESS_CTRL};
          data_expected = 16'h0003;
        end else begin
          header_in = {2'b00, 6'd2, ADDRESS_CTRL};
          header_expected = {2'b00, 6'd1, ADDRESS_CTRL};
          data_expected = 16'h2468;
        end
        ring_frame_at_assertion(header_edge, header_in, 16'h2468, received, words_out, sampled_edges);
        $display("header %h sampled at edge %0d after ring reset assertion: %0d words back, %h %h", header_in,
                 header_edge, received, words_out[0], words_out[1]);

        // Whole frame before the edge, lone header at it, nothing after it
        if (header_edge < 0) begin
          expected_count = 2;
        end else if (header_edge == 0) begin
          expected_count = 1;
        end else begin
          expected_count = 0;
        end
        checks++;
        if (received != expected_count) begin
          fail($sformatf("frame %h at edge %0d after ring reset assertion gave %0d words %h %h, expected %0d",
                         header_in, header_edge, received, words_out[0], words_out[1], expected_count));
        end else begin
          if (received >= 1 && (words_out[0] != header_expected || sampled_edges[0] != header_edge)) begin
            fail($sformatf("frame %h at edge %0d after ring reset assertion: header left as %h from edge %0d",
                           header_in, header_edge, words_out[0], sampled_edges[0]));
          end
          if (received == 2 && (words_out[1] != data_expected || sampled_edges[1] != header_edge + 1)) begin
            fail($sformatf("frame %h at edge %0d after ring reset assertion: data left as %h from edge %0d",
                           header_in, header_edge, words_out[1], sampled_edges[1]));
          end
        end
      end
    end
    expect_register(ADDRESS_CTRL, 16'h0002, "CTRL after ring resets");
    repeat (24) @(posedge rclk);

    // Traffic after the resets
    feed_traffic(16);
    drain(4000);
  endtask

  task automatic run_ring();
    logic [15:0] header_out;
    logic [15:0] data_out;
    logic [15:0] words_in[4];
    logic [15:0] words_out[4];
    int received;
    int latency;

    // Defaults
    expect_register(ADDRESS_CTRL, 16'h0002, "CTRL default");
    expect_register(ADDRESS_BIST, 16'h0000, "BIST default");

    // Writes and reads for this node
    ring_write(ADDRESS_CTRL, 16'h0001);
    expect_register(ADDRESS_CTRL, 16'h0001, "CTRL written");
    ring_write(ADDRESS_CTRL, 16'hfffc);
    expect_register(ADDRESS_CTRL, 16'h0000, "CTRL upper bits");
    ring_write(ADDRESS_CTRL, 16'hffff);
    expect_register(ADDRESS_CTRL, 16'h0003, "CTRL all ones");

    // Other hop counts pass with one less
    ring_frame(1'b1, 1'b0, 1, ADDRESS_CTRL, 16'h0001, header_out, data_out);
    if (header_out != {2'b10, 6'd0, ADDRESS_CTRL} || data_out != 16'h0001) begin
      fail($sformatf("write hop 1 left as %h %h", header_out, data_out));
    end
    ring_frame(1'b0, 1'b0, 63, ADDRESS_CTRL, 16'h1357, header_out, data_out);
    if (header_out != {2'b00, 6'd62, ADDRESS_CTRL} || data_out != 16'h1357) begin
      fail($sformatf("read hop 63 left as %h %h", header_out, data_out));
    end
    ring_frame(1'b0, 1'b0, 5, ADDRESS_BIST, 16'h2468, header_out, data_out);
    if (header_out != {2'b00, 6'd4, ADDRESS_BIST} || data_out != 16'h2468) begin
      fail($sformatf("read hop 5 left as %h %h", header_out, data_out));
    end
    expect_register(ADDRESS_CTRL, 16'h0003, "CTRL after passing frames");

    // Done frames pass unchanged
    ring_frame(1'b1, 1'b1, 0, ADDRESS_CTRL, 16'h0000, header_out, data_out);
    if (header_out != {2'b11, 6'd0, ADDRESS_CTRL} || data_out != 16'h0000) begin
      fail($sformatf("done write left as %h %h", header_out, data_out));
    end
    ring_frame(1'b0, 1'b1, 0, ADDRESS_CTRL, 16'habcd, header_out, data_out);
    if (header_out != {2'b01, 6'd0, ADDRESS_CTRL} || data_out != 16'habcd) begin
      fail($sformatf("done read left as %h %h", header_out, data_out));
    end
    ring_frame(1'b0, 1'b1, 9, ADDRESS_BIST, 16'h4321, header_out, data_out);
    if (header_out != {2'b01, 6'd9, ADDRESS_BIST} || data_out != 16'h4321) begin
      fail($sformatf("done read hop 9 left as %h %h", header_out, data_out));
    end
    expect_register(ADDRESS_CTRL, 16'h0003, "CTRL after done frames");

    // Unknown address
    ring_frame(1'b0, 1'b0, 0, ADDRESS_UNKNOWN, 16'h9999, header_out, data_out);
    if (header_out != {2'b01, 6'd0, ADDRESS_UNKNOWN} || data_out != 16'h0000) begin
      fail($sformatf("unknown read left as %h %h", header_out, data_out));
    end
    ring_frame(1'b1, 1'b0, 0, 8'hff, 16'h0001, header_out, data_out);
    if (header_out != {2'b11, 6'd0, 8'hff} || data_out != 16'h0001) begin
      fail($sformatf("unknown write left as %h %h", header_out, data_out));
    end
    ring_frame(1'b1, 1'b0, 0, 8'h02, 16'h0001, header_out, data_out);
    expect_register(ADDRESS_CTRL, 16'h0003, "CTRL after unknown writes");
    expect_register(ADDRESS_BIST, 16'h0000, "BIST after unknown writes");

    // A BIST write without bit 0 starts nothing
    ring_write(ADDRESS_BIST, 16'hfffe);
    repeat (20) @(posedge rclk);
    expect_register(ADDRESS_BIST, 16'h0000, "BIST after write of 0");

    // Back-to-back frames
    words_in[0] = {2'b10, 6'd0, ADDRESS_CTRL};
    words_in[1] = 16'h0001;
    words_in[2] = {2'b00, 6'd0, ADDRESS_CTRL};
    words_in[3] = 16'h7777;
    ring_send(words_in, 4, 6, words_out, received, latency);
    $display("ring latency %0d rclk edges from driving a word to seeing it leave", latency);
    if (received != 4 || words_out[0] != 16'hc000 || words_out[1] != 16'h0001 || words_out[2] != 16'h4000
        || words_out[3] != 16'h0001) begin
      fail($sformatf("back-to-back frames left as %0d words %h %h %h %h", received, words_out[0], words_out[1],
                     words_out[2], words_out[3]));
    end

    // Lines at the written limit
    limit_now = 1;
    limit_alt = 1;
    repeat (24) @(posedge rclk);
    feed_traffic(16);
    drain(4000);
    set_limit(2);
    feed_traffic(8);
    drain(4000);
  endtask

  // Wait for a BIST run to finish
  task automatic wait_bist(input int limit_polls, output logic [15:0] status);
    int poll;

    status = 16'h0001;
    for (poll = 0; poll < limit_polls && (status[0] || !status[1]); poll++) begin
      repeat (16) @(posedge rclk);
      ring_read(ADDRESS_BIST, status);
    end
    if (status[0] || !status[1]) begin
      fail($sformatf("BIST did not finish, status %h", status));
    end
  endtask

  // Wait for a held stream to stop before its beat
  task automatic wait_held(input logic on_memory, input int tag, input int position);
    int wait_start;
    logic held;

    wait_start = cycle;
    held = 1'b0;
    while (!held && cycle - wait_start < 3000) begin
      @(negedge mclk);
      if (on_memory) begin
        held = mr_pending.size() > 0 && int'(mr_pending[0].tag) == tag && mr_beat == position && !mr_valid;
      end else begin
        held = hw_pending.size() > 0 && int'(hw_pending[0].tag) == tag && hw_beat == position && !hw_valid;
      end
    end
    if (!held) begin
      fail($sformatf("stream did not reach beat %0d of line %h", position, tag));
    end
  endtask

  // BIST requested while a line waits at one beat position
  task automatic pin_bist(input logic on_memory, input int line_beats, input int position);
    logic [15:0] status;
    int tag;
    int beats;
    int wait_start;
    int last_beat_cycle;
    int index;
    int early;
    string stream;

    // Lines in flight on both streams, then the line to hold
    stream = on_memory ? "mr_" : "hw_";
    feed_traffic(6);
    if (!on_memory) begin
      host(SHAPE_POOL, line_beats);
    end else if (line_beats == 1) begin
      memory(SHAPE_DIRECTED, 1, -1, 0);
    end else if (line_beats == 2) begin
      memory(SHAPE_DIRECTED, 9, -1, 0);
    end else begin
      memory_stored(SHAPE_RAW, '0, 3);
    end
    while (requests.size() > 0) begin
      @(posedge mclk);
    end
    if (on_memory) begin
      tag = mr_tag_next - 1;
      beats = int'(mr_pending[mr_pending.size()-1].beats);
      mr_pause_tag = tag;
      mr_pause_beat = position;
      memory(SHAPE_POOL, 0, -1, 0);
    end else begin
      tag = hw_tag_next - 1;
      beats = int'(hw_pending[hw_pending.size()-1].beats);
      hw_pause_tag = tag;
      hw_pause_beat = position;
      host(SHAPE_BARELY, 3);
    end
    if (beats != line_beats) begin
      fail($sformatf("held %s line has beats %0d, not %0d", stream, beats, line_beats));
    end

    // Stop after the first beats, then request BIST
    wait_held(on_memory, tag, position);
    $display("BIST requested with %s line %h of %0d beats held after %0d beats", stream, tag, beats + 1, position);
    ring_write(ADDRESS_BIST, 16'h0001);
    repeat (REQUEST_WAIT_RCLK) @(posedge rclk);
    @(negedge mclk);

    // The other stream takes no new line, and the run waits for the held line
    checks++;
    if (on_memory ? (hw_beat == 0 && hw_ready !== 1'b0) : (mr_beat == 0 && mr_ready !== 1'b0)) begin
      fail($sformatf("ready high for a new line while BIST waits for the %s line", stream));
    end
    ring_read(ADDRESS_BIST, status);
    if (!status[0]) begin
      fail($sformatf("BIST not busy while the %s line is held, status %h", stream, status));
    end

    // Offer a line on the other stream too
    if (on_memory) begin
      host(SHAPE_POOL, 3);
    end else begin
      memory(SHAPE_POOL, 0, -1, 0);
    end

    // Offer the rest of the held line
    hw_pause_tag = -1;
    mr_pause_tag = -1;
    wait_start = cycle;
    while (cycle - wait_start < 400
           && (on_memory ? (mr_pending.size() > 0 && int'(mr_pending[0].tag) == tag)
                         : (hw_pending.size() > 0 && int'(hw_pending[0].tag) == tag))) begin
      @(negedge mclk);
    end
    last_beat_cycle = cycle;
    first_beat_cycles.delete();
    if (cycle - wait_start >= 400) begin
      fail($sformatf("rest of the held %s line not taken", stream));
    end

    // The run finishes, and new lines wait for it
    wait_bist(40, status);
    checks++;
    if (status[2] || status[15:8] != 8'd0) begin
      fail($sformatf("BIST failed after the held %s line, status %h", stream, status));
    end
    early = 0;
    for (index = 0; index < first_beat_cycles.size(); index++) begin
      if (first_beat_cycles[index] - last_beat_cycle < MARCH_MIN_CYCLES) begin
        early++;
      end
    end
    if (early > 0) begin
      fail($sformatf("%0d lines taken within %0d cycles of the held %s line's last beat", early, MARCH_MIN_CYCLES,
                     stream));
    end

    // Every line leaves intact and traffic goes on
    drain(8000);
    feed_traffic(8);
    drain(4000);
  endtask

  task automatic run_bist_traffic();
    int run;
    int line_beats;
    int position;
    logic [15:0] status;

    // Each beat position of host and memory lines of two, three and four beats
    for (line_beats = 1; line_beats < 4; line_beats++) begin
      for (position = 1; position <= line_beats; position++) begin
        pin_bist(1'b0, line_beats, position);
        pin_bist(1'b1, line_beats, position);
      end
    end

    for (run = 0; run < 6; run++) begin
      feed_traffic(40);
      repeat (50 + 7 * run + $urandom_range(0, 12)) @(posedge mclk);
      hw_ready_low_longest = 0;
      ring_write(ADDRESS_BIST, 16'h0001);
      wait_bist(40, status);
      $display("BIST run %0d during traffic: status %h, host readies low for %0d cycles", run, status,
               hw_ready_low_longest);
      checks++;
      if (status[2] || status[15:8] != 8'd0) begin
        fail($sformatf("BIST failed during traffic, status %h", status));
      end
      if (hw_ready_low_longest < 640) begin
        fail("readies did not stay low while BIST ran");
      end
      drain(8000);
    end
  endtask

  // March C- over macros that each hold a stuck-at-1 bit (+ram_fault)
  // The run starts once a line held by a stalled output has drained, so
  // each attempt ends at a new phase of the register copy loop, and the
  // status is read back to back: fail must come together with done
  task automatic run_march_fault();
    logic [15:0] status;
    int attempt;
    int poll;

    for (attempt = 0; attempt < 12; attempt++) begin
      pulse_mclk_reset(5);
      wait_ready(2000);
      repeat (24) @(posedge rclk);
      expect_register(ADDRESS_BIST, 16'h0000, "BIST after mclk reset");
      feed_traffic(1);
      stall_until = cycle + 60 + 5 * attempt;
      ring_write(ADDRESS_BIST, 16'h0001);
      status = 16'h0001;
      for (poll = 0; poll < 400 && !status[1]; poll++) begin
        ring_read(ADDRESS_BIST, status);
        checks++;
        if (!status[1] && status[15:2] != 14'd0) begin
          fail($sformatf("BIST status %h shows a fail before done", status));
        end
      end
      $display("March C- with a stuck bit, run %0d: status %h after %0d reads", attempt, status, poll);
      stall_until = 0;
      checks++;
      if (status != 16'hff06) begin
        fail($sformatf("March C- over faulty macros gave status %h, not ff06", status));
      end
    end

    // Fail and the mask hold until a reset
    repeat (40) @(posedge rclk);
    expect_register(ADDRESS_BIST, 16'hff06, "BIST after a failed run");
    pulse_mclk_reset(5);
    wait_ready(2000);
    repeat (24) @(posedge rclk);
    expect_register(ADDRESS_BIST, 16'h0000, "BIST after mclk reset");
  endtask

  task automatic run_march();
    logic [15:0] status;
    int wait_start;

    feed_traffic(8);
    drain(3000);
    hw_ready_low_longest = 0;
    ring_write(ADDRESS_BIST, 16'h0001);
    ring_read(ADDRESS_BIST, status);
    if (!status[0]) begin
      fail($sformatf("BIST not busy after request, status %h", status));
    end

    // A second request while busy is ignored
    ring_write(ADDRESS_BIST, 16'h0001);
    wait_bist(40, status);
    $display("March C- status %h, fail %0d, fail mask %h, readies low for %0d cycles", status, status[2],
             status[15:8], hw_ready_low_longest);
    checks++;
    if (status[2] || status[15:8] != 8'd0 || status[7:3] != 5'd0) begin
      fail($sformatf("March C- failed, status %h", status));
    end
    if (hw_ready_low_longest < 640) begin
      fail("readies did not stay low while BIST ran");
    end
    repeat (40) @(posedge rclk);
    expect_register(ADDRESS_BIST, 16'h0002, "BIST after run");

    // Buffers work after the run
    feed_traffic(24);
    drain(4000);

    // An mclk reset clears done
    pulse_mclk_reset(5);
    wait_ready(2000);
    repeat (24) @(posedge rclk);
    expect_register(ADDRESS_BIST, 16'h0000, "BIST after mclk reset");

    // A run under way finishes across a ring reset
    ring_write(ADDRESS_BIST, 16'h0001);
    repeat (60) @(posedge mclk);
    wait_start = cycle;
    while (hw_ready !== 1'b0 && cycle - wait_start < 200) begin
      @(posedge mclk);
    end
    repeat (100) @(posedge mclk);
    #1.3;
    rrst_n = 1'b0;
    repeat (3) @(posedge rclk);
    #2.1;
    rrst_n = 1'b1;
    wait_ready(4000);
    repeat (24) @(posedge rclk);
    ring_read(ADDRESS_BIST, status);
    $display("BIST status %h after a ring reset during the run", status);
    if (status[0] || status[2] || status[15:8] != 8'd0) begin
      fail($sformatf("BIST status %h after a ring reset during the run", status));
    end
    expect_register(ADDRESS_CTRL, 16'h0002, "CTRL after ring reset");
    feed_traffic(16);
    drain(4000);
  endtask

  task automatic run_backpressure();
    int phase;

    hw_gap_percent = 20;
    mr_gap_percent = 20;
    for (phase = 0; phase < 6; phase++) begin
      hr_ready_percent = (phase % 2 == 0) ? 60 : 95;
      mw_ready_percent = (phase % 3 == 0) ? 50 : 90;
      feed_traffic(30);
      repeat (100) @(posedge mclk);

      // Long stall so that the buffers fill
      if (phase == 2) begin
        stall_until = cycle + 400;
        feed_traffic(40);
      end
      repeat (200) @(posedge mclk);
    end
    hr_ready_percent = 100;
    mw_ready_percent = 100;
    drain(20000);

    // Sparse beats, so that the lane waits inside a line
    hw_gap_percent = 75;
    mr_gap_percent = 75;
    feed_traffic(24);
    drain(8000);
    for (phase = 0; phase < 12; phase++) begin
      host(SHAPE_HAZARD, 3);
      memory(SHAPE_HAZARD, 0, -1, 0);
      memory(SHAPE_DIRECTED, phase, -1, 0);
    end
    hr_ready_percent = 70;
    mw_ready_percent = 70;
    drain(8000);
  endtask

  // Watchdog
  initial begin
    #400000;
    $display("ERROR watchdog at %0.3f ns, mclk cycle %0d", $realtime, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    errors = 0;
    checks = 0;
    cycle = 0;
    rcycle = 0;
    checks_on = 1'b0;
    waiting_ready = 1'b0;
    hw_gap_percent = 0;
    mr_gap_percent = 0;
    hr_ready_percent = 100;
    mw_ready_percent = 100;
    stall_until = 0;
    limit_now = 2;
    limit_alt = 2;
    alt_from_cycle = 0;
    alt_until_cycle = -1;
    hw_beat = 0;
    mr_beat = 0;
    mw_beat = 0;
    hr_beat = 0;
    hw_tag_next = 32'h1000;
    mr_tag_next = 32'h8000;
    hw_lines_taken = 0;
    mr_lines_taken = 0;
    mw_lines_seen = 0;
    hr_lines_seen = 0;
    hw_aborted = 0;
    mr_aborted = 0;
    hw_pause_tag = -1;
    hw_pause_beat = -1;
    mr_pause_tag = -1;
    mr_pause_beat = -1;
    hw_in_reset = 1'b1;
    mr_in_reset = 1'b1;
    hw_reset_beat = -1;
    mr_reset_beat = -1;
    mrst_low_edges = 0;
    since_release = 0;
    hw_ready_low_run = 0;
    hw_ready_low_longest = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("run %s, mclk period %0.3f ns", test_name, period_ns);

    power_up();

    case (test_name)
      "workload": run_workload();
      "raw": run_raw();
      "latency": run_latency();
      "codes": run_codes();
      "errors": run_errors();
      "mreset": run_mreset();
      "rreset": run_rreset();
      "ring": run_ring();
      "bist_traffic": run_bist_traffic();
      "march": run_march();
      "march_fault": run_march_fault();
      "backpressure": run_backpressure();
      default: fail({"unknown test ", test_name});
    endcase

    // Nothing left over
    repeat (20) @(posedge mclk);
    if (mw_expected.size() != 0 || hr_expected.size() != 0) begin
      fail("lines still expected at the end");
    end
    $display("host lines %0d (%0d cut by reset), memory lines %0d (%0d cut by reset)", hw_lines_taken, hw_aborted,
             mr_lines_taken, mr_aborted);
    $display("write lines checked %0d, read lines checked %0d, checks %0d", mw_lines_seen, hr_lines_seen, checks);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
