// Registers against a copy with a changed restart wait
module restart_miter (
  input  logic        rclk,
  input  logic        rrst,
  input  logic [7:0]  reg_address,
  input  logic        reg_write,
  input  logic [15:0] reg_write_data,
  input  logic        mclk,
  input  logic        mrst,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [7:0]  bist_fail_mask,
  input  logic [15:0] raw_lines,
  input  logic [15:0] poisoned_lines
);

  logic [15:0] read_data [2];
  logic        cfg_valid [2];
  logic [1:0]  packed_limit [2];
  logic        bist_start [2];
  logic        bist_status_clear [2];

  lce_regs u_written (
    .rclk, .rrst, .reg_address, .reg_write, .reg_write_data, .reg_read_data(read_data[0]),
    .mclk, .mrst, .cfg_valid(cfg_valid[0]), .packed_limit(packed_limit[0]), .bist_start(bist_start[0]),
    .bist_status_clear(bist_status_clear[0]), .bist_busy, .bist_done, .bist_fail, .bist_fail_mask,
    .raw_lines, .poisoned_lines
  );

  lce_regs_mutant u_mutant (
    .rclk, .rrst, .reg_address, .reg_write, .reg_write_data, .reg_read_data(read_data[1]),
    .mclk, .mrst, .cfg_valid(cfg_valid[1]), .packed_limit(packed_limit[1]), .bist_start(bist_start[1]),
    .bist_status_clear(bist_status_clear[1]), .bist_busy, .bist_done, .bist_fail, .bist_fail_mask,
    .raw_lines, .poisoned_lines
  );

  // Every output agrees in every step
  always_comb begin
    assert (read_data[0] == read_data[1]);
    assert (cfg_valid[0] == cfg_valid[1]);
    assert (packed_limit[0] == packed_limit[1]);
    assert (bist_start[0] == bist_start[1]);
    assert (bist_status_clear[0] == bist_status_clear[1]);
  end

endmodule
