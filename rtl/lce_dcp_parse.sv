// Decompressor parser

module lce_dcp_parse
  import lce_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         crb_rd_ok,
  input  logic [1:0]   crb_rd_beat,
  input  logic         crb_rd_first,
  input  logic [15:0]  crb_rd_tag,
  input  logic [1:0]   crb_rd_beats,
  output logic         crb_rd_en,
  input  logic [127:0] crb_rd_data,

  input  logic         rrb_alloc_ok,
  output logic         rrb_alloc,

  output logic         dg_valid,
  output logic         dg_first,
  output logic         dg_last,
  output logic [15:0]  dg_tag,
  output logic [135:0] dg_codes,
  output logic         dg_error,

  output logic         idle
);

  // Window sites in 2-bit units
  localparam int SITES = 193;
  localparam int BEYOND = SITES;
  localparam int WINDOW_BITS = 384;

  // Code lengths in 2-bit units
  localparam int CLASSES = 7;
  localparam int STEP_ZERO = LEN_ZERO / 2;
  localparam int STEP_RESERVED = LEN_RESERVED / 2;
  localparam int STEP_FULL = LEN_FULL / 2;
  localparam int STEP_ZZZX = LEN_ZZZX / 2;
  localparam int STEP_MMMX = LEN_MMMX / 2;
  localparam int STEP_MMXX = LEN_MMXX / 2;
  localparam int STEP_XXXX = LEN_XXXX / 2;
  localparam int STEPS [CLASSES] = '{STEP_ZERO, STEP_RESERVED, STEP_FULL, STEP_ZZZX, STEP_MMMX, STEP_MMXX, STEP_XXXX};
  localparam int LANDING_BITS = SITES + STEP_XXXX;

  // Build site number masks
  // The site past the window encodes as all ones, so a group there shifts in zeros.
  function automatic logic [SITES:0] site_mask(input int bit_index);
    site_mask = '0;
    for (int site = 0; site < SITES; site++) begin
      site_mask[site] = ((site >> bit_index) & 1) == 1;
    end
    site_mask[BEYOND] = 1'b1;
  endfunction

  localparam logic [SITES:0] SITE_MASK [8] = '{site_mask(0), site_mask(1), site_mask(2), site_mask(3), site_mask(4), site_mask(5), site_mask(6), site_mask(7)};

  logic gated_clk;
  logic gate_enable;

  // Line slots
  logic        current_valid;
  logic        current_parity;
  logic        current_raw;
  logic [1:0]  current_beats;
  logic [15:0] current_tag;
  logic        next_valid;
  logic        next_parity;
  logic        next_raw;
  logic [1:0]  next_beats;
  logic [15:0] next_tag;
  logic        reading_next;
  logic        line_parity;

  // Read in flight
  logic        fetch_valid;
  logic [1:0]  fetch_beat;
  logic        fetch_parity;

  // Window and prefetch
  logic [127:0] window [3];
  logic [2:0]   window_valid;
  logic [127:0] prefetch [2];
  logic [1:0]   prefetch_valid;

  // Position state
  logic [1:0]        group;
  logic [SITES:4]    position_hot;
  logic [7:0]        position;

  // Position stage outputs
  logic         stage_valid;
  logic         stage_first;
  logic         stage_last;
  logic         stage_raw;
  logic [15:0]  stage_tag;
  logic [135:0] stage_chunk;
  logic [5:0]   stage_relative [1:3];
  logic         stage_overrun;

  // Stage signals
  logic                switch_line;
  logic                advance;
  logic                group_ready;
  logic                bypass_beat;
  logic                arrival_parity;
  logic                arrival_window;
  logic                arrival_prefetch;
  logic [1:0]          arrival_slot;
  logic                current_after;
  logic                next_after;
  logic                reading_next_after;
  logic                start_allowed;
  logic                beat_allowed;
  logic                start_line;
  logic                start_current;
  logic                start_next;
  logic [WINDOW_BITS+7:0] window_bits;
  logic [3:0]          prefix;
  logic [SITES-1:0]    jump [CLASSES];
  logic [LANDING_BITS-1:0] landing;
  logic [SITES:0]      code_hot [5];
  logic [7:0]          code_site [1:4];
  logic                overrun;
  logic [7:0]          position_after;
  logic [135:0]        chunk;
  logic [5:0]          relative [1:3];
  logic [135:0]        codes;
  logic [3:0]          reserved;

  // Gate the clock
  assign gate_enable = rst | crb_rd_ok | current_valid | fetch_valid | stage_valid | dg_valid;

  lce_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // Check group readiness
  // Group 0 may take beat 1 from the buffer output in the cycle it arrives.
  assign bypass_beat = fetch_valid & (fetch_parity == current_parity) & (fetch_beat == 2'd1);
  always_comb begin
    if (current_raw) begin
      group_ready = window_valid[0];
      if (group == 2'd1) begin
        group_ready = window_valid[1];
      end
      if (group == 2'd2) begin
        group_ready = window_valid[2];
      end
    end else if (group == 2'd0) begin
      group_ready = window_valid[0] & ((current_beats == 2'd0) | window_valid[1] | bypass_beat);
    end else begin
      group_ready = window_valid[0] & ((current_beats == 2'd0) | window_valid[1]) & ((current_beats != 2'd2) | window_valid[2]);
    end
  end

  // Advance and reserve a rebuilt slot
  assign advance = current_valid & group_ready & ((group != 2'd0) | rrb_alloc_ok);
  assign rrb_alloc = advance & (group == 2'd0);
  assign switch_line = advance & (group == 2'd3);

  // Route the arriving beat
  assign arrival_parity = switch_line ? next_parity : current_parity;
  assign arrival_window = fetch_valid & (fetch_parity == arrival_parity);
  assign arrival_prefetch = fetch_valid & (fetch_parity != arrival_parity);
  assign arrival_slot = (fetch_beat == 2'd3) ? 2'd0 : fetch_beat;

  // Permit reads
  assign current_after = switch_line ? next_valid : current_valid;
  assign next_after = next_valid & ~switch_line;
  assign reading_next_after = reading_next & ~switch_line;
  assign start_allowed = ~current_after | ~next_after;

  // Raw beat 3 overwrites slot 0, so it waits until group 0 leaves.
  always_comb begin
    if (reading_next_after) begin
      beat_allowed = ~crb_rd_beat[1];
    end else if (crb_rd_beat == 2'd3) begin
      beat_allowed = (group != 2'd0) | advance;
    end else begin
      beat_allowed = 1'b1;
    end
  end

  assign crb_rd_en = crb_rd_ok & (crb_rd_first ? start_allowed : beat_allowed);
  assign start_line = crb_rd_en & crb_rd_first;
  assign start_current = start_line & ~current_after;
  assign start_next = start_line & current_after;

  // Update the line slots
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_parity <= 1'b0;
      next_valid <= 1'b0;
      next_parity <= 1'b0;
      reading_next <= 1'b0;
      line_parity <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_beat <= 2'd0;
      fetch_parity <= 1'b0;
      group <= 2'd0;
    end else begin
      current_valid <= start_current | current_after;
      next_valid <= start_next | next_after;
      reading_next <= start_line ? start_next : reading_next_after;
      fetch_valid <= crb_rd_en;
      fetch_beat <= crb_rd_beat;
      fetch_parity <= start_line ? ~line_parity : line_parity;
      if (start_line) begin
        line_parity <= ~line_parity;
      end
      if (start_current) begin
        current_parity <= ~line_parity;
      end else if (switch_line) begin
        current_parity <= next_parity;
      end
      if (start_next) begin
        next_parity <= ~line_parity;
      end
      if (advance) begin
        group <= group + 2'd1;
      end
    end
  end

  // Load line attributes
  always_ff @(posedge gated_clk) begin
    if (start_current) begin
      current_raw <= (crb_rd_beats == 2'd3);
      current_beats <= crb_rd_beats;
      current_tag <= crb_rd_tag;
    end else if (switch_line) begin
      current_raw <= next_raw;
      current_beats <= next_beats;
      current_tag <= next_tag;
    end
    if (start_next) begin
      next_raw <= (crb_rd_beats == 2'd3);
      next_beats <= crb_rd_beats;
      next_tag <= crb_rd_tag;
    end
  end

  // Update valid bits
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      window_valid <= 3'b000;
      prefetch_valid <= 2'b00;
    end else begin
      if (switch_line) begin
        window_valid <= {1'b0, prefetch_valid};
        prefetch_valid <= 2'b00;
      end else if (advance & current_raw & (group == 2'd0)) begin
        window_valid[0] <= 1'b0;
      end
      // arrival_slot is 0, 1 or 2, since a raw line's beat 3 lands in slot
      // 0, so index 3 is never written; each slot compares it on its own,
      // which gives every index a defined result
      for (int slot = 0; slot < 3; slot++) begin
        if (arrival_window & (arrival_slot == 2'(slot))) begin
          window_valid[slot] <= 1'b1;
        end
      end
      if (arrival_prefetch) begin
        prefetch_valid[fetch_beat[0]] <= 1'b1;
      end
    end
  end

  // Load window and prefetch
  // Slots past the line's beats are cleared, so that a code running past them reads no unknown bits after power-up.
  always_ff @(posedge gated_clk) begin
    if (arrival_window & (arrival_slot == 2'd0)) begin
      window[0] <= crb_rd_data;
    end else if (switch_line) begin
      window[0] <= prefetch[0];
    end

    if (arrival_window & (arrival_slot == 2'd1)) begin
      window[1] <= crb_rd_data;
    end else if (start_current) begin
      window[1] <= '0;
    end else if (switch_line) begin
      window[1] <= prefetch[1];
    end

    if (arrival_window & (arrival_slot == 2'd2)) begin
      window[2] <= crb_rd_data;
    end else if (start_current) begin
      window[2] <= '0;
    end

    if (arrival_prefetch & (fetch_beat == 2'd0)) begin
      prefetch[0] <= crb_rd_data;
    end

    if (arrival_prefetch & (fetch_beat == 2'd1)) begin
      prefetch[1] <= crb_rd_data;
    end else if (start_next) begin
      prefetch[1] <= '0;
    end
  end

  // Decode a length class at every even offset
  assign window_bits = {8'd0, window[2], window[1], window[0]};

  always_comb begin
    for (int site = 0; site < SITES; site++) begin
      prefix = window_bits[2*site +: 4];
      jump[0][site] = ~prefix[0] & ~prefix[1];
      jump[1][site] = prefix[0] & prefix[1] & prefix[2] & prefix[3];
      jump[2][site] = prefix[0] & ~prefix[1];
      jump[3][site] = prefix[0] & prefix[1] & ~prefix[2] & prefix[3];
      jump[4][site] = prefix[0] & prefix[1] & prefix[2] & ~prefix[3];
      jump[5][site] = prefix[0] & prefix[1] & ~prefix[2] & ~prefix[3];
      jump[6][site] = ~prefix[0] & prefix[1];
    end
  end

  // Step four codes, one jump each
  always_comb begin
    code_hot[0] = {position_hot, 3'b000, group == 2'd0};
    for (int code = 1; code <= 4; code++) begin
      landing = '0;
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        landing = landing | ((LANDING_BITS)'(code_hot[code-1][SITES-1:0] & jump[class_index]) << STEPS[class_index]);
      end
      code_hot[code] = {code_hot[code-1][BEYOND] | (|landing[LANDING_BITS-1:SITES]), landing[SITES-1:0]};
    end
  end

  // Encode the offsets of codes 1 to 4
  always_comb begin
    for (int code = 1; code <= 4; code++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        code_site[code][bit_index] = |(code_hot[code] & SITE_MASK[bit_index]);
      end
    end
  end

  // Flag a group ending past the stated beats
  always_comb begin
    case (current_beats)
      2'd0: overrun = |code_hot[4][BEYOND:65];
      2'd1: overrun = |code_hot[4][BEYOND:129];
      default: overrun = code_hot[4][BEYOND];
    endcase
  end

  // Choose the next position
  // A raw line reads beat 3 from slot 0.
  always_comb begin
    if (current_raw) begin
      position_after = (group == 2'd0) ? 8'd64 : ((group == 2'd1) ? 8'd128 : 8'd0);
    end else if (group == 2'd3) begin
      position_after = 8'd0;
    end else begin
      position_after = code_site[4];
    end
  end

  // Update the position
  // Group 0 starts at site 0, and four codes span at least 8 bits, so only sites from 4 up are stored.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      position_hot <= '0;
      position <= 8'd0;
    end else if (advance) begin
      position_hot <= (group == 2'd3) ? '0 : code_hot[4][SITES:4];
      position <= position_after;
    end
  end

  // Find code offsets inside the group
  always_comb begin
    for (int code = 1; code <= 3; code++) begin
      relative[code] = code_site[code][5:0] - position[5:0];
    end
  end

  // Shift the group out of the window
  always_comb begin
    chunk = 136'({136'd0, window[2], window[1], window[0]} >> {position, 1'b0});
    if ((group == 2'd0) & bypass_beat) begin
      chunk[135:128] = crb_rd_data[7:0];
    end
  end

  // Register the position stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= advance;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      stage_first <= (group == 2'd0);
      stage_last <= (group == 2'd3);
      stage_raw <= current_raw;
      stage_tag <= current_tag;
      stage_chunk <= chunk;
      stage_relative[1] <= relative[1];
      stage_relative[2] <= relative[2];
      stage_relative[3] <= relative[3];
      stage_overrun <= overrun & ~current_raw;
    end
  end

  // Align the four codes
  // Raw words leave as unmatched codes, so the rebuild needs no raw path.
  always_comb begin
    if (stage_raw) begin
      for (int word = 0; word < 4; word++) begin
        codes[34*word +: 34] = {stage_chunk[32*word +: 32], 2'b10};
      end
    end else begin
      codes[33:0] = stage_chunk[33:0];
      for (int code = 1; code <= 3; code++) begin
        codes[34*code +: 34] = 34'(stage_chunk >> {stage_relative[code], 1'b0});
      end
    end
  end

  // Flag reserved prefixes
  always_comb begin
    for (int code = 0; code < 4; code++) begin
      reserved[code] = &codes[34*code +: 4];
    end
  end

  // Register the group output
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      dg_valid <= 1'b0;
    end else begin
      dg_valid <= stage_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid) begin
      dg_first <= stage_first;
      dg_last <= stage_last;
      dg_tag <= stage_tag;
      dg_codes <= codes;
      dg_error <= ~stage_raw & (stage_overrun | (|reserved));
    end
  end

  assign idle = ~(current_valid | fetch_valid | stage_valid | dg_valid);

endmodule
