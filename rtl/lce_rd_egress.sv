// Host read egress
module lce_rd_egress (
  input  logic         clk,
  input  logic         rst,

  input  logic         rrb_rd_ok,
  input  logic [15:0]  rrb_rd_tag,
  input  logic         rrb_rd_poison,
  input  logic [127:0] rrb_rd_data,
  output logic         rrb_rd_en,

  output logic         hr_valid,
  input  logic         hr_ready,
  output logic [127:0] hr_data,
  output logic [15:0]  hr_tag,
  output logic [1:0]   hr_beats,
  output logic         hr_poison,

  output logic         idle
);

  // Beats read ahead of the output registers
  localparam int STAGE = 3;

  logic             fetch_valid;
  logic [15:0]      fetch_tag;
  logic             fetch_poison;
  logic             ready_seen;
  logic             valid_seen;
  logic             offer_seen;
  logic             taken;
  logic [1:0]       head;

  logic [STAGE-1:0] stage_valid;
  logic [127:0]     stage_data [STAGE];
  logic [15:0]      stage_tag [STAGE];
  logic [STAGE-1:0] stage_poison;
  logic [STAGE-1:0] stage_valid_next;
  logic [STAGE-1:0] stage_shift;
  logic [STAGE-1:0] stage_load;
  logic [1:0]       occupancy;
  logic [1:0]       insert;

  logic             offer_valid;
  logic [127:0]     offer_data;
  logic [15:0]      offer_tag;
  logic             offer_poison;
  logic             output_load;

  // Learn of a transfer one cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
      offer_seen <= 1'b0;
    end else begin
      ready_seen <= hr_ready;
      valid_seen <= hr_valid;
      offer_seen <= offer_valid;
    end
  end

  assign taken = offer_seen & (ready_seen | ~valid_seen);
  assign head = 2'(taken);

  // Offer the oldest beat not yet taken
  // The beat read last cycle is offered straight from the buffer when nothing older waits.
  always_comb begin
    offer_valid = fetch_valid;
    offer_data = rrb_rd_data;
    offer_tag = fetch_tag;
    offer_poison = fetch_poison;
    if (stage_valid[head]) begin
      offer_valid = 1'b1;
      offer_data = stage_data[head];
      offer_tag = stage_tag[head];
      offer_poison = stage_poison[head];
    end
  end

  // Rebuilt lines are always four beats
  assign hr_beats = 2'd3;

  // Hold the output registers on the port ready
  assign output_load = hr_ready | ~hr_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      hr_valid <= 1'b0;
    end else if (output_load) begin
      hr_valid <= offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hr_data <= '0;
      hr_tag <= '0;
      hr_poison <= '0;
    end else if (output_load) begin
      hr_data <= offer_data;
      hr_tag <= offer_tag;
      hr_poison <= offer_poison;
    end
  end

  // Issue a read when the stage has room for it
  // Room counts the beat read last cycle and assumes no beat leaves before it lands.
  always_comb begin
    occupancy = 2'(stage_valid[0]) + 2'(stage_valid[1]) + 2'(stage_valid[2]);
    rrb_rd_en = rrb_rd_ok & ((3'(occupancy) - 3'(taken) + 3'(fetch_valid)) <= 3'd2);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= rrb_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rrb_rd_en) begin
      fetch_tag <= rrb_rd_tag;
      fetch_poison <= rrb_rd_poison;
    end
  end

  // Drop the taken beat and append the fetched one
  always_comb begin
    insert = occupancy - 2'(taken);
    for (int k = 0; k < STAGE; k++) begin
      stage_load[k] = fetch_valid & (insert == 2'(k));
      stage_shift[k] = taken & ~stage_load[k];
      if (stage_load[k]) begin
        stage_valid_next[k] = 1'b1;
      end else if (taken) begin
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
        stage_data[k] <= rrb_rd_data;
        stage_tag[k] <= fetch_tag;
        stage_poison[k] <= fetch_poison;
      end else if (stage_shift[k] && k < STAGE - 1) begin
        stage_data[k] <= stage_data[(k + 1) % STAGE];
        stage_tag[k] <= stage_tag[(k + 1) % STAGE];
        stage_poison[k] <= stage_poison[(k + 1) % STAGE];
      end
    end
  end

  assign idle = ~hr_valid & ~stage_valid[0] & ~fetch_valid;

  // Check stage room
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fetch_valid && insert == 2'd3));
    end
  end

endmodule
