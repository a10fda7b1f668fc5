// Stream ingress
module lce_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         cfg_valid,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_tag,
  input  logic [1:0]   in_beats,

  input  logic [5:0]   buffer_reserved,
  output logic         buffer_alloc,
  output logic         buffer_wr_en,
  output logic [127:0] buffer_wr_data,
  output logic         buffer_wr_first,
  output logic         buffer_wr_last,
  output logic [15:0]  buffer_wr_tag,
  output logic [1:0]   buffer_wr_beats,

  output logic         idle
);

  logic         port_valid;
  logic [127:0] port_data;
  logic [15:0]  port_tag;
  logic [1:0]   port_beats;
  logic         ready_seen;
  logic         taken;
  logic [1:0]   remaining;
  logic [1:0]   remaining_next;
  logic         port_first;
  logic         port_last;

  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_tag;
  logic [1:0]   head_beats;
  logic         head_first;
  logic         head_last;
  logic [1:0]   unreserved;
  logic         slot_free;
  logic         line_allowed;
  logic         continuing;

  // Sample the port every cycle
  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_data <= in_data;
    port_tag <= in_tag;
    port_beats <= in_beats;
  end

  // Remember ready of the sampled cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= in_ready;
    end
  end

  assign taken = port_valid & ready_seen;

  // Track position in the line
  assign port_first = remaining == 2'd0;
  assign port_last = port_first ? (port_beats == 2'd0) : (remaining == 2'd1);

  always_comb begin
    remaining_next = remaining;
    if (taken) begin
      if (port_first) begin
        remaining_next = port_beats;
      end else begin
        remaining_next = remaining - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 2'd0;
    end else begin
      remaining <= remaining_next;
    end
  end

  // Pass the taken beat to the head
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    head_data <= port_data;
    head_tag <= port_tag;
    head_beats <= port_beats;
    head_first <= port_first;
    head_last <= port_last;
  end

  // Write the head beat, reserve on a first beat
  assign buffer_wr_en = head_valid;
  assign buffer_alloc = head_valid & head_first;
  assign buffer_wr_data = head_data;
  assign buffer_wr_first = head_first;
  assign buffer_wr_last = head_last;
  assign buffer_wr_tag = head_tag;
  assign buffer_wr_beats = head_beats;

  // Count the lines that hold no slot yet
  // A slot is reserved only when a line's first beat is written from the head, so a first beat in the head, the one
  // taken now and one that the port may take in this cycle are all counted against the free slots.
  assign unreserved = 2'(head_valid & head_first) + 2'(taken & port_first) + 2'(in_ready & (remaining_next == 2'd0));
  assign slot_free = 6'(buffer_reserved) + 6'(unreserved) < 6'd32;

  // Decide ready for the cycle after next
  assign line_allowed = ~hold & cfg_valid & slot_free;
  assign continuing = (remaining_next >= 2'd2) | ((remaining_next == 2'd1) & ~in_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= line_allowed | continuing;
    end
  end

  assign idle = ~taken & ~head_valid & (remaining == 2'd0);

  // Check that a started line never waits for a slot
  // The head writes in every cycle in which it holds a beat, so a first beat there must find its slot free.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(head_valid && head_first && buffer_reserved >= 6'd32));
    end
  end

endmodule
