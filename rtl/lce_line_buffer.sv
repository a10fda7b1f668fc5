// Line buffer

module lce_line_buffer (
  input  logic         clk,
  input  logic         rst,

  // Lane ports
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [127:0] rd_data,

  // Memory test ports
  input  logic         bist_active,
  input  logic         bist_clear,
  input  logic         bist_wen,
  input  logic [6:0]   bist_waddr,
  input  logic         bist_wdata,
  input  logic         bist_ren,
  input  logic [6:0]   bist_raddr,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [1:0]   bist_fail
);

  logic         ram_wen;
  logic [6:0]   ram_waddr;
  logic [127:0] ram_wdata;
  logic         ram_ren;
  logic [6:0]   ram_raddr;
  logic [63:0]  expect_word;
  logic         mismatch_lo;
  logic         mismatch_hi;

  // Select the macro owner
  assign ram_wen = bist_active ? bist_wen : wr_en;
  assign ram_waddr = bist_active ? bist_waddr : wr_addr;
  assign ram_wdata = bist_active ? {128{bist_wdata}} : wr_data;
  assign ram_ren = bist_active ? bist_ren : rd_en;
  assign ram_raddr = bist_active ? bist_raddr : rd_addr;

  lce_ram_128x64 u_ram_lo (
    .clk(clk),
    .wen(ram_wen),
    .waddr(ram_waddr),
    .wdata(ram_wdata[63:0]),
    .ren(ram_ren),
    .raddr(ram_raddr),
    .rdata(rd_data[63:0])
  );

  lce_ram_128x64 u_ram_hi (
    .clk(clk),
    .wen(ram_wen),
    .waddr(ram_waddr),
    .wdata(ram_wdata[127:64]),
    .ren(ram_ren),
    .raddr(ram_raddr),
    .rdata(rd_data[127:64])
  );

  // Compare read words
  assign expect_word = {64{bist_expect}};
  assign mismatch_lo = rd_data[63:0] != expect_word;
  assign mismatch_hi = rd_data[127:64] != expect_word;

  // Keep failures until the next run
  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      bist_fail <= 2'b00;
    end else if (bist_check) begin
      bist_fail <= bist_fail | {mismatch_hi, mismatch_lo};
    end
  end

endmodule
