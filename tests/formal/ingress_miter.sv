// Read ingress against a mutant copy
module ingress_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         cfg_valid,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_tag,
  input  logic [1:0]   in_beats,
  input  logic         read
);

  logic         in_ready [2];
  logic         alloc_ok [2];
  logic [5:0]   reserved [2];
  logic         alloc [2];
  logic         wr_en [2];
  logic [127:0] wr_data [2];
  logic         wr_first [2];
  logic         wr_last [2];
  logic [15:0]  wr_tag [2];
  logic [1:0]   wr_beats [2];
  logic         idle [2];

  lce_ingress u_written (
    .clk, .rst, .hold, .cfg_valid, .in_valid, .in_ready(in_ready[0]), .in_data, .in_tag, .in_beats,
    .buffer_alloc_ok(alloc_ok[0]), .buffer_reserved(reserved[0]), .buffer_alloc(alloc[0]),
    .buffer_wr_en(wr_en[0]), .buffer_wr_data(wr_data[0]), .buffer_wr_first(wr_first[0]),
    .buffer_wr_last(wr_last[0]), .buffer_wr_tag(wr_tag[0]), .buffer_wr_beats(wr_beats[0]), .idle(idle[0])
  );

  lce_ingress_mutant u_mutant (
    .clk, .rst, .hold, .cfg_valid, .in_valid, .in_ready(in_ready[1]), .in_data, .in_tag, .in_beats,
    .buffer_alloc_ok(alloc_ok[1]), .buffer_reserved(reserved[1]), .buffer_alloc(alloc[1]),
    .buffer_wr_en(wr_en[1]), .buffer_wr_data(wr_data[1]), .buffer_wr_first(wr_first[1]),
    .buffer_wr_last(wr_last[1]), .buffer_wr_tag(wr_tag[1]), .buffer_wr_beats(wr_beats[1]), .idle(idle[1])
  );

  // Count reserved slots as the tracker does
  // A read may end a line in any cycle in which the buffer has a reserved slot, which covers every
  // order that the parser can take.
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic       read_done;
    logic [5:0] reserved_next;
    logic       alloc_ok_register;

    assign read_done = read && reserved[side] != 6'd0;
    assign reserved_next = reserved[side] + 6'(alloc[side]) - 6'(read_done);

    always_ff @(posedge clk) begin
      if (rst) begin
        reserved[side] <= '0;
        alloc_ok_register <= 1'b0;
      end else begin
        reserved[side] <= reserved_next;
        alloc_ok_register <= reserved_next < 6'd32;
      end
    end

    // Hold the mutant side's alloc_ok high
    assign alloc_ok[side] = alloc_ok_register | (side == 1);
  end

  // Start in reset
  logic started;
  logic reset_seen;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_seen <= rst;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Keep cfg_valid low in the cycle after a reset
  // The lane's cfg_valid is a register that mrst clears, and it rises only after the restart wait.
  always_comb begin
    if (reset_seen) begin
      assume (!cfg_valid);
    end
  end

  // Compare every output that the lane uses
  always_comb begin
    assert (in_ready[0] == in_ready[1]);
    assert (alloc[0] == alloc[1]);
    assert (wr_en[0] == wr_en[1]);
    assert (idle[0] == idle[1]);
    if (wr_en[0]) begin
      assert (wr_data[0] == wr_data[1]);
      assert (wr_first[0] == wr_first[1]);
      assert (wr_last[0] == wr_last[1]);
      assert (wr_tag[0] == wr_tag[1]);
      assert (wr_beats[0] == wr_beats[1]);
    end
  end

endmodule
