// Matcher group order
module match_order (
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
  input  logic         pwb_alloc_ok
);

  logic         uwb_rd_en;
  logic         pwb_alloc;
  logic         grp_valid;
  logic         grp_first;
  logic         grp_last;
  logic [127:0] grp_words;
  logic [11:0]  grp_type;
  logic [15:0]  grp_index;
  logic [15:0]  grp_tag;
  logic [1:0]   grp_limit;
  logic         idle;
  logic         running;
  logic [1:0]   position;
  logic         order_ok;

  lce_cmp_match u_cmp_match (
    .clk, .rst, .test_enable, .limit, .uwb_rd_ok, .uwb_rd_line_ok, .uwb_rd_first, .uwb_rd_tag, .uwb_rd_beats,
    .uwb_rd_en, .uwb_rd_data, .pwb_alloc_ok, .pwb_alloc, .grp_valid, .grp_first, .grp_last, .grp_words, .grp_type,
    .grp_index, .grp_tag, .grp_limit, .idle
  );

  group_order u_order (.clk, .rst, .grp_valid, .grp_first, .grp_last, .running, .position, .order_ok);

  always_comb begin
    assert (order_ok);
  end

endmodule
