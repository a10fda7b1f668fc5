// Compression lane testbench
`timescale 1ns / 1ps

module lce_tb;

  import lce_model_pkg::*;

  // Register addresses
  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_BIST = 8'h01;
  localparam logic [7:0] ADDRESS_RAW_LINES = 8'h02;
  localparam logic [7:0] ADDRESS_POISONED_LINES = 8'h03;
  localparam logic [7:0] ADDRESS_UNKNOWN = 8'h5a;

  // Spec figures
  localparam int DEPTH = 16;
  // Ring words lost after rrst_n rises, for a release half a cycle away from the edge
  localparam int RING_LOST_CYCLES = 1;
  localparam int COPY_MIN_CYCLES = 6;
  localparam int RESET_SETTLE_CYCLES = 4;
  localparam int MARCH_MIN_CYCLES = 6 * 128;
  localparam int REQUEST_WAIT_RCLK = 60;
  localparam real RCLK_PERIOD = 8.0;

  // A counter read returns the count at an mclk edge no more than COUNT_LAG_RCLK rclk cycles before the read's header.
  // After a reset of either domain alone, the copies recover within the rclk cycles below.
  localparam int COUNT_LAG_RCLK = 8;
  localparam int COUNT_MRESET_RCLK = 11;
  localparam int COUNT_RRESET_RCLK = 10;
  localparam int COUNT_WRAP = 65536;

  // mclk cycles that the lane waits after mrst before it asks for a copy of the registers
  localparam int RESTART_WAIT_CYCLES = 40;

  // Longest run of cycles with hw_ready or mr_ready low inside a line
  localparam int READY_LOW_IN_LINE_CYCLES = 1;

  // Lines in each buffer, and those that each direction holds once four-beat lines have filled it with its output
  // stalled
  localparam int BUFFER_LINES = 32;
  localparam int HELD_WRITE_LINES = 65;
  localparam int HELD_READ_LINES = 65;

  // Four-beat lines that leave one slot free, and the raw lines that lead a fill
  localparam int LAST_SLOT_FILL_LINES = 64;
  localparam int FILL_LEAD_LINES = 40;

  // Entries that a line of bad indexes reads, one from each group of a raw line
  localparam int STALE_INDEXES [4] = '{15, 11, 7, 3};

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
    logic [511:0] lane_data;
    logic [15:0] lane_known;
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
  int poisoned_checks;

  // Clock counters
  int cycle;
  int rcycle;

  // Line counters as the lane should hold them, and what their reads showed
  line_counts counts = new();
  logic counts_cleared;
  realtime mrst_fall_time;
  realtime mrst_rise_time;
  realtime rrst_fall_time;
  realtime rrst_rise_time;
  realtime ring_header_time;
  int count_reads;
  real count_lag_worst;
  real count_lag_best;
  realtime read_times[$];
  logic [15:0] read_values[$];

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
  int mw_pause_tag;
  int hr_pause_tag;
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

  // Decoder dictionary as the lane keeps it across lines
  logic [511:0] dictionary;
  logic [15:0] dictionary_known;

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

  // Line watch on the inbound streams
  int hw_watch_position;
  int hw_watch_last;
  logic [15:0] hw_watch_tag;
  int hw_watch_run;
  int hw_watch_from;
  int hw_watch_longest;
  int hw_refused;
  int hw_taken_cycle;
  int mr_watch_position;
  int mr_watch_last;
  logic [15:0] mr_watch_tag;
  int mr_watch_run;
  int mr_watch_from;
  int mr_watch_longest;
  int mr_refused;
  int mr_taken_cycle;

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
        rebuild_line_kept(entry.data, entry.beats, DEPTH, dictionary, dictionary_known, expect_line.lane_data,
                          expect_line.lane_known);
        for (position = 0; position < 16; position++) begin
          if (!expect_line.poison[position / 4]
              && (!expect_line.lane_known[position]
                  || line_word(expect_line.lane_data, position) != line_word(expect_line.data, position))) begin
            fail($sformatf("models differ on word %0d of memory line %h", position, entry.tag));
          end
        end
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
          counts.count($realtime + 1.5 * period_ns, mw_line_beats == 2'd3, 1'b0);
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

      mw_ready <= (cycle >= stall_until) && !(mw_pause_tag >= 0 && mw_line_tag == 16'(mw_pause_tag) && mw_beat == 3)
                  && ($urandom_range(0, 99) < mw_ready_percent);
    end
  end

  // Host read neighbour
  always @(posedge mclk) begin
    read_expect_t expect_line;
    int beat;
    int position;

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
          counts.count($realtime + 1.5 * period_ns, 1'b0, hr_poison_collect[3]);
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

            // Check poisoned words where the lane's value is known
            // The specification leaves this data open, but the lane's words are exact where the codes lie inside the
            // stated beats and the entries read are known, so they are checked there and no output bit goes unseen.
            for (position = 0; position < 16; position++) begin
              if (expect_line.poison[position / 4] && expect_line.lane_known[position]) begin
                poisoned_checks++;
                if (line_word(hr_collect, position) != line_word(expect_line.lane_data, position)) begin
                  fail($sformatf("hr_ line tag %h poisoned word %0d %h, expected %h from the kept dictionary",
                                 hr_line_tag, position, line_word(hr_collect, position),
                                 line_word(expect_line.lane_data, position)));
                end
              end
            end
          end
          hr_beat = 0;
        end else begin
          hr_beat++;
        end
      end

      hr_ready <= (cycle >= stall_until) && !(hr_pause_tag >= 0 && hr_line_tag == 16'(hr_pause_tag) && hr_beat == 3)
                  && ($urandom_range(0, 99) < hr_ready_percent);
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

  // Close a run of ready low inside a line
  task automatic close_watch(input string name, input logic [15:0] tag, input int position, inout int run,
                             input int from);
    if (run > READY_LOW_IN_LINE_CYCLES) begin
      $display("%s_ready low for %0d cycles inside line %h before beat %0d, mclk cycles %0d to %0d", name, run, tag,
               position, from, from + run - 1);
    end
    run = 0;
  endtask

  // Follow one inbound stream's lines and time ready inside them
  // A line runs from the edge after its first beat to the edge that takes its last beat, with beats counted from
  // the last reset.
  task automatic watch_line(input string name, input logic valid, input logic ready, input logic [1:0] beats,
                            input logic [15:0] tag, inout int position, inout int last, inout logic [15:0] line_tag,
                            inout int run, inout int from, inout int longest, inout int refused,
                            inout int taken_cycle);
    if (position != 0 && ready !== 1'b1) begin
      if (run == 0) begin
        from = cycle;
      end
      run++;
      if (run > longest) begin
        longest = run;
      end
      if (run == READY_LOW_IN_LINE_CYCLES + 1) begin
        fail($sformatf("%s_ready low for more than %0d cycle inside line %h, from mclk cycle %0d before beat %0d",
                       name, READY_LOW_IN_LINE_CYCLES, line_tag, from, position));
      end
    end else begin
      close_watch(name, line_tag, position, run, from);
    end

    if (valid === 1'b1 && ready !== 1'b1) begin
      refused++;
    end
    if (valid === 1'b1 && ready === 1'b1) begin
      taken_cycle = cycle;
      if (position == 0) begin
        last = int'(beats);
        line_tag = tag;
      end
      if (position == last) begin
        position = 0;
      end else begin
        position++;
      end
    end
  endtask

  // Ready inside a line on hw_ and mr_
  // A reset abandons the line, so the position starts again at its first beat.
  always @(posedge mclk) begin
    if (!mrst_n) begin
      close_watch("hw", hw_watch_tag, hw_watch_position, hw_watch_run, hw_watch_from);
      close_watch("mr", mr_watch_tag, mr_watch_position, mr_watch_run, mr_watch_from);
      hw_watch_position = 0;
      mr_watch_position = 0;
    end else begin
      watch_line("hw", hw_valid, hw_ready, hw_beats, hw_tag, hw_watch_position, hw_watch_last, hw_watch_tag,
                 hw_watch_run, hw_watch_from, hw_watch_longest, hw_refused, hw_taken_cycle);
      watch_line("mr", mr_valid, mr_ready, mr_beats, mr_tag, mr_watch_position, mr_watch_last, mr_watch_tag,
                 mr_watch_run, mr_watch_from, mr_watch_longest, mr_refused, mr_taken_cycle);
    end
  end

  // Clear the line counts as the lane does
  // A line counts from the second mclk edge after its last beat, the first edge at which the copy can take it. A
  // reset clears the counts from the second edge after the first one that sees mrst_n low, once the reset has passed
  // its synchronizer. The model's values change half a cycle before those edges.
  always @(posedge mclk) begin
    if (mrst_n === 1'b0) begin
      if (!counts_cleared) begin
        counts.clear($realtime + 1.5 * period_ns);
        counts_cleared = 1'b1;
      end
    end else begin
      counts_cleared = 1'b0;
    end
    counts.forget($realtime - 20000.0);
  end

  // Reset times for the copies' recovery
  always @(negedge mrst_n) begin
    mrst_fall_time = $realtime;
  end

  always @(posedge mrst_n) begin
    mrst_rise_time = $realtime;
  end

  always @(negedge rrst_n) begin
    rrst_fall_time = $realtime;
  end

  always @(posedge rrst_n) begin
    rrst_rise_time = $realtime;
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

    // Forget the dictionary, which lines cut by the reset leave unknown
    dictionary_known = '0;
    for (int index = 0; index < mr_expect_pending.size(); index++) begin
      mr_expect_pending[index].lane_known = '0;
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
    ring_header_time = $realtime + RCLK_PERIOD / 2.0;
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

  // Check a counter read against the model
  // A read returns the counter's value at an mclk edge from COUNT_LAG_RCLK rclk cycles before the edge that samples
  // its header to the edge that samples its data word. Until the first new copy after mrst_n alone, it can still
  // return the copy from before the reset, and until the second capture after rrst_n alone it can read 0.
  task automatic check_count(input logic [7:0] address, input logic [15:0] value, input realtime header_time);
    realtime data_time;
    realtime low;
    realtime latest;
    logic mclk_recovering;
    logic ring_recovering;
    real lag;
    string name;

    name = (address == ADDRESS_RAW_LINES) ? "RAW_LINES" : "POISONED_LINES";
    data_time = header_time + RCLK_PERIOD;
    low = header_time - COUNT_LAG_RCLK * RCLK_PERIOD;
    mclk_recovering = mrst_fall_time < data_time
                      && (mrst_rise_time < mrst_fall_time
                          || data_time < mrst_rise_time + COUNT_MRESET_RCLK * RCLK_PERIOD);
    ring_recovering = rrst_fall_time < data_time
                      && (rrst_rise_time < rrst_fall_time
                          || data_time < rrst_rise_time + COUNT_RRESET_RCLK * RCLK_PERIOD);
    if (mclk_recovering && mrst_fall_time - COUNT_LAG_RCLK * RCLK_PERIOD < low) begin
      low = mrst_fall_time - COUNT_LAG_RCLK * RCLK_PERIOD;
    end

    latest = counts.held(address == ADDRESS_POISONED_LINES, value, low, data_time);
    checks++;
    count_reads++;
    if (latest < 0.0 && !(ring_recovering && value == 16'd0)) begin
      fail($sformatf("%s reads %0d, a value the model did not hold from %0.3f ns to %0.3f ns (now %0d)", name,
                     value, low, data_time, (address == ADDRESS_RAW_LINES) ? counts.raw : counts.poisoned));
    end else if (!mclk_recovering && !ring_recovering) begin
      lag = (header_time - latest) / RCLK_PERIOD;
      if (lag > count_lag_worst) begin
        count_lag_worst = lag;
      end
      if (lag < count_lag_best) begin
        count_lag_best = lag;
      end
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [15:0] header_out;

    ring_frame(1'b0, 1'b0, 0, address, 16'hdead, header_out, value);
    if (header_out != {2'b01, 6'd0, address}) begin
      fail($sformatf("ring read %h: header %h", address, header_out));
    end
    if (address == ADDRESS_RAW_LINES || address == ADDRESS_POISONED_LINES) begin
      check_count(address, value, ring_header_time);
    end
  endtask

  // Read line counters in frames back to back, with idle cycles between frames and more after the first
  // Each header is driven half an rclk cycle before the edge that samples it.
  task automatic read_counts(input logic [7:0] addresses[$], input int gap, input int first_gap);
    realtime header_times[$];
    logic [15:0] header_expected;
    int frame;
    int index;

    ring_words.delete();
    ring_word_cycles.delete();
    read_times.delete();
    read_values.delete();
    for (frame = 0; frame < addresses.size(); frame++) begin
      @(negedge rclk);
      ring_in_valid = 1'b1;
      ring_in = {2'b00, 6'd0, addresses[frame]};
      header_times.push_back($realtime + RCLK_PERIOD / 2.0);
      @(negedge rclk);
      ring_in = 16'hdead;
      for (index = 0; index < gap + ((frame == 0) ? first_gap : 0); index++) begin
        @(negedge rclk);
        ring_in_valid = 1'b0;
        ring_in = 16'($urandom);
      end
    end
    @(negedge rclk);
    ring_in_valid = 1'b0;
    ring_in = 16'($urandom);
    repeat (4) @(posedge rclk);

    // Check each answer
    if (ring_words.size() != 2 * addresses.size()) begin
      fail($sformatf("%0d counter reads gave %0d words", addresses.size(), ring_words.size()));
      return;
    end
    for (frame = 0; frame < addresses.size(); frame++) begin
      header_expected = {2'b01, 6'd0, addresses[frame]};
      if (ring_words[2*frame] != header_expected) begin
        fail($sformatf("counter read %h: header %h", addresses[frame], ring_words[2*frame]));
      end
      check_count(addresses[frame], ring_words[2*frame+1], header_times[frame]);
      read_times.push_back(header_times[frame] + RCLK_PERIOD);
      read_values.push_back(ring_words[2*frame+1]);
    end
  endtask

  // Read both counters after the lane has been idle, when they must hold the model's counts
  task automatic expect_counts(input string label);
    logic [15:0] raw;
    logic [15:0] poisoned;

    repeat (2 * COUNT_LAG_RCLK) @(posedge rclk);
    ring_read(ADDRESS_RAW_LINES, raw);
    ring_read(ADDRESS_POISONED_LINES, poisoned);
    checks++;
    if (raw != counts.raw || poisoned != counts.poisoned) begin
      fail($sformatf("%s: RAW_LINES %0d, POISONED_LINES %0d, expected %0d and %0d", label, raw, poisoned, counts.raw,
                     counts.poisoned));
    end
    $display("%s: RAW_LINES %0d, POISONED_LINES %0d", label, raw, poisoned);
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
    logic [511:0] stale_line;
    logic [511:0] raw_line;
    int offset;
    int count;
    int tag;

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

    // Bad indexes into entries left by earlier lines
    stream = '0;
    offset = 0;
    for (count = 0; count < 4; count++) begin
      put_code(stream, offset, int'(lce_pkg::CODE_FULL), STALE_INDEXES[count], 0);
    end
    stale_line = stream[511:0];

    // Hold a raw line before beat 2, so that the decoder idles between its groups 1 and 2
    for (count = 0; count < 16; count++) begin
      raw_line[32*count +: 32] = 32'hc0de0100 + 32'(count);
    end
    tag = mr_tag_next;
    mr_pause_tag = tag;
    mr_pause_beat = 2;
    memory_stored(SHAPE_GIVEN, raw_line, 3);
    wait_held(1'b1, tag, 2);
    repeat (20) @(posedge mclk);
    checks++;
    if (hr_expected.size() != 1 || mr_beat != 2) begin
      fail($sformatf("raw line %h not held at beat 2", tag));
    end
    $display("raw line %h held before beat 2", tag);
    mr_pause_tag = -1;

    // Read the raw line's entries, then those that a line of four pushes leaves
    memory_stored(SHAPE_GIVEN, stale_line, 0);
    memory(SHAPE_DIRECTED, 12, -1, 0);
    memory_stored(SHAPE_GIVEN, stale_line, 0);
    drain(2000);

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

    // Unknown address, then a write to 0x02, an unknown address until RAW_LINES took it as read-only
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

  // Memory line that packs into the given beats at limit 2, or a raw line for 3
  task automatic memory_beats(input int beats);
    logic [511:0] line;
    logic [511:0] packed_line;
    logic [1:0] packed_beats;
    int length_bits;
    int attempt;
    int position;

    if (beats == 3) begin
      memory_stored(SHAPE_RAW, '0, 3);
      return;
    end

    // Draw until the length fits, with the last words cleared for a one-beat line
    for (attempt = 0; attempt < 400; attempt++) begin
      line = make_line((beats == 2) ? SHAPE_BARELY : SHAPE_SMALL);
      if (beats == 0) begin
        for (position = $urandom_range(3, 12); position < 16; position++) begin
          line[32*position +: 32] = 32'd0;
        end
      end
      compress_line(line, DEPTH, 2, packed_line, packed_beats, length_bits);
      if (int'(packed_beats) == beats) begin
        break;
      end
    end
    if (int'(packed_beats) != beats) begin
      fail($sformatf("no memory line of %0d beats drawn", beats + 1));
    end
    requests.push_back('{memory: 1'b1, stored: 1'b0, shape: SHAPE_GIVEN, number: 0, beats: -1, flips: 0,
                         line: line});
  endtask

  // Wait until a stream has taken a given count of lines since a start
  task automatic wait_taken(input logic on_memory, input int count, input int limit_cycles, output int taken);
    int wait_start;

    wait_start = cycle;
    do begin
      @(negedge mclk);
      taken = on_memory ? mr_lines_taken : hw_lines_taken;
    end while (taken < count && cycle - wait_start < limit_cycles);
  endtask

  // Stall one direction's output, fill it with four-beat lines, then offer a short line for the last slot and a
  // four-beat line right behind it
  // The short line must be taken, and the four-beat line either waits whole at its first beat or is taken whole
  // while the output stays stalled.
  task automatic last_slot(input logic on_memory, input int short_beats);
    string stream;
    int base;
    int refused_before;
    int taken;
    int short_cycle;
    int position;
    int held;
    logic [15:0] next_tag;
    string outcome;
    int index;

    stream = on_memory ? "mr_" : "hw_";
    if (on_memory) begin
      hr_ready_percent = 0;
      mr_gap_percent = 0;
    end else begin
      mw_ready_percent = 0;
      hw_gap_percent = 0;
    end
    base = on_memory ? mr_lines_taken : hw_lines_taken;
    refused_before = on_memory ? mr_refused : hw_refused;

    // Fill with four-beat lines back to back, raw where they leave the lane first
    for (index = 0; index < LAST_SLOT_FILL_LINES; index++) begin
      if (on_memory) begin
        memory_stored(SHAPE_RAW, '0, 3);
      end else begin
        host((index < FILL_LEAD_LINES || index % 4 == 3) ? SHAPE_RAW : SHAPE_POOL, 3);
      end
    end
    wait_taken(on_memory, base + LAST_SLOT_FILL_LINES, 4 * LAST_SLOT_FILL_LINES + 40, taken);
    checks++;
    if (taken != base + LAST_SLOT_FILL_LINES) begin
      fail($sformatf("%s took %0d of %0d four-beat lines with the output stalled", stream, taken - base,
                     LAST_SLOT_FILL_LINES));
    end
    if ((on_memory ? mr_refused : hw_refused) != refused_before) begin
      fail($sformatf("%sready low at %0d edges with a beat offered while %0d four-beat lines filled the lane",
                     stream, (on_memory ? mr_refused : hw_refused) - refused_before, LAST_SLOT_FILL_LINES));
    end
    repeat (200) @(posedge mclk);

    // Short line, then a four-beat line in the next cycle
    if (on_memory) begin
      memory_beats(short_beats);
      memory_stored(SHAPE_RAW, '0, 3);
    end else begin
      host(SHAPE_POOL, short_beats);
      host(SHAPE_BARELY, 3);
    end
    wait_taken(on_memory, base + LAST_SLOT_FILL_LINES + 1, 40, taken);
    short_cycle = (on_memory ? mr_taken_cycle : hw_taken_cycle);
    checks++;
    if (taken != base + LAST_SLOT_FILL_LINES + 1) begin
      fail($sformatf("%s %0d-beat line not taken into the last slot after %0d lines", stream, short_beats + 1,
                     LAST_SLOT_FILL_LINES));
    end

    // Hold the output and look at the four-beat line
    repeat (300) @(negedge mclk);
    taken = (on_memory ? mr_lines_taken : hw_lines_taken) - base;
    position = on_memory ? mr_beat : hw_beat;
    held = on_memory ? hr_expected.size() : mw_expected.size();
    next_tag = on_memory ? 16'(mr_tag_next - 1) : 16'(hw_tag_next - 1);
    checks++;
    if (position != 0) begin
      outcome = $sformatf("taken in part, %0d of 4 beats", position);
      fail($sformatf("%s line %h taken in part: %0d of 4 beats, %sready low inside it since mclk cycle %0d", stream,
                     next_tag, position, stream, (on_memory ? mr_taken_cycle : hw_taken_cycle) + 1));
    end else if (taken == LAST_SLOT_FILL_LINES + 1) begin
      outcome = "waits at its first beat";
    end else if (taken == LAST_SLOT_FILL_LINES + 2) begin
      outcome = "taken whole";
    end else begin
      outcome = $sformatf("with %0d lines taken", taken);
      fail($sformatf("%s took %0d lines, not %0d or %0d", stream, taken, LAST_SLOT_FILL_LINES + 1,
                     LAST_SLOT_FILL_LINES + 2));
    end
    $display("%s last slot: %0d-beat line taken at mclk cycle %0d, line %h %s, %0d lines held", stream,
             short_beats + 1, short_cycle, next_tag, outcome, held);

    // Release the output and check every line
    hr_ready_percent = 100;
    mw_ready_percent = 100;
    drain(6000);
  endtask

  task automatic run_last_slot_write();
    int short_beats;

    begin_test("last_slot_write");
    for (short_beats = 0; short_beats < 3; short_beats++) begin
      last_slot(1'b0, short_beats);
    end
  endtask

  task automatic run_last_slot_read();
    int short_beats;

    begin_test("last_slot_read");
    for (short_beats = 0; short_beats < 3; short_beats++) begin
      last_slot(1'b1, short_beats);
    end
  endtask

  // Run each line length alone at full rate in both directions, with both outputs always ready
  // Lines of every length must leave at one every four cycles in each direction. A short line can leave up to two
  // cycles before or after its place on that grid, so the window's two ends may add four cycles in all.
  function automatic logic over_rate(input int starts[$], input int skip);
    int lines;

    lines = starts.size() - 1 - skip;
    return starts[starts.size()-1] - starts[skip] > 4 * lines + 4;
  endfunction

  task automatic run_line_rates();
    int beats;
    int count;
    real write_figure;
    real read_figure;

    begin_test("line_rates");
    hw_gap_percent = 0;
    mr_gap_percent = 0;
    hr_ready_percent = 100;
    mw_ready_percent = 100;
    for (beats = 0; beats < 4; beats++) begin
      mw_starts.delete();
      hr_starts.delete();
      for (count = 0; count < 120; count++) begin
        host((beats == 3) ? SHAPE_BARELY : SHAPE_SMALL, beats);
        memory_beats(beats);
      end
      drain(20000);
      write_figure = interval(mw_starts, 16);
      read_figure = interval(hr_starts, 16);
      $display("line rates: %0d-beat lines at %0.3f write and %0.3f read cycles per line", beats + 1, write_figure,
               read_figure);
      if (write_figure < 0.0 || read_figure < 0.0) begin
        fail($sformatf("too few %0d-beat lines for the rates", beats + 1));
      end else if (over_rate(mw_starts, 16) || over_rate(hr_starts, 16)) begin
        fail($sformatf("%0d-beat lines at %0.3f write and %0.3f read cycles per line, over 4", beats + 1,
                       write_figure, read_figure));
      end
    end
  endtask

  // Fill both directions at full rate with lines of one to four beats while both outputs stall
  // Every round but the last leads with raw lines, which have moved past the input buffers by the time the inputs
  // stop, so the lines held do not depend on the mix and are checked exactly. The last round mixes lengths from its
  // first line and must hold at least two full buffers.
  task automatic run_mixed_fill();
    int round;
    int index;
    int host_beats;
    int memory_line_beats;
    int fill_start;
    int host_held;
    int memory_held;
    logic exact;

    begin_test("mixed_fill");
    hw_gap_percent = 0;
    mr_gap_percent = 0;
    for (round = 0; round < 8; round++) begin
      mw_ready_percent = 0;
      hr_ready_percent = 0;
      exact = round < 7;
      for (index = 0; index < 100; index++) begin
        case (round)
          1: host_beats = 0;
          2: host_beats = 1;
          3: host_beats = 2;
          4: host_beats = (index % 2 == 0) ? 0 : 3;
          default: host_beats = $urandom_range(0, 3);
        endcase
        memory_line_beats = (round >= 1 && round <= 4) ? host_beats : $urandom_range(0, 3);
        if (exact && index < FILL_LEAD_LINES) begin
          host(SHAPE_RAW, 3);
          memory_beats(3);
        end else begin
          host((index % 3 == 0) ? SHAPE_BARELY : SHAPE_POOL, host_beats);
          memory_beats(memory_line_beats);
        end
      end

      // Wait until both inputs have taken beats and then neither has taken one for a while
      fill_start = cycle;
      do begin
        @(negedge mclk);
      end while ((hw_taken_cycle <= fill_start || mr_taken_cycle <= fill_start || cycle - hw_taken_cycle < 100
                  || cycle - mr_taken_cycle < 100)
                 && cycle - fill_start < 4000);
      host_held = mw_expected.size();
      memory_held = hr_expected.size();
      $display("mixed fill %0d: inputs stopped at mclk cycles %0d and %0d, %0d write and %0d read lines held", round,
               hw_taken_cycle, mr_taken_cycle, host_held, memory_held);
      checks++;
      if (hw_beat != 0 || mr_beat != 0) begin
        fail($sformatf("mixed fill %0d: stopped inside a line, hw_ beat %0d of line %h, mr_ beat %0d of line %h",
                       round, hw_beat, hw_pending[0].tag, mr_beat, mr_pending[0].tag));
      end
      if (exact && (host_held != HELD_WRITE_LINES || memory_held != HELD_READ_LINES)) begin
        fail($sformatf("mixed fill %0d: %0d write and %0d read lines held, expected %0d and %0d", round, host_held,
                       memory_held, HELD_WRITE_LINES, HELD_READ_LINES));
      end
      if (!exact && (host_held < 2 * BUFFER_LINES || memory_held < 2 * BUFFER_LINES)) begin
        fail($sformatf("mixed fill %0d: %0d write and %0d read lines held, fewer than two full buffers", round,
                       host_held, memory_held));
      end

      // Release both outputs and check every line
      mw_ready_percent = 100;
      hr_ready_percent = 100;
      drain(8000);
    end
  endtask

  // Name a test inside a run
  task automatic begin_test(input string name);
    $display("test %s", name);
  endtask

  // Memory line of three beats with a decode error, an index not yet pushed in group 0 or a reserved prefix in group 3
  // An error in group 3 poisons the last beat alone, so only the last beat tells the counter.
  task automatic memory_damaged(input logic late);
    logic [543:0] stream;
    int offset;
    int position;

    stream = '0;
    offset = 0;
    if (!late) begin
      put_code(stream, offset, int'(lce_pkg::CODE_FULL), 0, 0);
    end
    for (position = late ? 0 : 1; position < 11 - int'(late); position++) begin
      put_code(stream, offset, int'(lce_pkg::CODE_XXXX), 0, $urandom);
    end
    while (position < 15) begin
      put_code(stream, offset, int'(lce_pkg::CODE_ZERO), 0, 0);
      position++;
    end
    put_code(stream, offset, late ? CODE_RESERVED : int'(lce_pkg::CODE_ZERO), 0, 0);
    memory_stored(SHAPE_GIVEN, stream[511:0], 2);
  endtask

  // Keep both directions busy with lines that the counters take and lines that they pass over
  task automatic feed_counted(input int count);
    int index;

    for (index = 0; index < count; index++) begin
      case (index % 4)
        0: host(SHAPE_RAW, 3);
        1: host(SHAPE_BARELY, 3);
        2: host(SHAPE_SMALL, index % 3);
        default: host(SHAPE_POOL, 3);
      endcase
      case (index % 3)
        0: memory_damaged(index % 2 == 0);
        1: memory(SHAPE_POOL, 0, -1, 0);
        default: memory_stored(SHAPE_RAW, '0, 3);
      endcase
    end
  endtask

  // Read both counters, in either order and with gaps of 0 to 2 cycles, until every queued line has left
  task automatic read_during_traffic(input int limit_cycles);
    logic [7:0] addresses[$];
    int start;
    int round;

    start = cycle;
    round = 0;
    while ((requests.size() > 0 || hw_pending.size() > 0 || mr_pending.size() > 0 || mw_expected.size() > 0
            || hr_expected.size() > 0)
           && cycle - start < limit_cycles) begin
      addresses.delete();
      if (round % 4 == 3) begin
        addresses.push_back((round % 8 == 3) ? ADDRESS_RAW_LINES : ADDRESS_POISONED_LINES);
      end else if (round % 2 == 0) begin
        addresses.push_back(ADDRESS_RAW_LINES);
        addresses.push_back(ADDRESS_POISONED_LINES);
      end else begin
        addresses.push_back(ADDRESS_POISONED_LINES);
        addresses.push_back(ADDRESS_RAW_LINES);
      end
      read_counts(addresses, round % 3, 0);
      round++;
    end
    drain(limit_cycles);
  endtask

  // Both counters at the peak rate, every host line raw and every read line poisoned, both directions at full rate
  task automatic run_counts_peak();
    int count;
    real write_figure;
    real read_figure;

    begin_test("counts_peak");
    mw_starts.delete();
    hr_starts.delete();
    for (count = 0; count < 256; count++) begin
      host(SHAPE_RAW, 3);
      memory_damaged(count % 2 == 1);
    end
    read_during_traffic(20000);
    write_figure = interval(mw_starts, 16);
    read_figure = interval(hr_starts, 16);
    $display("counted lines at %0.3f write and %0.3f read cycles per line", write_figure, read_figure);
    expect_counts("counts after the peak");
  endtask

  // Every line raw at packed_limit 3, whatever its length and shape
  task automatic run_counts_limit3();
    logic [15:0] raw_before;
    int count;

    begin_test("counts_limit3");
    set_limit(3);
    raw_before = counts.raw;
    for (count = 0; count < 64; count++) begin
      case (count % 4)
        0: host(SHAPE_SMALL, (count / 4) % 4);
        1: host(SHAPE_POOL, (count / 4 + 1) % 4);
        2: host(SHAPE_BARELY, 3);
        default: host(SHAPE_RAW, 3);
      endcase
      if (count % 4 == 0) begin
        memory(SHAPE_POOL, 0, -1, 0);
      end
    end
    read_during_traffic(8000);
    checks++;
    if (16'(counts.raw - raw_before) != 16'd64) begin
      fail($sformatf("%0d of 64 lines raw at packed_limit 3", 16'(counts.raw - raw_before)));
    end
    expect_counts("counts at packed_limit 3");
    set_limit(2);
  endtask

  // Packed and raw lines mixed, at each limit below 3
  task automatic run_counts_mix();
    logic [15:0] raw_before;
    int limit;
    int count;

    begin_test("counts_mix");
    for (limit = 0; limit < 3; limit++) begin
      set_limit(limit);
      raw_before = counts.raw;
      for (count = 0; count < 48; count++) begin
        case (count % 6)
          0: host(SHAPE_RAW, 3);
          1: host(SHAPE_SMALL, count % 3);
          2: host(SHAPE_BARELY, 3);
          3: host(SHAPE_POOL, 3);
          4: host_directed(count % 14, 3);
          default: host(SHAPE_HAZARD, (count / 6) % 4);
        endcase
        memory((count % 2 == 0) ? SHAPE_BARELY : SHAPE_POOL, 0, -1, 0);
      end
      read_during_traffic(8000);
      $display("packed_limit %0d: %0d of 48 host lines raw", limit, 16'(counts.raw - raw_before));
      expect_counts($sformatf("counts at packed_limit %0d", limit));
    end
  endtask

  // Both counters past 65,535
  // The bench drives only the ports, so no counter can start near the wrap: each counter is taken past it by 65,536
  // lines or more, raw lines written and one-beat poisoned lines read at full rate, about 262,000 mclk cycles.
  task automatic run_counts_wrap();
    logic [543:0] stream;
    logic [7:0] addresses[$];
    logic [15:0] raw_start;
    logic [15:0] poisoned_start;
    int offset;
    int total;
    int sent;

    begin_test("counts_wrap");
    raw_start = counts.raw;
    poisoned_start = counts.poisoned;
    total = COUNT_WRAP + 64;
    stream = '0;
    offset = 0;
    put_code(stream, offset, CODE_RESERVED, 0, 0);
    addresses.push_back(ADDRESS_RAW_LINES);
    addresses.push_back(ADDRESS_POISONED_LINES);

    // Keep a few lines queued and read both counters throughout
    sent = 0;
    while (sent < total) begin
      while (sent < total && hw_pending.size() + requests.size() / 2 < 32) begin
        host(SHAPE_RAW, 3);
        memory_stored(SHAPE_GIVEN, stream[511:0], 0);
        sent++;
        if (sent % 16384 == 0) begin
          $display("wrap: %0d lines queued, RAW_LINES %0d, POISONED_LINES %0d in the model", sent, counts.raw,
                   counts.poisoned);
        end
      end
      read_counts(addresses, 0, 0);
    end
    read_during_traffic(20000);

    checks++;
    if (counts.raw != 16'(raw_start + total) || counts.poisoned != 16'(poisoned_start + total)) begin
      fail($sformatf("wrap: model counted %0d raw and %0d poisoned lines of %0d", 16'(counts.raw - raw_start),
                     16'(counts.poisoned - poisoned_start), total));
    end
    $display("wrap: %0d lines each, RAW_LINES from %0d to %0d, POISONED_LINES from %0d to %0d", total, raw_start,
             counts.raw, poisoned_start, counts.poisoned);
    expect_counts("counts after the wrap");
  endtask

  // Each kind of malformed line alone, then damaged lines during reads
  task automatic run_counts_poisoned();
    logic [543:0] stream;
    logic [15:0] poisoned_before;
    int offset;
    int kind;
    int count;
    int expected;

    begin_test("counts_poisoned");
    for (kind = 0; kind < 10; kind++) begin
      poisoned_before = counts.poisoned;
      expected = (kind < 8) ? 1 : 0;
      stream = '0;
      offset = 0;
      case (kind)
        // Reserved prefix in group 0 and in group 3
        0: begin
          put_code(stream, offset, CODE_RESERVED, 0, 0);
          memory_stored(SHAPE_GIVEN, stream[511:0], 0);
        end
        1: begin
          for (count = 0; count < 12; count++) begin
            put_code(stream, offset, int'(lce_pkg::CODE_ZERO), 0, 0);
          end
          put_code(stream, offset, CODE_RESERVED, 0, 0);
          memory_stored(SHAPE_GIVEN, stream[511:0], 0);
        end

        // Index not yet pushed in group 0 and in group 3
        2: begin
          put_code(stream, offset, int'(lce_pkg::CODE_FULL), 0, 0);
          memory_stored(SHAPE_GIVEN, stream[511:0], 0);
        end
        3: begin
          put_code(stream, offset, int'(lce_pkg::CODE_XXXX), 0, 32'h89abcdef);
          put_code(stream, offset, int'(lce_pkg::CODE_MMMX), 0, 32'h42);
          put_code(stream, offset, int'(lce_pkg::CODE_MMXX), 1, 32'h4242);
          for (count = 3; count < 15; count++) begin
            put_code(stream, offset, int'(lce_pkg::CODE_FULL), count % 3, 0);
          end
          put_code(stream, offset, int'(lce_pkg::CODE_MMXX), 3, 32'h2424);
          memory_stored(SHAPE_GIVEN, stream[511:0], 1);
        end

        // Codes past the stated beats in group 0 and in group 3
        4: memory(SHAPE_DIRECTED, 12, 0, 0);
        5: begin
          for (count = 0; count < 3; count++) begin
            put_code(stream, offset, int'(lce_pkg::CODE_XXXX), 0, 32'h0e000000 * (count + 1) + 32'h00123456);
          end
          for (count = 3; count < 15; count++) begin
            put_code(stream, offset, int'(lce_pkg::CODE_ZERO), 0, 0);
          end
          put_code(stream, offset, int'(lce_pkg::CODE_ZZZX), 0, 32'ha5);
          memory_stored(SHAPE_GIVEN, stream[511:0], 0);
        end

        // Three-beat lines poisoned from the first beat and on the last beat alone
        6: memory_damaged(1'b0);
        7: memory_damaged(1'b1);

        // Clean lines, compressed and raw
        8: memory(SHAPE_BARELY, 0, -1, 0);
        default: memory_stored(SHAPE_RAW, '0, 3);
      endcase
      drain(3000);
      checks++;
      if (int'(16'(counts.poisoned - poisoned_before)) != expected) begin
        fail($sformatf("malformed line %0d counted %0d times, expected %0d", kind,
                       16'(counts.poisoned - poisoned_before), expected));
      end
      expect_counts($sformatf("counts after malformed line %0d", kind));
    end

    // Damaged lines among clean ones
    for (count = 0; count < 48; count++) begin
      memory((count % 2 == 0) ? SHAPE_HAZARD : SHAPE_POOL, 0, (count % 5 == 4) ? 0 : -1, 1 + count % 3);
      if (count % 3 == 0) begin
        memory_damaged(count % 2 == 0);
      end
      if (count % 4 == 0) begin
        host(SHAPE_RAW, 3);
      end
    end
    read_during_traffic(8000);
    expect_counts("counts after damaged lines");
  endtask

  // Reads while both directions stall at random
  task automatic run_counts_traffic();
    begin_test("counts_traffic");
    hw_gap_percent = 20;
    mr_gap_percent = 20;
    hr_ready_percent = 70;
    mw_ready_percent = 60;
    feed_counted(120);
    read_during_traffic(30000);
    hw_gap_percent = 0;
    mr_gap_percent = 0;
    hr_ready_percent = 100;
    mw_ready_percent = 100;
    expect_counts("counts after reads during traffic");
  endtask

  // Lines held before their last beat are not counted yet
  // Short lines come first, so that a counter that lost its place in the line would count at another beat.
  task automatic run_counts_stall();
    logic [7:0] addresses[$];
    int offset;
    int count;
    int wait_start;

    begin_test("counts_stall");
    addresses.push_back(ADDRESS_RAW_LINES);
    addresses.push_back(ADDRESS_POISONED_LINES);
    for (offset = 0; offset < 4; offset++) begin
      for (count = 0; count < offset; count++) begin
        host_directed(0, 3);
      end
      host(SHAPE_RAW, 3);
      memory_damaged(offset % 2 == 1);
      while (requests.size() > 0) begin
        @(posedge mclk);
      end
      mw_pause_tag = hw_tag_next - 1;
      hr_pause_tag = mr_tag_next - 1;

      // Wait until both lines are held at their last beat, then read while they stay there
      wait_start = cycle;
      while (!(mw_line_tag == 16'(mw_pause_tag) && mw_beat == 3 && hr_line_tag == 16'(hr_pause_tag) && hr_beat == 3)
             && cycle - wait_start < 2000) begin
        @(posedge mclk);
      end
      checks++;
      if (cycle - wait_start >= 2000) begin
        fail($sformatf("lines %h and %h not held at their last beat", 16'(mw_pause_tag), 16'(hr_pause_tag)));
      end
      repeat (4) read_counts(addresses, 0, 0);
      $display("raw line %h and poisoned line %h held at their last beat, after %0d short lines", 16'(mw_pause_tag),
               16'(hr_pause_tag), offset);
      mw_pause_tag = -1;
      hr_pause_tag = -1;
      drain(2000);
      expect_counts($sformatf("counts after held lines, %0d short lines first", offset));
    end
  endtask

  // Wait until both counters have counted and held a value other than 0 for longer than the lag
  task automatic wait_counted();
    int wait_start;

    wait_start = cycle;
    while ((counts.raw < 16'd2 || counts.poisoned < 16'd2) && cycle - wait_start < 4000) begin
      @(posedge mclk);
    end
    if (cycle - wait_start >= 4000) begin
      fail("no raw or poisoned lines counted");
    end
    repeat (2 * COUNT_LAG_RCLK) @(posedge rclk);
  endtask

  // mrst_n alone during traffic and at random points of the copy loop, with reads from the first rclk edge after
  // the release
  task automatic run_counts_mreset();
    logic [7:0] addresses[$];
    realtime release_time;
    real since;
    real old_until;
    real new_from;
    real new_worst;
    int low_cycles;
    int pulse;
    int index;

    begin_test("counts_mreset");
    for (index = 0; index < 12; index++) begin
      addresses.push_back((index % 2 == 0) ? ADDRESS_RAW_LINES : ADDRESS_POISONED_LINES);
    end
    new_worst = 0.0;
    for (pulse = 0; pulse < 12; pulse++) begin
      feed_counted(60);
      wait_counted();
      repeat ($urandom_range(0, 5)) @(posedge rclk);
      repeat ($urandom_range(1, 8)) @(posedge mclk);

      // Four mclk cycles, often shorter than an rclk cycle, or long
      low_cycles = (pulse % 4 == 3) ? $urandom_range(20, 80) : 4;
      #0.2;
      mrst_n = 1'b0;
      repeat (low_cycles) @(posedge mclk);
      fork
        read_counts(addresses, 0, pulse % 2);
        begin
          @(negedge rclk);
          #1.0;
          mrst_n = 1'b1;
          release_time = $realtime;
        end
      join

      // The copy from before the reset, then the new copy of counters at 0, then counts since the reset
      old_until = -1.0;
      new_from = -1.0;
      for (index = 0; index < read_values.size(); index++) begin
        since = (read_times[index] - release_time) / RCLK_PERIOD;
        if (new_from < 0.0 && read_values[index] != 16'd0) begin
          old_until = since;
        end else if (new_from < 0.0) begin
          new_from = since;
        end else if (counts.held(index % 2 == 1, read_values[index], release_time, read_times[index]) < 0.0) begin
          fail($sformatf("mclk reset %0d: old copy read %0.1f rclk cycles after the release, after the new one",
                         pulse, since));
        end
      end
      checks++;
      if (read_values.size() == 0 || read_values[0] == 16'd0) begin
        fail($sformatf("mclk reset %0d: first read after the release did not return the old copy", pulse));
      end
      if (new_from < 0.0) begin
        fail($sformatf("mclk reset %0d: no new copy within %0d reads", pulse, read_values.size()));
      end else if (new_from > new_worst) begin
        new_worst = new_from;
      end
      $display("mclk reset %0d, %0.3f ns low: old copy read until %0.1f, new copy from %0.1f rclk cycles on", pulse,
               release_time - mrst_fall_time, old_until, new_from);

      // Readies wait for the restart and a whole round of the copy
      wait_ready(2000);
      checks++;
      if (ready_rise_cycles < RESTART_WAIT_CYCLES + COPY_MIN_CYCLES) begin
        fail($sformatf("mclk reset %0d: readies rose %0d cycles after the release, before the restart wait and a copy",
                       pulse, ready_rise_cycles));
      end
    end
    drain(8000);
    $display("after mrst_n alone the new copy was read at most %0.1f rclk cycles after the release", new_worst);
    expect_counts("counts after mclk resets");
  endtask

  // rrst_n alone during traffic and at random points of the copy loop, short and for a long time, with reads from the
  // first rclk edge at which the node answers
  task automatic run_counts_rreset();
    logic [7:0] addresses[$];
    realtime release_time;
    real since;
    real zero_until;
    real copy_from;
    real copy_worst;
    int low_cycles;
    int pulse;
    int index;

    begin_test("counts_rreset");
    for (index = 0; index < 12; index++) begin
      addresses.push_back((index % 2 == 0) ? ADDRESS_RAW_LINES : ADDRESS_POISONED_LINES);
    end
    copy_worst = 0.0;
    for (pulse = 0; pulse < 12; pulse++) begin
      low_cycles = (pulse % 4 >= 2) ? $urandom_range(80, 120) : 3;
      feed_counted((pulse % 4 >= 2) ? 200 : 60);
      wait_counted();
      repeat ($urandom_range(0, 5)) @(posedge rclk);
      repeat ($urandom_range(0, 6)) @(posedge mclk);

      // Low for the shortest time allowed or long, and released at any point of the rclk cycle
      // Counts go on during the reset, so a copy taken before it would be stale.
      #0.3;
      rrst_n = 1'b0;
      #(low_cycles * RCLK_PERIOD + 0.5 + $urandom_range(0, 7));
      rrst_n = 1'b1;
      release_time = $realtime;

      // First read at the first edge at which the node answers, the edge after the one that sees the release
      @(posedge rclk);
      read_counts(addresses, 0, pulse % 2);

      // 0 until the second capture, then the counts
      zero_until = -1.0;
      copy_from = -1.0;
      for (index = 0; index < read_values.size(); index++) begin
        since = (read_times[index] - release_time) / RCLK_PERIOD;
        if (read_values[index] == 16'd0) begin
          zero_until = since;
          if (copy_from >= 0.0) begin
            fail($sformatf("ring reset %0d: 0 read %0.1f rclk cycles after the release, after the counts", pulse,
                           since));
          end
        end else if (copy_from < 0.0) begin
          copy_from = since;
        end
      end
      checks++;
      if (read_values.size() == 0 || read_values[0] != 16'd0) begin
        fail($sformatf("ring reset %0d: the first read after the release did not return 0", pulse));
      end
      if (copy_from < 0.0) begin
        fail($sformatf("ring reset %0d: no copy within %0d reads", pulse, read_values.size()));
      end else if (copy_from > copy_worst) begin
        copy_worst = copy_from;
      end
      $display("ring reset %0d, %0.3f ns low: 0 read until %0.1f, counts from %0.1f rclk cycles on", pulse,
               release_time - rrst_fall_time, zero_until, copy_from);
      drain(8000);
    end
    $display("after rrst_n alone the counts were read at most %0.1f rclk cycles after the release", copy_worst);
    expect_counts("counts after ring resets");
  endtask

  // Writes to both counters change nothing
  task automatic run_counts_write();
    logic [15:0] values[4];
    logic [7:0] addresses[$];
    int round;

    begin_test("counts_write");
    feed_counted(24);
    drain(4000);
    values[0] = 16'h0000;
    values[1] = 16'hffff;
    values[2] = ~counts.raw;
    values[3] = counts.poisoned + 16'd1;
    for (round = 0; round < 4; round++) begin
      ring_write(ADDRESS_RAW_LINES, values[round]);
      ring_write(ADDRESS_POISONED_LINES, values[3 - round]);
      expect_counts($sformatf("counts after writes of %h and %h", values[round], values[3 - round]));
      expect_register(ADDRESS_CTRL, 16'h0002, "CTRL after counter writes");
      expect_register(ADDRESS_BIST, 16'h0000, "BIST after counter writes");
    end

    // Writes between reads during traffic
    feed_counted(48);
    addresses.push_back(ADDRESS_RAW_LINES);
    addresses.push_back(ADDRESS_POISONED_LINES);
    for (round = 0; round < 12; round++) begin
      ring_write((round % 2 == 0) ? ADDRESS_RAW_LINES : ADDRESS_POISONED_LINES, 16'($urandom));
      read_counts(addresses, 0, 0);
    end
    drain(8000);
    expect_counts("counts after writes during traffic");
    expect_register(ADDRESS_CTRL, 16'h0002, "CTRL after counter writes");
  endtask

  // Watchdog
  // The raw run takes both counters past their wrap, which needs about 330 us at 800 MHz.
  initial begin
    string name;

    if ($value$plusargs("test=%s", name) && name == "raw") begin
      #1000000;
    end else begin
      #400000;
    end
    $display("ERROR watchdog at %0.3f ns, mclk cycle %0d", $realtime, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    errors = 0;
    checks = 0;
    poisoned_checks = 0;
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
    mw_pause_tag = -1;
    hr_pause_tag = -1;
    hw_in_reset = 1'b1;
    mr_in_reset = 1'b1;
    hw_reset_beat = -1;
    mr_reset_beat = -1;
    mrst_low_edges = 0;
    since_release = 0;
    hw_ready_low_run = 0;
    hw_ready_low_longest = 0;
    hw_watch_position = 0;
    hw_watch_last = 0;
    hw_watch_tag = '0;
    hw_watch_run = 0;
    hw_watch_from = 0;
    hw_watch_longest = 0;
    hw_refused = 0;
    hw_taken_cycle = 0;
    mr_watch_position = 0;
    mr_watch_last = 0;
    mr_watch_tag = '0;
    mr_watch_run = 0;
    mr_watch_from = 0;
    mr_watch_longest = 0;
    mr_refused = 0;
    mr_taken_cycle = 0;
    dictionary = '0;
    dictionary_known = '0;
    counts_cleared = 1'b0;
    mrst_fall_time = -1.0e9;
    mrst_rise_time = -1.0e9;
    rrst_fall_time = -1.0e9;
    rrst_rise_time = -1.0e9;
    count_reads = 0;
    count_lag_worst = -1.0e9;
    count_lag_best = 1.0e9;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("run %s, mclk period %0.3f ns", test_name, period_ns);

    power_up();

    case (test_name)
      "workload": begin
        run_workload();

        // Power is taken over the sustained workload alone, as before the counters' test joined this run
        $display("FIGURE workload_end_ns %0.3f", $realtime);
        run_counts_peak();
      end
      "raw": begin
        run_raw();
        run_counts_limit3();
        run_counts_mix();
        run_counts_wrap();
      end
      "latency": run_latency();
      "codes": run_codes();
      "errors": begin
        run_errors();
        run_counts_poisoned();
      end
      "mreset": begin
        run_mreset();
        run_counts_mreset();
      end
      "rreset": begin
        run_rreset();
        run_counts_rreset();
      end
      "ring": begin
        run_ring();
        run_counts_write();
      end
      "bist_traffic": run_bist_traffic();
      "march": run_march();
      "march_fault": run_march_fault();
      "backpressure": begin
        run_backpressure();
        run_counts_traffic();
        run_counts_stall();
        run_last_slot_write();
        run_last_slot_read();
        run_mixed_fill();
        run_line_rates();
      end
      "last_slot_write": run_last_slot_write();
      "line_rates": run_line_rates();
      "last_slot_read": run_last_slot_read();
      "mixed_fill": run_mixed_fill();
      default: fail({"unknown test ", test_name});
    endcase

    // Nothing left over
    repeat (20) @(posedge mclk);
    if (mw_expected.size() != 0 || hr_expected.size() != 0) begin
      fail("lines still expected at the end");
    end
    expect_counts("counts at the end");
    if (count_lag_worst >= count_lag_best) begin
      $display("counter reads %0d, values held from %0.2f to %0.2f rclk cycles before the header", count_reads,
               count_lag_worst, count_lag_best);
    end
    $display("host lines %0d (%0d cut by reset), memory lines %0d (%0d cut by reset)", hw_lines_taken, hw_aborted,
             mr_lines_taken, mr_aborted);
    $display("write lines checked %0d, read lines checked %0d, checks %0d", mw_lines_seen, hr_lines_seen, checks);
    $display("poisoned words checked %0d", poisoned_checks);

    // Report ready inside a line, and a run still open
    close_watch("hw", hw_watch_tag, hw_watch_position, hw_watch_run, hw_watch_from);
    close_watch("mr", mr_watch_tag, mr_watch_position, mr_watch_run, mr_watch_from);
    $display("FIGURE hw_ready_low_in_line_cycles %0d", hw_watch_longest);
    $display("FIGURE mr_ready_low_in_line_cycles %0d", mr_watch_longest);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
