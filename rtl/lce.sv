// Compression lane

module lce #(
  parameter int DEPTH = 16
) (
  // Clocks, resets and test
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         rclk,
  input  logic         rrst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Host write in
  input  logic         hw_valid,
  output logic         hw_ready,
  input  logic [127:0] hw_data,
  input  logic [15:0]  hw_tag,
  input  logic [1:0]   hw_beats,

  // Host read out
  output logic         hr_valid,
  input  logic         hr_ready,
  output logic [127:0] hr_data,
  output logic [15:0]  hr_tag,
  output logic [1:0]   hr_beats,
  output logic         hr_poison,

  // Memory read in
  input  logic         mr_valid,
  output logic         mr_ready,
  input  logic [127:0] mr_data,
  input  logic [15:0]  mr_tag,
  input  logic [1:0]   mr_beats,

  // Memory write out
  output logic         mw_valid,
  input  logic         mw_ready,
  output logic [127:0] mw_data,
  output logic [15:0]  mw_tag,
  output logic [1:0]   mw_beats,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out
);

  // Resets
  logic         mrst_n_sync;
  logic         rrst_n_sync;
  logic         mrst;
  logic         rrst;

  // Configuration and memory test
  logic         cfg_valid;
  logic [1:0]   packed_limit;
  logic         bist_start;
  logic         bist_status_clear;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic [7:0]   bist_fail_mask;
  logic         bist_hold;
  logic         bist_active;
  logic         bist_clear;
  logic         bist_wen;
  logic [6:0]   bist_waddr;
  logic         bist_wdata;
  logic         bist_ren;
  logic [6:0]   bist_raddr;
  logic         bist_check;
  logic         bist_expect;
  logic [7:0]   bist_fail_bits;
  logic         lane_idle;

  // Ring access
  logic [7:0]   reg_address;
  logic         reg_write;
  logic [15:0]  reg_write_data;
  logic [15:0]  reg_read_data;
  logic [15:0]  raw_lines;
  logic [15:0]  poisoned_lines;

  // Unit idle flags
  logic         wr_ingress_idle;
  logic         cmp_match_idle;
  logic         cmp_size_idle;
  logic         packer_idle;
  logic         wr_egress_idle;
  logic         rd_ingress_idle;
  logic         dcp_parse_idle;
  logic         dcp_rebuild_idle;
  logic         rd_egress_idle;

  // Uncompressed-write buffer
  logic [5:0]   uwb_reserved;
  logic         uwb_alloc;
  logic         uwb_wr_en;
  logic [127:0] uwb_wr_data;
  logic         uwb_wr_first;
  logic         uwb_wr_last;
  logic [15:0]  uwb_wr_tag;
  logic [1:0]   uwb_wr_beats;
  logic [6:0]   uwb_waddr;
  logic         uwb_rd_ok;
  logic         uwb_rd_line_ok;
  logic [1:0]   uwb_rd_beat;
  logic         uwb_rd_first;
  logic         uwb_rd_last;
  logic [15:0]  uwb_rd_tag;
  logic [1:0]   uwb_rd_beats;
  logic         uwb_rd_en;
  logic [127:0] uwb_rd_data;
  logic [6:0]   uwb_raddr;
  logic         uwb_empty;

  // Packed-write buffer
  logic         pwb_alloc_ok;
  logic         pwb_alloc;
  logic         pwb_wr_en;
  logic [127:0] pwb_wr_data;
  logic         pwb_wr_first;
  logic         pwb_wr_last;
  logic [15:0]  pwb_wr_tag;
  logic [1:0]   pwb_wr_beats;
  logic [6:0]   pwb_waddr;
  logic         pwb_rd_ok;
  logic         pwb_rd_line_ok;
  logic [1:0]   pwb_rd_beat;
  logic         pwb_rd_first;
  logic         pwb_rd_last;
  logic [15:0]  pwb_rd_tag;
  logic [1:0]   pwb_rd_beats;
  logic         pwb_rd_en;
  logic [127:0] pwb_rd_data;
  logic [6:0]   pwb_raddr;
  logic         pwb_empty;

  // Compressed-read buffer
  logic [5:0]   crb_reserved;
  logic         crb_alloc;
  logic         crb_wr_en;
  logic [127:0] crb_wr_data;
  logic         crb_wr_first;
  logic         crb_wr_last;
  logic [15:0]  crb_wr_tag;
  logic [1:0]   crb_wr_beats;
  logic [6:0]   crb_waddr;
  logic         crb_rd_ok;
  logic         crb_rd_line_ok;
  logic [1:0]   crb_rd_beat;
  logic         crb_rd_first;
  logic         crb_rd_last;
  logic [15:0]  crb_rd_tag;
  logic [1:0]   crb_rd_beats;
  logic         crb_rd_en;
  logic [127:0] crb_rd_data;
  logic [6:0]   crb_raddr;
  logic         crb_empty;

  // Rebuilt-read buffer
  logic         rrb_alloc_ok;
  logic         rrb_alloc;
  logic         rrb_wr_en;
  logic [127:0] rrb_wr_data;
  logic         rrb_wr_first;
  logic         rrb_wr_last;
  logic [15:0]  rrb_wr_tag;
  logic         rrb_wr_poison;
  logic [6:0]   rrb_waddr;
  logic         rrb_rd_ok;
  logic         rrb_rd_line_ok;
  logic [1:0]   rrb_rd_beat;
  logic         rrb_rd_first;
  logic         rrb_rd_last;
  logic [15:0]  rrb_rd_tag;
  logic         rrb_rd_poison;
  logic         rrb_rd_en;
  logic [127:0] rrb_rd_data;
  logic [6:0]   rrb_raddr;
  logic         rrb_empty;

  // Matcher to sizer
  logic         grp_valid;
  logic         grp_first;
  logic         grp_last;
  logic [127:0] grp_words;
  logic [11:0]  grp_type;
  logic [15:0]  grp_index;
  logic [15:0]  grp_tag;
  logic [1:0]   grp_limit;

  // Sizer to packer
  logic         pk_valid;
  logic         pk_first;
  logic         pk_last;
  logic [127:0] pk_words;
  logic [11:0]  pk_type;
  logic [15:0]  pk_index;
  logic [15:0]  pk_tag;
  logic         pk_raw;
  logic [1:0]   pk_beats;

  // Parser to rebuild
  logic         dg_valid;
  logic         dg_first;
  logic         dg_last;
  logic [15:0]  dg_tag;
  logic [135:0] dg_codes;
  logic         dg_error;

  // Synchronize the resets
  lce_sync #(.WIDTH(1)) u_mreset_sync (
    .clk(mclk),
    .async_in(mrst_n),
    .sync_out(mrst_n_sync)
  );

  lce_sync #(.WIDTH(1)) u_rreset_sync (
    .clk(rclk),
    .async_in(rrst_n),
    .sync_out(rrst_n_sync)
  );

  assign mrst = !mrst_n_sync;
  assign rrst = !rrst_n_sync;

  // Rebuilt lines are always four beats
  assign hr_beats = 2'd3;

  // Leave the chains to scan insertion
  assign scan_out = 8'd0;

  // Write direction
  lce_ingress u_wr_ingress (
    .clk(mclk),
    .rst(mrst),
    .hold(bist_hold),
    .cfg_valid(cfg_valid),
    .in_valid(hw_valid),
    .in_ready(hw_ready),
    .in_data(hw_data),
    .in_tag(hw_tag),
    .in_beats(hw_beats),
    .buffer_reserved(uwb_reserved),
    .buffer_alloc(uwb_alloc),
    .buffer_wr_en(uwb_wr_en),
    .buffer_wr_data(uwb_wr_data),
    .buffer_wr_first(uwb_wr_first),
    .buffer_wr_last(uwb_wr_last),
    .buffer_wr_tag(uwb_wr_tag),
    .buffer_wr_beats(uwb_wr_beats),
    .idle(wr_ingress_idle)
  );

  lce_cmp_match #(.DEPTH(DEPTH)) u_cmp_match (
    .clk(mclk),
    .rst(mrst),
    .test_enable(scan_en),
    .limit(packed_limit),
    .uwb_rd_ok(uwb_rd_ok),
    .uwb_rd_line_ok(uwb_rd_line_ok),
    .uwb_rd_first(uwb_rd_first),
    .uwb_rd_tag(uwb_rd_tag),
    .uwb_rd_beats(uwb_rd_beats),
    .uwb_rd_en(uwb_rd_en),
    .uwb_rd_data(uwb_rd_data),
    .pwb_alloc_ok(pwb_alloc_ok),
    .pwb_alloc(pwb_alloc),
    .grp_valid(grp_valid),
    .grp_first(grp_first),
    .grp_last(grp_last),
    .grp_words(grp_words),
    .grp_type(grp_type),
    .grp_index(grp_index),
    .grp_tag(grp_tag),
    .grp_limit(grp_limit),
    .idle(cmp_match_idle)
  );

  lce_cmp_size u_cmp_size (
    .clk(mclk),
    .rst(mrst),
    .grp_valid(grp_valid),
    .grp_first(grp_first),
    .grp_last(grp_last),
    .grp_words(grp_words),
    .grp_type(grp_type),
    .grp_index(grp_index),
    .grp_tag(grp_tag),
    .grp_limit(grp_limit),
    .pk_valid(pk_valid),
    .pk_first(pk_first),
    .pk_last(pk_last),
    .pk_words(pk_words),
    .pk_type(pk_type),
    .pk_index(pk_index),
    .pk_tag(pk_tag),
    .pk_raw(pk_raw),
    .pk_beats(pk_beats),
    .idle(cmp_size_idle)
  );

  lce_packer u_packer (
    .clk(mclk),
    .rst(mrst),
    .test_enable(scan_en),
    .pk_valid(pk_valid),
    .pk_first(pk_first),
    .pk_last(pk_last),
    .pk_words(pk_words),
    .pk_type(pk_type),
    .pk_index(pk_index),
    .pk_tag(pk_tag),
    .pk_raw(pk_raw),
    .pk_beats(pk_beats),
    .pwb_wr_en(pwb_wr_en),
    .pwb_wr_data(pwb_wr_data),
    .pwb_wr_first(pwb_wr_first),
    .pwb_wr_last(pwb_wr_last),
    .pwb_wr_tag(pwb_wr_tag),
    .pwb_wr_beats(pwb_wr_beats),
    .idle(packer_idle)
  );

  lce_egress #(.SIDE_BITS(2)) u_wr_egress (
    .clk(mclk),
    .rst(mrst),
    .buffer_rd_ok(pwb_rd_ok),
    .buffer_rd_tag(pwb_rd_tag),
    .buffer_rd_side(pwb_rd_beats),
    .buffer_rd_data(pwb_rd_data),
    .buffer_rd_en(pwb_rd_en),
    .out_valid(mw_valid),
    .out_ready(mw_ready),
    .out_data(mw_data),
    .out_tag(mw_tag),
    .out_side(mw_beats),
    .idle(wr_egress_idle)
  );

  // Read direction
  lce_ingress u_rd_ingress (
    .clk(mclk),
    .rst(mrst),
    .hold(bist_hold),
    .cfg_valid(cfg_valid),
    .in_valid(mr_valid),
    .in_ready(mr_ready),
    .in_data(mr_data),
    .in_tag(mr_tag),
    .in_beats(mr_beats),
    .buffer_reserved(crb_reserved),
    .buffer_alloc(crb_alloc),
    .buffer_wr_en(crb_wr_en),
    .buffer_wr_data(crb_wr_data),
    .buffer_wr_first(crb_wr_first),
    .buffer_wr_last(crb_wr_last),
    .buffer_wr_tag(crb_wr_tag),
    .buffer_wr_beats(crb_wr_beats),
    .idle(rd_ingress_idle)
  );

  lce_dcp_parse #(.DEPTH(DEPTH)) u_dcp_parse (
    .clk(mclk),
    .rst(mrst),
    .test_enable(scan_en),
    .crb_rd_ok(crb_rd_ok),
    .crb_rd_beat(crb_rd_beat),
    .crb_rd_first(crb_rd_first),
    .crb_rd_tag(crb_rd_tag),
    .crb_rd_beats(crb_rd_beats),
    .crb_rd_en(crb_rd_en),
    .crb_rd_data(crb_rd_data),
    .rrb_alloc_ok(rrb_alloc_ok),
    .rrb_alloc(rrb_alloc),
    .dg_valid(dg_valid),
    .dg_first(dg_first),
    .dg_last(dg_last),
    .dg_tag(dg_tag),
    .dg_codes(dg_codes),
    .dg_error(dg_error),
    .idle(dcp_parse_idle)
  );

  lce_dcp_rebuild #(.DEPTH(DEPTH)) u_dcp_rebuild (
    .clk(mclk),
    .rst(mrst),
    .test_enable(scan_en),
    .dg_valid(dg_valid),
    .dg_first(dg_first),
    .dg_last(dg_last),
    .dg_tag(dg_tag),
    .dg_codes(dg_codes),
    .dg_error(dg_error),
    .rrb_wr_en(rrb_wr_en),
    .rrb_wr_data(rrb_wr_data),
    .rrb_wr_first(rrb_wr_first),
    .rrb_wr_last(rrb_wr_last),
    .rrb_wr_tag(rrb_wr_tag),
    .rrb_wr_poison(rrb_wr_poison),
    .idle(dcp_rebuild_idle)
  );

  lce_egress #(.SIDE_BITS(1)) u_rd_egress (
    .clk(mclk),
    .rst(mrst),
    .buffer_rd_ok(rrb_rd_ok),
    .buffer_rd_tag(rrb_rd_tag),
    .buffer_rd_side(rrb_rd_poison),
    .buffer_rd_data(rrb_rd_data),
    .buffer_rd_en(rrb_rd_en),
    .out_valid(hr_valid),
    .out_ready(hr_ready),
    .out_data(hr_data),
    .out_tag(hr_tag),
    .out_side(hr_poison),
    .idle(rd_egress_idle)
  );

  // Line slots of the four buffers
  lce_tracker u_tracker (
    .clk(mclk),
    .rst(mrst),
    .uwb_reserved(uwb_reserved),
    .uwb_alloc(uwb_alloc),
    .uwb_wr_en(uwb_wr_en),
    .uwb_wr_first(uwb_wr_first),
    .uwb_wr_last(uwb_wr_last),
    .uwb_wr_tag(uwb_wr_tag),
    .uwb_wr_beats(uwb_wr_beats),
    .uwb_waddr(uwb_waddr),
    .uwb_rd_ok(uwb_rd_ok),
    .uwb_rd_line_ok(uwb_rd_line_ok),
    .uwb_rd_beat(uwb_rd_beat),
    .uwb_rd_first(uwb_rd_first),
    .uwb_rd_last(uwb_rd_last),
    .uwb_rd_tag(uwb_rd_tag),
    .uwb_rd_beats(uwb_rd_beats),
    .uwb_rd_en(uwb_rd_en),
    .uwb_raddr(uwb_raddr),
    .uwb_empty(uwb_empty),
    .pwb_alloc_ok(pwb_alloc_ok),
    .pwb_alloc(pwb_alloc),
    .pwb_wr_en(pwb_wr_en),
    .pwb_wr_first(pwb_wr_first),
    .pwb_wr_last(pwb_wr_last),
    .pwb_wr_tag(pwb_wr_tag),
    .pwb_wr_beats(pwb_wr_beats),
    .pwb_waddr(pwb_waddr),
    .pwb_rd_ok(pwb_rd_ok),
    .pwb_rd_line_ok(pwb_rd_line_ok),
    .pwb_rd_beat(pwb_rd_beat),
    .pwb_rd_first(pwb_rd_first),
    .pwb_rd_last(pwb_rd_last),
    .pwb_rd_tag(pwb_rd_tag),
    .pwb_rd_beats(pwb_rd_beats),
    .pwb_rd_en(pwb_rd_en),
    .pwb_raddr(pwb_raddr),
    .pwb_empty(pwb_empty),
    .crb_reserved(crb_reserved),
    .crb_alloc(crb_alloc),
    .crb_wr_en(crb_wr_en),
    .crb_wr_first(crb_wr_first),
    .crb_wr_last(crb_wr_last),
    .crb_wr_tag(crb_wr_tag),
    .crb_wr_beats(crb_wr_beats),
    .crb_waddr(crb_waddr),
    .crb_rd_ok(crb_rd_ok),
    .crb_rd_line_ok(crb_rd_line_ok),
    .crb_rd_beat(crb_rd_beat),
    .crb_rd_first(crb_rd_first),
    .crb_rd_last(crb_rd_last),
    .crb_rd_tag(crb_rd_tag),
    .crb_rd_beats(crb_rd_beats),
    .crb_rd_en(crb_rd_en),
    .crb_raddr(crb_raddr),
    .crb_empty(crb_empty),
    .rrb_alloc_ok(rrb_alloc_ok),
    .rrb_alloc(rrb_alloc),
    .rrb_wr_en(rrb_wr_en),
    .rrb_wr_first(rrb_wr_first),
    .rrb_wr_last(rrb_wr_last),
    .rrb_wr_tag(rrb_wr_tag),
    .rrb_wr_poison(rrb_wr_poison),
    .rrb_waddr(rrb_waddr),
    .rrb_rd_ok(rrb_rd_ok),
    .rrb_rd_line_ok(rrb_rd_line_ok),
    .rrb_rd_beat(rrb_rd_beat),
    .rrb_rd_first(rrb_rd_first),
    .rrb_rd_last(rrb_rd_last),
    .rrb_rd_tag(rrb_rd_tag),
    .rrb_rd_poison(rrb_rd_poison),
    .rrb_rd_en(rrb_rd_en),
    .rrb_raddr(rrb_raddr),
    .rrb_empty(rrb_empty)
  );

  // Buffers
  lce_line_buffer u_uwb (
    .clk(mclk),
    .rst(mrst),
    .wr_en(uwb_wr_en),
    .wr_addr(uwb_waddr),
    .wr_data(uwb_wr_data),
    .rd_en(uwb_rd_en),
    .rd_addr(uwb_raddr),
    .rd_data(uwb_rd_data),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail_bits[1:0])
  );

  lce_line_buffer u_pwb (
    .clk(mclk),
    .rst(mrst),
    .wr_en(pwb_wr_en),
    .wr_addr(pwb_waddr),
    .wr_data(pwb_wr_data),
    .rd_en(pwb_rd_en),
    .rd_addr(pwb_raddr),
    .rd_data(pwb_rd_data),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail_bits[3:2])
  );

  lce_line_buffer u_crb (
    .clk(mclk),
    .rst(mrst),
    .wr_en(crb_wr_en),
    .wr_addr(crb_waddr),
    .wr_data(crb_wr_data),
    .rd_en(crb_rd_en),
    .rd_addr(crb_raddr),
    .rd_data(crb_rd_data),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail_bits[5:4])
  );

  lce_line_buffer u_rrb (
    .clk(mclk),
    .rst(mrst),
    .wr_en(rrb_wr_en),
    .wr_addr(rrb_waddr),
    .wr_data(rrb_wr_data),
    .rd_en(rrb_rd_en),
    .rd_addr(rrb_raddr),
    .rd_data(rrb_rd_data),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail_bits[7:6])
  );

  // Drain state for the memory test
  assign lane_idle = wr_ingress_idle && cmp_match_idle && cmp_size_idle && packer_idle && wr_egress_idle
                  && rd_ingress_idle && dcp_parse_idle && dcp_rebuild_idle && rd_egress_idle
                  && uwb_empty && pwb_empty && crb_empty && rrb_empty;

  lce_bist u_bist (
    .clk(mclk),
    .rst(mrst),
    .test_enable(scan_en),
    .start(bist_start),
    .status_clear(bist_status_clear),
    .lane_idle(lane_idle),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .fail_mask(bist_fail_mask),
    .hold(bist_hold),
    .active(bist_active),
    .clear(bist_clear),
    .wen(bist_wen),
    .waddr(bist_waddr),
    .wdata(bist_wdata),
    .ren(bist_ren),
    .raddr(bist_raddr),
    .check(bist_check),
    .expected(bist_expect),
    .fail_in(bist_fail_bits)
  );

  // Register ring on its own clock
  lce_ring_node u_ring_node (
    .clk(rclk),
    .rst(rrst),
    .ring_in_valid(ring_in_valid),
    .ring_in(ring_in),
    .ring_out_valid(ring_out_valid),
    .ring_out(ring_out),
    .reg_address(reg_address),
    .reg_write(reg_write),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data)
  );

  lce_regs u_regs (
    .rclk(rclk),
    .rrst(rrst),
    .reg_address(reg_address),
    .reg_write(reg_write),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .mclk(mclk),
    .mrst(mrst),
    .cfg_valid(cfg_valid),
    .packed_limit(packed_limit),
    .bist_start(bist_start),
    .bist_status_clear(bist_status_clear),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_mask(bist_fail_mask),
    .raw_lines(raw_lines),
    .poisoned_lines(poisoned_lines)
  );

  // Lines counted at the ports for RAW_LINES and POISONED_LINES
  lce_line_count u_line_count (
    .clk(mclk),
    .rst(mrst),
    .mw_valid(mw_valid),
    .mw_ready(mw_ready),
    .mw_beats(mw_beats),
    .hr_valid(hr_valid),
    .hr_ready(hr_ready),
    .hr_poison(hr_poison),
    .raw_lines(raw_lines),
    .poisoned_lines(poisoned_lines)
  );

endmodule
