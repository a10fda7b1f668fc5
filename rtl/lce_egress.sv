// Stream egress
module lce_egress #(
  // Beats on the memory write stream, poison on the host read stream
  parameter int SIDE_BITS = 2
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         buffer_rd_ok,
  input  logic [15:0]  buffer_rd_tag,
  input  logic [SIDE_BITS-1:0] buffer_rd_side,
  input  logic [127:0] buffer_rd_data,
  output logic         buffer_rd_en,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [15:0]  out_tag,
  output logic [SIDE_BITS-1:0] out_side,

  output logic         idle
);

  // Beats read ahead of the output registers
  localparam int STAGE = 3;

  logic             fetch_valid;
  logic [15:0]      fetch_tag;
  logic [SIDE_BITS-1:0] fetch_side;
  logic             ready_seen;
  logic             valid_seen;
  logic             offer_seen;
  logic             taken;
  logic [1:0]       head;

  logic [STAGE-1:0] stage_valid;
  logic [127:0]     stage_data [STAGE];
  logic [15:0]      stage_tag [STAGE];
  logic [SIDE_BITS-1:0] stage_side [STAGE];
  logic [STAGE-1:0] stage_valid_next;
  logic [STAGE-1:0] stage_shift;
  logic [STAGE-1:0] stage_load;
  logic [1:0]       occupancy;
  logic [1:0]       insert;

  logic             offer_valid;
  logic [127:0]     offer_data;
  logic [15:0]      offer_tag;
  logic [SIDE_BITS-1:0] offer_side;
  logic             output_load;

  // Learn of a transfer one cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
      offer_seen <= 1'b0;
    end else begin
      ready_seen <= out_ready;
      valid_seen <= out_valid;
      offer_seen <= offer_valid;
    end
  end

  assign taken = offer_seen & (ready_seen | ~valid_seen);
  assign head = 2'(taken);

  // Offer the oldest beat not yet taken
  // The beat read last cycle is offered straight from the buffer when nothing older waits.
  always_comb begin
    offer_valid = fetch_valid;
    offer_data = buffer_rd_data;
    offer_tag = fetch_tag;
    offer_side = fetch_side;
    if (stage_valid[head]) begin
      offer_valid = 1'b1;
      offer_data = stage_data[head];
      offer_tag = stage_tag[head];
      offer_side = stage_side[head];
    end
  end

  // Hold the output registers on the port ready
  // The data registers keep their last beat while nothing is offered, so that no unknown read data reaches the port
  assign output_load = out_ready | ~out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (output_load) begin
      out_valid <= offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= '0;
      out_tag <= '0;
      out_side <= '0;
    end else if (output_load && offer_valid) begin
      out_data <= offer_data;
      out_tag <= offer_tag;
      out_side <= offer_side;
    end
  end

  // Issue a read when the stage has room for it
  // Room counts the beat read last cycle and assumes no beat leaves before it lands.
  always_comb begin
    occupancy = 2'(stage_valid[0]) + 2'(stage_valid[1]) + 2'(stage_valid[2]);
    buffer_rd_en = buffer_rd_ok & ((3'(occupancy) - 3'(taken) + 3'(fetch_valid)) <= 3'd2);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= buffer_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_rd_en) begin
      fetch_tag <= buffer_rd_tag;
      fetch_side <= buffer_rd_side;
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
        stage_data[k] <= buffer_rd_data;
        stage_tag[k] <= fetch_tag;
        stage_side[k] <= fetch_side;
      end else if (stage_shift[k] && k < STAGE - 1) begin
        stage_data[k] <= stage_data[(k + 1) % STAGE];
        stage_tag[k] <= stage_tag[(k + 1) % STAGE];
        stage_side[k] <= stage_side[(k + 1) % STAGE];
      end
    end
  end

  assign idle = ~out_valid & ~stage_valid[0] & ~fetch_valid;

  // Check stage room
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fetch_valid && insert == 2'd3));
    end
  end

endmodule
