// Group order at the sizer input
module group_order (
  input  logic       clk,
  input  logic       rst,
  input  logic       grp_valid,
  input  logic       grp_first,
  input  logic       grp_last,
  output logic       running,
  output logic [1:0] position,
  output logic       order_ok
);

  logic reset_seen;

  // Count the groups of the line in progress
  always_ff @(posedge clk) begin
    reset_seen <= rst;
    if (rst) begin
      running <= 1'b0;
      position <= 2'd0;
    end else if (grp_valid) begin
      running <= !grp_last;
      position <= position + 2'd1;
    end
  end

  // Four groups in a row, first to last, and none in the cycle after a reset
  always_comb begin
    order_ok = !(reset_seen && grp_valid);
    if (running) begin
      order_ok = order_ok && grp_valid && !grp_first && grp_last == (position == 2'd3);
    end else begin
      order_ok = order_ok && (!grp_valid || (grp_first && !grp_last && position == 2'd0));
    end
  end

endmodule
