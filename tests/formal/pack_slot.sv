// Packer emit slots
module pack_slot
  import lce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         grp_valid,
  input  logic         grp_first,
  input  logic         grp_last,
  input  logic [127:0] grp_words,
  input  logic [11:0]  grp_type,
  input  logic [15:0]  grp_index,
  input  logic [15:0]  grp_tag,
  input  logic [1:0]   grp_limit
);

  localparam int STAGES = 5;
  localparam int BUILD = 4;

  logic         pk_valid;
  logic         pk_first;
  logic         pk_last;
  logic [127:0] pk_words;
  logic [11:0]  pk_type;
  logic [15:0]  pk_index;
  logic [15:0]  pk_tag;
  logic         pk_raw;
  logic [1:0]   pk_beats;
  logic         size_idle;
  logic         pwb_wr_en;
  logic [127:0] pwb_wr_data;
  logic         pwb_wr_first;
  logic         pwb_wr_last;
  logic [15:0]  pwb_wr_tag;
  logic [1:0]   pwb_wr_beats;
  logic         packer_idle;
  logic         running;
  logic [1:0]   position;
  logic         order_ok;

  lce_cmp_size u_cmp_size (
    .clk, .rst, .grp_valid, .grp_first, .grp_last, .grp_words, .grp_type, .grp_index, .grp_tag, .grp_limit,
    .pk_valid, .pk_first, .pk_last, .pk_words, .pk_type, .pk_index, .pk_tag, .pk_raw, .pk_beats, .idle(size_idle)
  );

  lce_packer u_packer (
    .clk, .rst, .test_enable, .pk_valid, .pk_first, .pk_last, .pk_words, .pk_type, .pk_index, .pk_tag, .pk_raw,
    .pk_beats, .pwb_wr_en, .pwb_wr_data, .pwb_wr_first, .pwb_wr_last, .pwb_wr_tag, .pwb_wr_beats,
    .idle(packer_idle)
  );

  // Take the matcher's group order as given
  group_order u_order (.clk, .rst, .grp_valid, .grp_first, .grp_last, .running, .position, .order_ok);

  always_comb begin
    assume (order_ok);
  end

  function automatic logic [9:0] group_length(input logic [11:0] types);
    group_length = 10'(code_length(types[2:0])) + 10'(code_length(types[5:3])) + 10'(code_length(types[8:6]))
                 + 10'(code_length(types[11:9]));
  endfunction

  // Sum the line at the sizer input
  logic [9:0] line_sum;
  logic [9:0] line_total;

  assign line_total = (grp_first ? 10'd0 : line_sum) + group_length(grp_type);

  always_ff @(posedge clk) begin
    if (grp_valid) begin
      line_sum <= grp_last ? 10'd0 : line_total;
    end
  end

  // Follow each group through the three delay stages, the sizer output and the packer's build stage
  // The line total is known only once the last group arrives, so it is given to the stages that then hold the
  // line's other groups.
  logic [1:0] stage_position [STAGES];
  logic [9:0] stage_total [STAGES];
  logic       stage_valid [STAGES];
  logic       stage_first [STAGES];
  logic       stage_last [STAGES];
  logic [9:0] stage_length [STAGES];

  always_ff @(posedge clk) begin
    stage_position[0] <= position;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_position[stage] <= stage_position[stage-1];
    end
    for (int stage = 1; stage < BUILD; stage++) begin
      stage_total[stage] <= (grp_valid && grp_last) ? line_total : stage_total[stage-1];
    end
    if (grp_valid && grp_last) begin
      stage_total[0] <= line_total;
    end
    stage_total[BUILD] <= stage_total[BUILD-1];
  end

  always_comb begin
    for (int stage = 0; stage < 3; stage++) begin
      stage_valid[stage] = u_cmp_size.delay_valid[stage];
      stage_first[stage] = u_cmp_size.delay_first[stage];
      stage_last[stage] = u_cmp_size.delay_last[stage];
      stage_length[stage] = group_length(u_cmp_size.delay_type[stage]);
    end
    stage_valid[3] = pk_valid;
    stage_first[3] = pk_first;
    stage_last[3] = pk_last;
    stage_length[3] = group_length(pk_type);
    stage_valid[BUILD] = u_packer.build_valid;
    stage_first[BUILD] = 1'b0;
    stage_last[BUILD] = u_packer.build_last;
    stage_length[BUILD] = 10'(u_packer.build_length);
  end

  // Add the bits of the build group's line that are still upstream
  logic [11:0] upstream;

  always_comb begin
    upstream = 12'd0;
    if (stage_position[BUILD] <= 2'd2) begin
      upstream = upstream + 12'(stage_length[3]);
    end
    if (stage_position[BUILD] <= 2'd1) begin
      upstream = upstream + 12'(stage_length[2]);
    end
    if (stage_position[BUILD] == 2'd0) begin
      upstream = upstream + 12'(stage_length[1]);
    end
  end

  // Invariants that make the slot property inductive
  always_comb begin
    // Keep the sizer's running sum
    assert (running == (stage_valid[0] && stage_position[0] != 2'd3));
    if (running) begin
      assert (position == stage_position[0] + 2'd1);
      assert (u_cmp_size.line_bits == line_sum);
      assert (line_sum == stage_length[0] + ((position >= 2'd2) ? stage_length[1] : 10'd0)
                          + ((position == 2'd3) ? stage_length[2] : 10'd0));
    end

    // Hold whole lines in order
    for (int stage = 0; stage < STAGES; stage++) begin
      if (stage_valid[stage]) begin
        assert (stage_last[stage] == (stage_position[stage] == 2'd3));
        if (stage < BUILD) begin
          assert (stage_first[stage] == (stage_position[stage] == 2'd0));
        end
      end
      if (stage > 0 && stage_valid[stage] && stage_position[stage] != 2'd3) begin
        assert (stage_valid[stage-1] && stage_position[stage-1] == stage_position[stage] + 2'd1);
        assert (stage_total[stage-1] == stage_total[stage]);
      end
      if (stage < BUILD && stage_valid[stage] && stage_position[stage] != 2'd0) begin
        assert (stage_valid[stage+1] && stage_position[stage+1] == stage_position[stage] - 2'd1);
      end
    end

    // Relate the raw decision to the line total
    if (stage_valid[3] && stage_position[3] == 2'd0 && stage_valid[0] && stage_position[0] == 2'd3) begin
      assert (stage_total[3] == stage_length[3] + stage_length[2] + stage_length[1] + stage_length[0]);
    end
    if (stage_valid[3] && !pk_raw) begin
      assert (stage_total[3] <= 10'd384);
    end
    if (stage_valid[3] && stage_valid[BUILD] && stage_position[BUILD] != 2'd3) begin
      assert (u_packer.build_raw == pk_raw);
    end

    // Count the packed line's bits
    assert (u_packer.build_length <= 8'd136);
    if (stage_valid[BUILD] && !u_packer.build_raw) begin
      assert (stage_total[BUILD] <= 10'd384);
      assert (12'(stage_total[BUILD]) == 12'(u_packer.line_beat) * 12'd128 + 12'(u_packer.fill)
                                          + 12'(stage_length[BUILD]) + upstream);
    end
    if (!stage_valid[BUILD] || stage_position[BUILD] == 2'd0) begin
      assert (u_packer.line_beat == 2'd0 && u_packer.fill == 7'd0);
    end
  end

  // Never fill the second emit slot in the fourth beat of a line
  // A surviving mutant of the mutation check holds line_beat[1] at 0 in that slot's first-beat flag, so the flag it
  // would load is compared with the RTL's as well.
  logic [1:0] slot;
  logic       mutant_first;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      slot = u_packer.emit_select[k];
      mutant_first = (((slot == 2'd1) ? {1'b0, u_packer.line_beat[0]} : u_packer.line_beat) + slot) == 2'd0;
      assert (!(u_packer.take_emit[k] && slot == 2'd1 && u_packer.line_beat == 2'd3));
      if (u_packer.take_emit[k]) begin
        assert (u_packer.emit_first[slot] == mutant_first);
      end
    end
  end

endmodule
