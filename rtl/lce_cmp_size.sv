// Line size and raw decision
module lce_cmp_size
  import lce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         grp_valid,
  input  logic         grp_first,
  input  logic         grp_last,
  input  logic [127:0] grp_words,
  input  logic [11:0]  grp_type,
  input  logic [15:0]  grp_index,
  input  logic [15:0]  grp_tag,
  input  logic [1:0]   grp_limit,

  output logic         pk_valid,
  output logic         pk_first,
  output logic         pk_last,
  output logic [127:0] pk_words,
  output logic [11:0]  pk_type,
  output logic [15:0]  pk_index,
  output logic [15:0]  pk_tag,
  output logic         pk_raw,
  output logic [1:0]   pk_beats,

  output logic         idle
);

  // Groups wait three stages here and leave from the output registers
  localparam int DELAY = 3;

  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_first;
  logic [DELAY-1:0] delay_last;
  logic [127:0]     delay_words [DELAY];
  logic [11:0]      delay_type [DELAY];
  logic [15:0]      delay_index [DELAY];
  logic [15:0]      delay_tag [DELAY];

  logic [7:0]       group_bits;
  logic [9:0]       line_bits;
  logic [9:0]       total_bits;
  logic [2:0]       packed_beats;
  logic             raw;

  // Count bits of the incoming group
  always_comb begin
    group_bits = 8'd0;
    for (int i = 0; i < 4; i++) begin
      group_bits = group_bits + 8'(code_length(grp_type[3 * i +: 3]));
    end
  end

  // Add up the line
  always_ff @(posedge clk) begin
    if (grp_valid) begin
      line_bits <= total_bits;
    end
  end

  assign total_bits = (grp_first ? 10'd0 : line_bits) + 10'(group_bits);

  // Decide raw on the last group
  // A line is raw when its packed beats exceed the limit plus one, and always at limit 3.
  assign packed_beats = 3'((total_bits + 10'd127) >> 7);
  assign raw = (grp_limit == 2'd3) | (packed_beats > 3'(grp_limit) + 3'd1);

  always_ff @(posedge clk) begin
    if (grp_valid && grp_last) begin
      pk_raw <= raw;
      pk_beats <= raw ? 2'd3 : 2'(packed_beats - 3'd1);
    end
  end

  // Delay the groups until the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
      pk_valid <= 1'b0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], grp_valid};
      pk_valid <= delay_valid[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    delay_first[0] <= grp_first;
    delay_last[0] <= grp_last;
    delay_words[0] <= grp_words;
    delay_type[0] <= grp_type;
    delay_index[0] <= grp_index;
    delay_tag[0] <= grp_tag;
    for (int k = 1; k < DELAY; k++) begin
      delay_first[k] <= delay_first[k - 1];
      delay_last[k] <= delay_last[k - 1];
      delay_words[k] <= delay_words[k - 1];
      delay_type[k] <= delay_type[k - 1];
      delay_index[k] <= delay_index[k - 1];
      delay_tag[k] <= delay_tag[k - 1];
    end
    pk_first <= delay_first[DELAY-1];
    pk_last <= delay_last[DELAY-1];
    pk_words <= delay_words[DELAY-1];
    pk_type <= delay_type[DELAY-1];
    pk_index <= delay_index[DELAY-1];
    pk_tag <= delay_tag[DELAY-1];
  end

  assign idle = ~(|delay_valid) & ~pk_valid;

  // Check lines arrive as four groups
  always_ff @(posedge clk) begin
    if (!rst && delay_valid[DELAY-1] && delay_first[DELAY-1]) begin
      assert (grp_valid && grp_last);
    end
  end

endmodule
