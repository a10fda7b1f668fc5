// Reference model check
module lce_model_check;

  import lce_model_pkg::*;

  int passed;
  int failed;
  int file;
  int status;
  int position;
  int seed;
  string path;
  string token;
  string rest;
  string kind;
  string name;

  // Case fields
  int depth;
  int limit;
  int length_expected;
  logic [1:0] beats_expected;
  logic [3:0] poison_expected;
  logic [511:0] words;
  logic [511:0] packed_expected;
  logic [47:0] types_expected;
  logic [63:0] indexes_expected;
  logic [31:0] word;
  int number;

  // Record one result
  task automatic report(input string label, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("pass %s", label);
    end else begin
      failed++;
      $display("FAIL %s: %s", label, detail);
    end
  endtask

  // Check a compress case and its round trip
  task automatic check_compress();
    logic [511:0] packed_line;
    logic [511:0] rebuilt;
    logic [1:0] beats;
    logic [3:0] poison;
    logic [47:0] types;
    logic [63:0] indexes;
    int length_bits;
    int length_codes;
    bit ok;
    string detail;

    compress_line(words, depth, limit, packed_line, beats, length_bits);
    line_codes(words, depth, types, indexes, length_codes);
    rebuild_line(packed_line, beats, depth, rebuilt, poison);

    ok = 1;
    detail = "";
    if (types != types_expected) begin
      ok = 0;
      detail = {detail, $sformatf(" types %h expected %h", types, types_expected)};
    end
    if (indexes != indexes_expected) begin
      ok = 0;
      detail = {detail, $sformatf(" indexes %h expected %h", indexes, indexes_expected)};
    end
    if (length_bits != length_expected || length_codes != length_expected) begin
      ok = 0;
      detail = {detail, $sformatf(" length %0d expected %0d", length_bits, length_expected)};
    end
    if (beats != beats_expected) begin
      ok = 0;
      detail = {detail, $sformatf(" beats %0d expected %0d", beats, beats_expected)};
    end
    if (packed_line != packed_expected) begin
      ok = 0;
      detail = {detail, $sformatf(" packed %h expected %h", packed_line, packed_expected)};
    end
    if (rebuilt != words || poison != 4'd0) begin
      ok = 0;
      detail = {detail, $sformatf(" round trip %h poison %h", rebuilt, poison)};
    end
    report({"compress ", name}, ok, detail);
  endtask

  // Check a decode case on unpoisoned beats
  task automatic check_decode();
    logic [511:0] rebuilt;
    logic [3:0] poison;
    bit ok;
    string detail;
    int beat;

    rebuild_line(packed_expected, beats_expected, depth, rebuilt, poison);

    ok = 1;
    detail = "";
    if (poison != poison_expected) begin
      ok = 0;
      detail = {detail, $sformatf(" poison %h expected %h", poison, poison_expected)};
    end
    for (beat = 0; beat < 4; beat++) begin
      if (!poison_expected[beat] && rebuilt[128*beat +: 128] != words[128*beat +: 128]) begin
        ok = 0;
        detail = {detail, $sformatf(" beat %0d %h expected %h", beat, rebuilt[128*beat +: 128],
                                    words[128*beat +: 128])};
      end
    end
    report({"decode ", name}, ok, detail);
  endtask

  // Draw a word from a small pool so that matches are common
  function automatic logic [31:0] random_word();
    logic [31:0] value;
    int choice;

    choice = $urandom_range(0, 9);
    value = $urandom;
    case (choice)
      0: value = 32'd0;
      1: value = {24'd0, value[7:0]};
      2: value = {16'h1234, value[15:0]};
      3: value = {24'h123456, value[7:0]};
      4: value = {16'habcd, 8'h00, value[1:0], 6'd0};
      5: value = 32'h12345678;
      6: value = {value[31:16], 16'd0};
      7: value = {8'h00, value[23:0]};
      default: value = value;
    endcase
    return value;
  endfunction

  // Round trip random lines at every depth and limit
  task automatic check_random(input int count);
    logic [511:0] line;
    logic [511:0] packed_line;
    logic [511:0] rebuilt;
    logic [1:0] beats;
    logic [3:0] poison;
    int length_bits;
    int trial;
    int trial_depth;
    int trial_limit;
    int packed_beats;
    int errors;

    errors = 0;
    for (trial = 0; trial < count; trial++) begin
      trial_depth = $urandom_range(8, 16);
      trial_limit = $urandom_range(0, 3);
      for (position = 0; position < 16; position++) begin
        line[32*position +: 32] = random_word();
      end
      compress_line(line, trial_depth, trial_limit, packed_line, beats, length_bits);
      rebuild_line(packed_line, beats, trial_depth, rebuilt, poison);
      packed_beats = (length_bits + 127) / 128;
      if (rebuilt != line || poison != 4'd0) begin
        errors++;
      end else if (trial_limit < 3 && packed_beats <= trial_limit + 1 && int'(beats) != packed_beats - 1) begin
        errors++;
      end else if ((trial_limit == 3 || packed_beats > trial_limit + 1) && (beats != 2'd3 || packed_line != line)) begin
        errors++;
      end else if (beats != 2'd3 && (packed_line >> length_bits) != 512'd0) begin
        errors++;
      end
    end
    report($sformatf("random round trip of %0d lines", count), errors == 0, $sformatf("%0d lines wrong", errors));
  endtask

  initial begin
    passed = 0;
    failed = 0;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/lce_model.cases";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Read the cases
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      failed++;
    end else begin
      $display("reading %s", path);
      while (!$feof(file)) begin
        status = $fscanf(file, "%s", token);
        if (status != 1) begin
          break;
        end
        if (token.substr(0, 0) == "#") begin
          status = $fgets(rest, file);
        end else if (token == "compress" || token == "decode") begin
          kind = token;
          status = $fscanf(file, "%s", name);
          depth = 16;
          limit = 2;
          words = '0;
          packed_expected = '0;
          types_expected = '0;
          indexes_expected = '0;
          poison_expected = 4'd0;
          beats_expected = 2'd0;
          length_expected = 0;
        end else if (token == "depth") begin
          status = $fscanf(file, "%d", depth);
        end else if (token == "limit") begin
          status = $fscanf(file, "%d", limit);
        end else if (token == "length") begin
          status = $fscanf(file, "%d", length_expected);
        end else if (token == "beats") begin
          status = $fscanf(file, "%d", number);
          beats_expected = 2'(number);
        end else if (token == "poison") begin
          status = $fscanf(file, "%h", number);
          poison_expected = 4'(number);
        end else if (token == "packed") begin
          status = $fscanf(file, "%h", packed_expected);
        end else if (token == "words") begin
          for (position = 0; position < 16; position++) begin
            status = $fscanf(file, "%h", word);
            words[32*position +: 32] = word;
          end
        end else if (token == "types") begin
          for (position = 0; position < 16; position++) begin
            status = $fscanf(file, "%d", number);
            types_expected[3*position +: 3] = 3'(number);
          end
        end else if (token == "index") begin
          for (position = 0; position < 16; position++) begin
            status = $fscanf(file, "%h", number);
            indexes_expected[4*position +: 4] = 4'(number);
          end
        end else if (token == "end") begin
          if (kind == "compress") begin
            check_compress();
          end else begin
            check_decode();
          end
        end else begin
          $display("FAIL unknown field %s", token);
          failed++;
        end
      end
      $fclose(file);
    end

    // Check random lines
    check_random(20000);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
