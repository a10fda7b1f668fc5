// Dictionary matcher
module lce_cmp_match
  import lce_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic [1:0]   limit,

  input  logic         uwb_rd_ok,
  input  logic         uwb_rd_line_ok,
  input  logic         uwb_rd_first,
  input  logic [15:0]  uwb_rd_tag,
  input  logic [1:0]   uwb_rd_beats,
  input  logic [127:0] uwb_rd_data,
  output logic         uwb_rd_en,

  input  logic         pwb_alloc_ok,
  output logic         pwb_alloc,

  output logic         grp_valid,
  output logic         grp_first,
  output logic         grp_last,
  output logic [127:0] grp_words,
  output logic [11:0]  grp_type,
  output logic [15:0]  grp_index,
  output logic [15:0]  grp_tag,
  output logic [1:0]   grp_limit,

  output logic         idle
);

  // Below depth 16 slots are reused within a line
  localparam bit WRAP = DEPTH < 16;

  // Words of groups 0 to 2 are kept for later groups
  localparam int STORED = 12;

  // Stored words, then earlier words of the group
  localparam int CANDIDATES = STORED + 3;

  logic gated_clk;
  logic gate_enable;

  logic        issue_busy;
  logic [1:0]  issue_group;
  logic [1:0]  issue_beats;
  logic [15:0] issue_tag;
  logic [1:0]  issue_limit;
  logic        line_start;
  logic        group_active;
  logic [1:0]  group_now;
  logic [1:0]  beats_now;
  logic [15:0] tag_now;
  logic [1:0]  limit_now;

  logic        compare_valid;
  logic        compare_first;
  logic        compare_last;
  logic [1:0]  compare_group;
  logic        compare_zero;
  logic [15:0] compare_tag;
  logic [1:0]  compare_limit;
  logic [31:0] compare_word [4];

  logic [31:0] stored_word [STORED];

  // Rows are declared descending: the rtl check pairs element k of an ascending row in the netlist with element
  // N-1-k in the RTL. Each access names one element by index, and whole rows are copied only between alike rows.
  logic        stored_same_full [4][STORED-1:0];
  logic        stored_same_upper3 [4][STORED-1:0];
  logic        stored_same_upper2 [4][STORED-1:0];
  logic        group_same_full [4][3:0];
  logic        group_same_upper3 [4][3:0];
  logic        group_same_upper2 [4][3:0];

  logic        decide_valid;
  logic        decide_first;
  logic        decide_last;
  logic [1:0]  decide_group;
  logic [15:0] decide_tag;
  logic [1:0]  decide_limit;
  logic [31:0] decide_word [4];
  logic [3:0]  decide_zero;
  logic [3:0]  decide_low;
  logic        decide_stored_full [4][STORED-1:0];
  logic        decide_stored_upper3 [4][STORED-1:0];
  logic        decide_stored_upper2 [4][STORED-1:0];
  logic        decide_group_full [4][3:0];
  logic        decide_group_upper3 [4][3:0];
  logic        decide_group_upper2 [4][3:0];

  logic [4:0]  push_base;
  logic [4:0]  base_now;
  logic        stored_pushed [STORED];
  logic [3:0]  stored_number [STORED];
  logic        live [STORED][3:0];
  logic        stored_hit [4][3:0];
  logic [3:0]  pushed;
  logic [2:0]  prior_pushes [4];
  logic [2:0]  push_count;
  logic [4:0]  number [4];
  logic [3:0]  wrapped;
  logic        mask_stored_full [4][STORED-1:0];
  logic        mask_stored_upper3 [4][STORED-1:0];
  logic        mask_stored_upper2 [4][STORED-1:0];
  logic        mask_group_full [4][3:0];
  logic        mask_group_upper3 [4][3:0];
  logic        mask_group_upper2 [4][3:0];

  logic        select_valid;
  logic        select_first;
  logic        select_last;
  logic [15:0] select_tag;
  logic [1:0]  select_limit;
  logic [31:0] select_word [4];
  logic [3:0]  select_zero;
  logic [3:0]  select_low;
  logic [3:0]  select_pushed;
  logic [3:0]  select_number [4];
  logic [3:0]  select_wrapped;
  logic        select_stored_full [4][STORED-1:0];
  logic        select_stored_upper3 [4][STORED-1:0];
  logic        select_stored_upper2 [4][STORED-1:0];
  logic        select_group_full [4][3:0];
  logic        select_group_upper3 [4][3:0];
  logic        select_group_upper2 [4][3:0];

  logic [3:0]  candidate_number [4][CANDIDATES-1:0];
  logic [CANDIDATES-1:0] match_full [4];
  logic [CANDIDATES-1:0] match_upper3 [4];
  logic [CANDIDATES-1:0] match_upper2 [4];
  logic [CANDIDATES-1:0] match_chosen [4];
  logic [CANDIDATES-1:0] match_newer [4];
  logic [3:0]  slot_chosen [4];
  logic [2:0]  code_type [4];

  // Clock gate
  assign gate_enable = rst | line_start | issue_busy | compare_valid | decide_valid | select_valid | grp_valid;

  lce_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // Start a whole line and reserve its packed slot
  assign line_start = ~issue_busy & uwb_rd_ok & uwb_rd_line_ok & uwb_rd_first & pwb_alloc_ok;
  assign pwb_alloc = line_start;
  assign group_active = line_start | issue_busy;
  assign group_now = issue_busy ? issue_group : 2'd0;
  assign beats_now = issue_busy ? issue_beats : uwb_rd_beats;
  assign tag_now = issue_busy ? issue_tag : uwb_rd_tag;
  assign limit_now = issue_busy ? issue_limit : limit;

  // Read beats of the line, groups past its beats are zero
  assign uwb_rd_en = group_active & (group_now <= beats_now);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issue_busy <= 1'b0;
    end else if (line_start) begin
      issue_busy <= 1'b1;
    end else if (issue_group == 2'd3) begin
      issue_busy <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (line_start) begin
      issue_group <= 2'd1;
      issue_beats <= uwb_rd_beats;
      issue_tag <= uwb_rd_tag;
      issue_limit <= limit;
    end else if (issue_busy) begin
      issue_group <= issue_group + 2'd1;
    end
  end

  // Load the compare stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= group_active;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (group_active) begin
      compare_first <= ~issue_busy;
      compare_last <= group_now == 2'd3;
      compare_group <= group_now;
      compare_zero <= group_now > beats_now;
      compare_tag <= tag_now;
      compare_limit <= limit_now;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      compare_word[i] = compare_zero ? 32'd0 : uwb_rd_data[32 * i +: 32];
    end
  end

  // Compare byte lanes with stored and earlier words
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < STORED; j++) begin
        stored_same_upper2[i][j] = (j / 4 < int'(compare_group)) & (compare_word[i][31:16] == stored_word[j][31:16]);
        stored_same_upper3[i][j] = stored_same_upper2[i][j] & (compare_word[i][15:8] == stored_word[j][15:8]);
        stored_same_full[i][j] = stored_same_upper3[i][j] & (compare_word[i][7:0] == stored_word[j][7:0]);
      end
      for (int q = 0; q < 4; q++) begin
        group_same_upper2[i][q] = (q < i) & (compare_word[i][31:16] == compare_word[q][31:16]);
        group_same_upper3[i][q] = group_same_upper2[i][q] & (compare_word[i][15:8] == compare_word[q][15:8]);
        group_same_full[i][q] = group_same_upper3[i][q] & (compare_word[i][7:0] == compare_word[q][7:0]);
      end
    end
  end

  // Keep words for later groups
  always_ff @(posedge gated_clk) begin
    // Each group has its own four entries, named by constant indexes
    for (int g = 0; g < 3; g++) begin
      if (compare_valid && compare_group == 2'(g)) begin
        for (int i = 0; i < 4; i++) begin
          stored_word[4 * g + i] <= compare_word[i];
        end
      end
    end
  end

  // Load the decide stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= compare_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (compare_valid) begin
      decide_first <= compare_first;
      decide_last <= compare_last;
      decide_group <= compare_group;
      decide_tag <= compare_tag;
      decide_limit <= compare_limit;
      for (int i = 0; i < 4; i++) begin
        decide_word[i] <= compare_word[i];
        decide_zero[i] <= compare_word[i] == 32'd0;
        decide_low[i] <= compare_word[i][31:8] == 24'd0;
        decide_stored_full[i] <= stored_same_full[i];
        decide_stored_upper3[i] <= stored_same_upper3[i];
        decide_stored_upper2[i] <= stored_same_upper2[i];
        decide_group_full[i] <= group_same_full[i];
        decide_group_upper3[i] <= group_same_upper3[i];
        decide_group_upper2[i] <= group_same_upper2[i];
      end
    end
  end

  // Find stored entries still in the dictionary
  // A stored word pushed as number k is overwritten by push k + DEPTH.
  assign base_now = decide_first ? 5'd0 : push_base;

  always_comb begin
    for (int j = 0; j < STORED; j++) begin
      for (int c = 0; c < 4; c++) begin
        live[j][c] = ~WRAP | ((6'(base_now) + 6'(c)) <= (6'(stored_number[j]) + 6'(DEPTH)));
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < 4; c++) begin
        stored_hit[i][c] = 1'b0;
        for (int j = 0; j < STORED; j++) begin
          stored_hit[i][c] = stored_hit[i][c] | (decide_stored_full[i][j] & (~WRAP | stored_pushed[j]) & live[j][c]);
        end
      end
    end
  end

  // Decide pushes in word order
  // At depth 16 a word is pushed unless its upper three bytes are zero or it repeats an earlier word of the
  // line, so the decisions of a group do not depend on each other. Below 16 only pushed words still in their
  // slots count, which chains the four decisions.
  always_comb begin
    logic [2:0] count;
    logic       hit;
    logic [3:0] decision;
    count = 3'd0;
    decision = 4'd0;
    for (int i = 0; i < 4; i++) begin
      hit = stored_hit[i][count[1:0]];
      for (int q = 0; q < i; q++) begin
        hit = hit | (decide_group_full[i][q] & (~WRAP | decision[q]));
      end
      decision[i] = ~decide_low[i] & ~hit;
      prior_pushes[i] = count;
      count = count + 3'(decision[i]);
    end
    pushed = decision;
    push_count = count;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      number[i] = base_now + 5'(prior_pushes[i]);
      wrapped[i] = number[i] > 5'(DEPTH);
    end
  end

  // Record pushes for later groups
  always_ff @(posedge gated_clk) begin
    if (decide_valid) begin
      push_base <= base_now + 5'(push_count);
      for (int g = 0; g < 3; g++) begin
        if (decide_group == 2'(g)) begin
          for (int i = 0; i < 4; i++) begin
            stored_pushed[4 * g + i] <= pushed[i];
            stored_number[4 * g + i] <= number[i][3:0];
          end
        end
      end
    end
  end

  // Keep candidates that are entries for the word
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < STORED; j++) begin
        mask_stored_full[i][j] = decide_stored_full[i][j] & stored_pushed[j] & live[j][prior_pushes[i][1:0]];
        mask_stored_upper3[i][j] = decide_stored_upper3[i][j] & stored_pushed[j] & live[j][prior_pushes[i][1:0]];
        mask_stored_upper2[i][j] = decide_stored_upper2[i][j] & stored_pushed[j] & live[j][prior_pushes[i][1:0]];
      end
      for (int q = 0; q < 4; q++) begin
        mask_group_full[i][q] = decide_group_full[i][q] & pushed[q];
        mask_group_upper3[i][q] = decide_group_upper3[i][q] & pushed[q];
        mask_group_upper2[i][q] = decide_group_upper2[i][q] & pushed[q];
      end
    end
  end

  // Load the select stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= decide_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (decide_valid) begin
      select_first <= decide_first;
      select_last <= decide_last;
      select_tag <= decide_tag;
      select_limit <= decide_limit;
      select_zero <= decide_zero;
      select_low <= decide_low;
      select_pushed <= pushed;
      select_wrapped <= wrapped;
      for (int i = 0; i < 4; i++) begin
        select_word[i] <= decide_word[i];
        select_number[i] <= number[i][3:0];
        select_stored_full[i] <= mask_stored_full[i];
        select_stored_upper3[i] <= mask_stored_upper3[i];
        select_stored_upper2[i] <= mask_stored_upper2[i];
        select_group_full[i] <= mask_group_full[i];
        select_group_upper3[i] <= mask_group_upper3[i];
        select_group_upper2[i] <= mask_group_upper2[i];
      end
    end
  end

  // Gather candidates in push order
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < STORED; j++) begin
        match_full[i][j] = select_stored_full[i][j];
        match_upper3[i][j] = select_stored_upper3[i][j];
        match_upper2[i][j] = select_stored_upper2[i][j];
        candidate_number[i][j] = stored_number[j];
      end
      for (int q = 0; q < 3; q++) begin
        match_full[i][STORED + q] = select_group_full[i][q];
        match_upper3[i][STORED + q] = select_group_upper3[i][q];
        match_upper2[i][STORED + q] = select_group_upper2[i][q];
        candidate_number[i][STORED + q] = select_number[q];
      end
    end
  end

  // Choose the code type
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (select_zero[i]) begin
        code_type[i] = CODE_ZERO;
      end else if (select_low[i]) begin
        code_type[i] = CODE_ZZZX;
      end else if (!select_pushed[i]) begin
        code_type[i] = CODE_FULL;
      end else if (|match_upper3[i]) begin
        code_type[i] = CODE_MMMX;
      end else if (|match_upper2[i]) begin
        code_type[i] = CODE_MMXX;
      end else begin
        code_type[i] = CODE_XXXX;
      end
    end
  end

  // Choose the lowest matching slot
  // After a wrap the entries pushed since slot 0 was last written hold the lowest slots.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [CANDIDATES-1:0] pick;
      logic [CANDIDATES-1:0] seen;
      logic [3:0]            slot;
      if (code_type[i] == CODE_FULL) begin
        match_chosen[i] = match_full[i];
      end else if (code_type[i] == CODE_MMMX) begin
        match_chosen[i] = match_upper3[i];
      end else if (code_type[i] == CODE_MMXX) begin
        match_chosen[i] = match_upper2[i];
      end else begin
        match_chosen[i] = '0;
      end
      for (int q = 0; q < CANDIDATES; q++) begin
        match_newer[i][q] = match_chosen[i][q] & (~WRAP | ~select_wrapped[i] | ({1'b0, candidate_number[i][q]} >= 5'(DEPTH)));
      end
      if (WRAP && |match_newer[i]) begin
        pick = match_newer[i];
      end else begin
        pick = match_chosen[i];
      end
      seen = '0;
      for (int q = 1; q < CANDIDATES; q++) begin
        seen[q] = seen[q - 1] | pick[q - 1];
      end
      pick = pick & ~seen;
      slot_chosen[i] = 4'd0;
      for (int q = 0; q < CANDIDATES; q++) begin
        if (WRAP && {1'b0, candidate_number[i][q]} >= 5'(DEPTH)) begin
          slot = candidate_number[i][q] - 4'(DEPTH % 16);
        end else begin
          slot = candidate_number[i][q];
        end
        slot_chosen[i] = slot_chosen[i] | (pick[q] ? slot : 4'd0);
      end
    end
  end

  // Register the group
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      grp_valid <= 1'b0;
    end else begin
      grp_valid <= select_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (select_valid) begin
      grp_first <= select_first;
      grp_last <= select_last;
      grp_tag <= select_tag;
      grp_limit <= select_limit;
      for (int i = 0; i < 4; i++) begin
        grp_words[32 * i +: 32] <= select_word[i];
        grp_type[3 * i +: 3] <= code_type[i];
        grp_index[4 * i +: 4] <= slot_chosen[i];
      end
    end
  end

  // Report idle
  assign idle = ~(issue_busy | compare_valid | decide_valid | select_valid | grp_valid);

  // Check full matches against pushes
  always_ff @(posedge gated_clk) begin
    if (!rst && select_valid) begin
      for (int i = 0; i < 4; i++) begin
        assert (select_low[i] || (select_pushed[i] == !(|match_full[i])));
      end
    end
  end

endmodule
