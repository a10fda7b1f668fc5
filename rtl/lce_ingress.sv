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

  input  logic         buffer_alloc_ok,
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

  // Head register and two-beat input stage
  localparam int STAGE = 3;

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

  logic [STAGE-1:0] stage_valid;
  logic [127:0]     stage_data [STAGE];
  logic [15:0]      stage_tag [STAGE];
  logic [1:0]       stage_beats [STAGE];
  logic [STAGE-1:0] stage_first;
  logic [STAGE-1:0] stage_last;
  logic [STAGE-1:0] stage_valid_next;
  logic [STAGE-1:0] stage_shift;
  logic [STAGE-1:0] stage_load;
  logic [1:0]       occupancy;
  logic [1:0]       insert;
  logic             pop;
  logic [2:0]       future;
  logic             space_ok;
  logic [2:0]       unreserved;
  logic             slot_free;
  logic             line_allowed;
  logic             continuing;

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

  // Write the head beat, reserve on a first beat
  assign buffer_wr_en = stage_valid[0] & (~stage_first[0] | buffer_alloc_ok);
  assign buffer_alloc = stage_valid[0] & stage_first[0] & buffer_alloc_ok;
  assign buffer_wr_data = stage_data[0];
  assign buffer_wr_first = stage_first[0];
  assign buffer_wr_last = stage_last[0];
  assign buffer_wr_tag = stage_tag[0];
  assign buffer_wr_beats = stage_beats[0];
  assign pop = buffer_wr_en;

  // Shift the stage and append the taken beat
  always_comb begin
    occupancy = 2'(stage_valid[0]) + 2'(stage_valid[1]) + 2'(stage_valid[2]);
    insert = occupancy - 2'(pop);
    for (int k = 0; k < STAGE; k++) begin
      stage_load[k] = taken & (insert == 2'(k));
      stage_shift[k] = pop & ~stage_load[k];
      if (stage_load[k]) begin
        stage_valid_next[k] = 1'b1;
      end else if (pop) begin
        stage_valid_next[k] = (k < STAGE - 1) ? stage_valid[(k + 1) % STAGE] : 1'b0;
      end else begin
        stage_valid_next[k] = stage_valid[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < STAGE; k++) begin
      if (stage_load[k]) begin
        stage_data[k] <= port_data;
        stage_tag[k] <= port_tag;
        stage_beats[k] <= port_beats;
        stage_first[k] <= port_first;
        stage_last[k] <= port_last;
      end else if (stage_shift[k] && k < STAGE - 1) begin
        stage_data[k] <= stage_data[(k + 1) % STAGE];
        stage_tag[k] <= stage_tag[(k + 1) % STAGE];
        stage_beats[k] <= stage_beats[(k + 1) % STAGE];
        stage_first[k] <= stage_first[(k + 1) % STAGE];
        stage_last[k] <= stage_last[(k + 1) % STAGE];
      end
    end
  end

  // Decide ready for the cycle after next
  // The beat of the current cycle is still unknown, so space is counted as if it arrives.
  assign future = 3'(occupancy) + 3'(taken) - 3'(pop) + 3'(in_ready);
  assign space_ok = future <= 3'd2;

  // Count the lines that hold no slot yet
  // A slot is reserved only when a line's first beat reaches the head of the stage, so the first beats in the
  // stage, the one taken now and one that the port may take in this cycle are all counted against the free slots.
  assign unreserved = 3'(stage_valid[0] & stage_first[0]) + 3'(stage_valid[1] & stage_first[1])
    + 3'(stage_valid[2] & stage_first[2]) + 3'(taken & port_first) + 3'(in_ready & (remaining_next == 2'd0));
  assign slot_free = 6'(buffer_reserved) + 6'(unreserved) < 6'd32;
  assign line_allowed = ~hold & cfg_valid & buffer_alloc_ok & slot_free;
  assign continuing = (remaining_next >= 2'd2) | ((remaining_next == 2'd1) & ~in_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= space_ok & (line_allowed | continuing);
    end
  end

  assign idle = ~taken & ~stage_valid[0] & (remaining == 2'd0);

  // Check stage room
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(taken && insert == 2'd3));
    end
  end

  // Check that a started line never waits for a slot
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(stage_valid[0] && stage_first[0] && !buffer_alloc_ok));
    end
  end

endmodule
