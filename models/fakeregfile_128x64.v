// Register file simulation model

module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [63:0] wdata_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  input             wclk,
  input             rclk
);

  reg [63:0] memory [0:127];

  // Optional stuck-at-1 cell for memory-test runs: +ram_fault=WORD holds bit
  // 0 of that word high in every copy, so that March C- must fail
  integer fault_word = -1;

  initial begin
    if (!$value$plusargs("ram_fault=%d", fault_word)) begin
      fault_word = -1;
    end
  end

  // Write masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read and hold
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] | {63'd0, fault_word == raddr_in};
    end
  end

endmodule
