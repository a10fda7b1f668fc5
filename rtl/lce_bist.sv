// Memory test

module lce_bist (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_enable,

  // Control and status
  input  logic       start,
  input  logic       status_clear,
  input  logic       lane_idle,
  output logic       busy,
  output logic       done,
  output logic       fail,
  output logic [7:0] fail_mask,

  // Lane and buffers
  output logic       hold,
  output logic       active,
  output logic       clear,
  output logic       wen,
  output logic [6:0] waddr,
  output logic       wdata,
  output logic       ren,
  output logic [6:0] raddr,
  output logic       check,
  output logic       expected,
  input  logic [7:0] fail_in
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_RUN,
    STATE_FINISH
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       gated_clk;
  state_t     state;
  logic       drained;
  logic [2:0] element;
  logic [7:0] step;
  logic [1:0] wait_count;
  logic       read_expect;
  logic       ascending;
  logic       element_reads;
  logic       element_writes;
  logic       read_value;
  logic       write_value;
  logic [6:0] step_address;
  logic [6:0] previous_address;
  logic       element_end;

  // Run the clock only when needed
  lce_clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst || start || status_clear || busy),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // March C- elements
  // 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1), 4 down (r1, w0), 5 up (r0)
  assign ascending = element != 3'd3 && element != 3'd4;
  assign element_reads = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;

  // Read each address, then write it one step later
  assign step_address = ascending ? step[6:0] : ~step[6:0];
  assign previous_address = ascending ? step[6:0] - 7'd1 : ~(step[6:0] - 7'd1);
  assign element_end = step[7];

  // Sequence the run
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      drained <= 1'b0;
      element <= '0;
      step <= '0;
      wait_count <= '0;
      busy <= 1'b0;
      hold <= 1'b0;
      active <= 1'b0;
      clear <= 1'b0;
    end else begin
      clear <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_DRAIN;
            drained <= 1'b0;
            busy <= 1'b1;
            hold <= 1'b1;
            clear <= 1'b1;
          end
        end

        // Take the macros once the lane has been idle for two cycles in a row
        STATE_DRAIN: begin
          drained <= lane_idle;
          if (drained && lane_idle) begin
            state <= STATE_RUN;
            active <= 1'b1;
            element <= '0;
            step <= '0;
          end
        end

        STATE_RUN: begin
          if (element_end) begin
            step <= '0;
            element <= element + 3'd1;
            if (element == LAST_ELEMENT) begin
              state <= STATE_FINISH;
              wait_count <= '0;
            end
          end else begin
            step <= step + 8'd1;
          end
        end

        // Let the last compare settle
        default: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= STATE_IDLE;
            busy <= 1'b0;
            hold <= 1'b0;
            active <= 1'b0;
          end
        end
      endcase
    end
  end

  // Drive the macros from registers
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      wen <= 1'b0;
      waddr <= '0;
      wdata <= 1'b0;
      ren <= 1'b0;
      raddr <= '0;
      read_expect <= 1'b0;
      check <= 1'b0;
      expected <= 1'b0;
    end else begin
      wen <= state == STATE_RUN && element_writes && step != 8'd0;
      waddr <= previous_address;
      wdata <= write_value;
      ren <= state == STATE_RUN && element_reads && !element_end;
      raddr <= step_address;
      read_expect <= read_value;
      check <= ren;
      expected <= read_expect;
    end
  end

  // Report the result
  always_ff @(posedge gated_clk) begin
    if (rst || status_clear) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_mask <= '0;
    end else if (state == STATE_IDLE && start) begin
      fail <= 1'b0;
      fail_mask <= '0;
    end else if (state == STATE_FINISH && wait_count == 2'd2) begin
      done <= 1'b1;
      fail <= fail_in != 8'd0;
      fail_mask <= fail_in;
    end
  end

endmodule
