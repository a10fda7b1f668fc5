// Ring registers and their crossing

module lce_regs (
  // Ring clock side
  input  logic        rclk,
  input  logic        rrst,
  input  logic [7:0]  reg_address,
  input  logic        reg_write,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,

  // Lane clock side
  input  logic        mclk,
  input  logic        mrst,
  output logic        cfg_valid,
  output logic [1:0]  packed_limit,
  output logic        bist_start,
  output logic        bist_status_clear,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [7:0]  bist_fail_mask,
  input  logic [15:0] raw_lines,
  input  logic [15:0] poisoned_lines
);

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_BIST = 8'h01;
  localparam logic [7:0] ADDRESS_RAW_LINES = 8'h02;
  localparam logic [7:0] ADDRESS_POISONED_LINES = 8'h03;
  localparam logic [1:0] LIMIT_DEFAULT = 2'd2;

  // mclk cycles that the loop waits after mrst before it takes a snapshot or raises the request.
  // mrst drops the request at once, and rclk has stopped capturing once its synchronizer
  // shows the request low: at most three rclk edges later, then one more for the acknowledge
  // to fall. 40 cycles at 900 MHz are 44 ns, five and a half 8 ns rclk periods; the
  // acknowledge's own synchronizer is then waited for by the loop as before.
  localparam int RESTART_WAIT = 40;

  // Ring clock registers
  logic [1:0] ctrl_limit;
  logic       bist_pending;
  logic       bist_in_flight;
  logic       fresh;
  logic       ack;
  logic [1:0] hold_limit;
  logic       hold_bist;
  logic       hold_clear;
  logic       status_busy;
  logic       status_done;
  logic       status_fail;
  logic [7:0] status_mask;
  logic [15:0] status_raw_lines;
  logic [15:0] status_poisoned_lines;
  logic       req_sync;
  logic       capture;
  logic       busy_read;
  logic       bist_request;

  // Lane clock registers
  logic       req;
  logic       ack_sync;
  logic       snapshot_busy;
  logic       snapshot_done;
  logic       snapshot_fail;
  logic [7:0] snapshot_mask;
  logic [15:0] snapshot_raw_lines;
  logic [15:0] snapshot_poisoned_lines;
  logic [5:0] restart_count;
  logic       restart_done;
  logic       copy_idle;

  // Bring the request to the ring clock
  lce_sync #(.WIDTH(1)) u_req_sync (
    .clk(rclk),
    .async_in(req),
    .sync_out(req_sync)
  );

  // Decode ring accesses
  assign busy_read = bist_pending || bist_in_flight || status_busy;
  assign bist_request = reg_write && reg_address == ADDRESS_BIST && reg_write_data[0] && !busy_read;
  assign capture = req_sync && !ack;

  always_comb begin
    case (reg_address)
      ADDRESS_CTRL: reg_read_data = {14'd0, ctrl_limit};
      ADDRESS_BIST: reg_read_data = {status_mask, 5'd0, status_fail, status_done, busy_read};
      ADDRESS_RAW_LINES: reg_read_data = status_raw_lines;
      ADDRESS_POISONED_LINES: reg_read_data = status_poisoned_lines;
      default: reg_read_data = 16'd0;
    endcase
  end

  // Hold the registers and answer the request
  always_ff @(posedge rclk) begin
    if (rrst) begin
      ctrl_limit <= LIMIT_DEFAULT;
      bist_pending <= 1'b0;
      bist_in_flight <= 1'b0;
      fresh <= 1'b1;
      ack <= 1'b0;
      status_busy <= 1'b0;
      status_done <= 1'b0;
      status_fail <= 1'b0;
      status_mask <= '0;
      status_raw_lines <= '0;
      status_poisoned_lines <= '0;
    end else begin
      if (reg_write && reg_address == ADDRESS_CTRL) begin
        ctrl_limit <= reg_write_data[1:0];
      end
      if (capture) begin
        bist_pending <= bist_request;
        bist_in_flight <= bist_pending;
        fresh <= 1'b0;
        ack <= 1'b1;
      end else begin
        bist_pending <= bist_pending || bist_request;
        if (!req_sync) begin
          ack <= 1'b0;
        end
      end

      // Skip the first status and counts after reset, since they were taken before the reset ended
      if (capture && !fresh) begin
        status_busy <= snapshot_busy;
        status_done <= snapshot_done;
        status_fail <= snapshot_fail;
        status_mask <= snapshot_mask;
        status_raw_lines <= snapshot_raw_lines;
        status_poisoned_lines <= snapshot_poisoned_lines;
      end
    end
  end

  // Load the holding register on each request
  // It has no reset, so that a ring reset never changes it while the lane clock may be taking it
  always_ff @(posedge rclk) begin
    if (capture) begin
      hold_limit <= ctrl_limit;
      hold_bist <= bist_pending;
      hold_clear <= fresh;
    end
  end

  // Bring the acknowledge to the lane clock
  lce_sync #(.WIDTH(1)) u_ack_sync (
    .clk(mclk),
    .async_in(ack),
    .sync_out(ack_sync)
  );

  // Wait after mrst until rclk can no longer capture
  // mrst may be shorter than one rclk period, so rclk can still see an earlier request high
  // after the reset has ended. Until the wait is over, the request stays low and the snapshot
  // unchanged.
  always_ff @(posedge mclk) begin
    if (mrst) begin
      restart_count <= '0;
      restart_done <= 1'b0;
    end else if (!restart_done) begin
      restart_count <= restart_count + 6'd1;
      restart_done <= restart_count == 6'(RESTART_WAIT - 1);
    end
  end

  // Start a round only with the request and its acknowledge both low
  assign copy_idle = restart_done && !req && !ack_sync;

  // Request a copy, take it on acknowledge, and repeat
  // Reset leaves the request low, which is the state that waits for the acknowledge to fall
  always_ff @(posedge mclk) begin
    if (mrst) begin
      req <= 1'b0;
      cfg_valid <= 1'b0;
      packed_limit <= LIMIT_DEFAULT;
      bist_start <= 1'b0;
      bist_status_clear <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      bist_status_clear <= 1'b0;
      if (copy_idle) begin
        req <= 1'b1;
      end
      if (req && ack_sync) begin
        req <= 1'b0;
        cfg_valid <= 1'b1;
        packed_limit <= hold_limit;
        bist_start <= hold_bist;
        bist_status_clear <= hold_clear;
      end
    end
  end

  // Take the status and counts as the request rises and hold them while high
  // They have no reset, so that a lane reset never changes them while the ring clock may be
  // taking them; after mrst they stay unchanged until the wait is over.
  always_ff @(posedge mclk) begin
    if (!mrst && copy_idle) begin
      snapshot_busy <= bist_busy;
      snapshot_done <= bist_done;
      snapshot_fail <= bist_fail;
      snapshot_mask <= bist_fail_mask;
      snapshot_raw_lines <= raw_lines;
      snapshot_poisoned_lines <= poisoned_lines;
    end
  end

  // Check that the snapshot never loads while rclk can still capture it
  // After rrst the first capture is skipped, so until then a request left in the synchronizer does no harm.
  always_ff @(posedge mclk) begin
    if (!mrst && copy_idle) begin
      assert (fresh || !(req_sync || u_req_sync.first_stage));
    end
  end

endmodule
