// Line tracker

module lce_tracker (
  input  logic         clk,
  input  logic         rst,

  // Uncompressed-write buffer
  output logic [5:0]   uwb_reserved,
  input  logic         uwb_alloc,
  input  logic         uwb_wr_en,
  input  logic         uwb_wr_first,
  input  logic         uwb_wr_last,
  input  logic [15:0]  uwb_wr_tag,
  input  logic [1:0]   uwb_wr_beats,
  output logic [6:0]   uwb_waddr,
  output logic         uwb_rd_ok,
  output logic         uwb_rd_line_ok,
  output logic [1:0]   uwb_rd_beat,
  output logic         uwb_rd_first,
  output logic         uwb_rd_last,
  output logic [15:0]  uwb_rd_tag,
  output logic [1:0]   uwb_rd_beats,
  input  logic         uwb_rd_en,
  output logic [6:0]   uwb_raddr,
  output logic         uwb_empty,

  // Packed-write buffer
  output logic         pwb_alloc_ok,
  input  logic         pwb_alloc,
  input  logic         pwb_wr_en,
  input  logic         pwb_wr_first,
  input  logic         pwb_wr_last,
  input  logic [15:0]  pwb_wr_tag,
  input  logic [1:0]   pwb_wr_beats,
  output logic [6:0]   pwb_waddr,
  output logic         pwb_rd_ok,
  output logic         pwb_rd_line_ok,
  output logic [1:0]   pwb_rd_beat,
  output logic         pwb_rd_first,
  output logic         pwb_rd_last,
  output logic [15:0]  pwb_rd_tag,
  output logic [1:0]   pwb_rd_beats,
  input  logic         pwb_rd_en,
  output logic [6:0]   pwb_raddr,
  output logic         pwb_empty,

  // Compressed-read buffer
  output logic [5:0]   crb_reserved,
  input  logic         crb_alloc,
  input  logic         crb_wr_en,
  input  logic         crb_wr_first,
  input  logic         crb_wr_last,
  input  logic [15:0]  crb_wr_tag,
  input  logic [1:0]   crb_wr_beats,
  output logic [6:0]   crb_waddr,
  output logic         crb_rd_ok,
  output logic         crb_rd_line_ok,
  output logic [1:0]   crb_rd_beat,
  output logic         crb_rd_first,
  output logic         crb_rd_last,
  output logic [15:0]  crb_rd_tag,
  output logic [1:0]   crb_rd_beats,
  input  logic         crb_rd_en,
  output logic [6:0]   crb_raddr,
  output logic         crb_empty,

  // Rebuilt-read buffer, always four beats
  output logic         rrb_alloc_ok,
  input  logic         rrb_alloc,
  input  logic         rrb_wr_en,
  input  logic         rrb_wr_first,
  input  logic         rrb_wr_last,
  input  logic [15:0]  rrb_wr_tag,
  input  logic         rrb_wr_poison,
  output logic [6:0]   rrb_waddr,
  output logic         rrb_rd_ok,
  output logic         rrb_rd_line_ok,
  output logic [1:0]   rrb_rd_beat,
  output logic         rrb_rd_first,
  output logic         rrb_rd_last,
  output logic [15:0]  rrb_rd_tag,
  output logic         rrb_rd_poison,
  input  logic         rrb_rd_en,
  output logic [6:0]   rrb_raddr,
  output logic         rrb_empty
);

  localparam int BUFFERS = 4;
  localparam int PACKED = 1;
  localparam int REBUILT = 3;

  // Producer and consumer signals by buffer
  logic [BUFFERS-1:0] alloc;
  logic [BUFFERS-1:0] wr_en;
  logic [BUFFERS-1:0] wr_first;
  logic [BUFFERS-1:0] wr_last;
  logic [15:0]        wr_tag [BUFFERS];
  logic [1:0]         wr_beats [BUFFERS];
  logic [BUFFERS-1:0] rd_en;
  logic [5:0]         reserved_count [BUFFERS];
  logic [5:0]         reserved_after [BUFFERS];
  logic [BUFFERS-1:0] empty;
  logic [BUFFERS-1:0] rd_ok;
  logic [BUFFERS-1:0] rd_line_ok;
  logic [BUFFERS-1:0] rd_first;
  logic [BUFFERS-1:0] rd_last;
  logic [1:0]         rd_beat [BUFFERS];
  logic [15:0]        rd_tag [BUFFERS];
  logic [1:0]         rd_beats [BUFFERS];
  logic [6:0]         waddr [BUFFERS];
  logic [6:0]         raddr [BUFFERS];
  logic               rd_poison;

  // Gather the buffer ports
  assign alloc = {rrb_alloc, crb_alloc, pwb_alloc, uwb_alloc};
  assign wr_en = {rrb_wr_en, crb_wr_en, pwb_wr_en, uwb_wr_en};
  assign wr_first = {rrb_wr_first, crb_wr_first, pwb_wr_first, uwb_wr_first};
  assign wr_last = {rrb_wr_last, crb_wr_last, pwb_wr_last, uwb_wr_last};
  assign rd_en = {rrb_rd_en, crb_rd_en, pwb_rd_en, uwb_rd_en};
  assign wr_tag[0] = uwb_wr_tag;
  assign wr_tag[1] = pwb_wr_tag;
  assign wr_tag[2] = crb_wr_tag;
  assign wr_tag[3] = rrb_wr_tag;
  assign wr_beats[0] = uwb_wr_beats;
  assign wr_beats[1] = pwb_wr_beats;
  assign wr_beats[2] = crb_wr_beats;

  // Spread the buffer outputs
  assign uwb_reserved = reserved_count[0];
  assign crb_reserved = reserved_count[2];
  assign {rrb_empty, crb_empty, pwb_empty, uwb_empty} = empty;
  assign {rrb_rd_ok, crb_rd_ok, pwb_rd_ok, uwb_rd_ok} = rd_ok;
  assign {rrb_rd_line_ok, crb_rd_line_ok, pwb_rd_line_ok, uwb_rd_line_ok} = rd_line_ok;
  assign {rrb_rd_first, crb_rd_first, pwb_rd_first, uwb_rd_first} = rd_first;
  assign {rrb_rd_last, crb_rd_last, pwb_rd_last, uwb_rd_last} = rd_last;
  assign uwb_rd_beat = rd_beat[0];
  assign pwb_rd_beat = rd_beat[1];
  assign crb_rd_beat = rd_beat[2];
  assign rrb_rd_beat = rd_beat[3];
  assign uwb_rd_tag = rd_tag[0];
  assign pwb_rd_tag = rd_tag[1];
  assign crb_rd_tag = rd_tag[2];
  assign rrb_rd_tag = rd_tag[3];
  assign uwb_rd_beats = rd_beats[0];
  assign pwb_rd_beats = rd_beats[1];
  assign crb_rd_beats = rd_beats[2];
  assign uwb_waddr = waddr[0];
  assign pwb_waddr = waddr[1];
  assign crb_waddr = waddr[2];
  assign rrb_waddr = waddr[3];
  assign uwb_raddr = raddr[0];
  assign pwb_raddr = raddr[1];
  assign crb_raddr = raddr[2];
  assign rrb_raddr = raddr[3];
  assign rrb_rd_poison = rd_poison;

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer

    // Pointers and counts
    logic [4:0]  wslot;
    logic [1:0]  wbeat;
    logic [4:0]  rslot;
    logic [1:0]  rbeat;
    logic [5:0]  reserved;
    logic [5:0]  complete;

    // Descriptors by slot, and the one at the read pointer
    logic [15:0] tag_store [32];
    logic [15:0] tag_head;
    logic        last_head;

    // Next state
    logic        write_done;
    logic        read_done;
    logic [4:0]  wslot_next;
    logic [1:0]  wbeat_next;
    logic [4:0]  rslot_next;
    logic [1:0]  rbeat_next;
    logic [5:0]  reserved_next;
    logic [5:0]  complete_next;
    logic        line_ok_next;
    logic        beat_ok_next;
    logic        head_started;
    logic        head_bypass;
    logic [15:0] tag_next;
    logic [1:0]  beats_next;

    // Finish a line on its last beat
    assign write_done = wr_en[buffer] && wr_last[buffer];
    assign read_done = rd_en[buffer] && last_head;

    // Advance the pointers
    assign wslot_next = write_done ? wslot + 5'd1 : wslot;
    assign wbeat_next = write_done ? 2'd0 : wbeat + 2'(wr_en[buffer]);
    assign rslot_next = read_done ? rslot + 5'd1 : rslot;
    assign rbeat_next = read_done ? 2'd0 : rbeat + 2'(rd_en[buffer]);
    assign reserved_next = reserved + 6'(alloc[buffer]) - 6'(read_done);
    assign complete_next = complete + 6'(write_done) - 6'(read_done);

    // Find what the reader may take next
    // With no complete line the reader and writer share a slot, so beats compare directly
    assign line_ok_next = write_done || complete > 6'd1 || (complete == 6'd1 && !read_done);
    assign beat_ok_next = rbeat_next < wbeat_next;

    // Load the next head descriptor
    // A slot whose first beat is not yet written keeps the old head, and its first write bypasses the store
    assign head_started = line_ok_next || wbeat != 2'd0;
    assign head_bypass = wr_en[buffer] && wr_first[buffer] && wslot == rslot_next;
    assign tag_next = head_bypass ? wr_tag[buffer] : (read_done && head_started) ? tag_store[rslot + 5'd1] : tag_head;

    // Store tags with the first beat
    always_ff @(posedge clk) begin
      if (wr_en[buffer] && wr_first[buffer]) begin
        tag_store[wslot] <= wr_tag[buffer];
      end
    end

    // Update pointers and head
    always_ff @(posedge clk) begin
      if (rst) begin
        wslot <= '0;
        wbeat <= '0;
        rslot <= '0;
        rbeat <= '0;
        reserved <= '0;
        complete <= '0;
        tag_head <= '0;
        last_head <= 1'b0;
        empty[buffer] <= 1'b1;
        rd_ok[buffer] <= 1'b0;
        rd_line_ok[buffer] <= 1'b0;
      end else begin
        wslot <= wslot_next;
        wbeat <= wbeat_next;
        rslot <= rslot_next;
        rbeat <= rbeat_next;
        reserved <= reserved_next;
        complete <= complete_next;
        tag_head <= tag_next;
        last_head <= rbeat_next == beats_next;
        empty[buffer] <= reserved_next == 6'd0;
        rd_ok[buffer] <= line_ok_next || beat_ok_next;
        rd_line_ok[buffer] <= line_ok_next;
      end
    end

    // Drive the buffer and consumer
    assign reserved_count[buffer] = reserved;
    assign reserved_after[buffer] = reserved_next;
    assign waddr[buffer] = {wslot, wbeat};
    assign raddr[buffer] = {rslot, rbeat};
    assign rd_beat[buffer] = rbeat;
    assign rd_first[buffer] = rbeat == 2'd0;
    assign rd_last[buffer] = last_head;
    assign rd_tag[buffer] = tag_head;

    // Keep beat counts where lines vary in length
    if (buffer == REBUILT) begin : g_fixed_beats
      assign beats_next = 2'd3;
    end else begin : g_beats
      logic [1:0] beats_store [32];
      logic [1:0] beats_head;

      always_ff @(posedge clk) begin
        if (wr_en[buffer] && wr_first[buffer]) begin
          beats_store[wslot] <= wr_beats[buffer];
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          beats_head <= '0;
        end else begin
          beats_head <= beats_next;
        end
      end

      assign beats_next = head_bypass ? wr_beats[buffer] : (read_done && head_started) ? beats_store[rslot + 5'd1] : beats_head;
      assign rd_beats[buffer] = beats_head;
    end

    // Keep a poison bit per beat of rebuilt lines
    if (buffer == REBUILT) begin : g_poison
      logic [3:0] poison_store [32];
      logic [3:0] poison_head;
      logic [3:0] poison_next;
      logic       poison_out;

      // Clear later beats with the first
      always_ff @(posedge clk) begin
        if (wr_en[buffer] && wr_first[buffer]) begin
          poison_store[wslot] <= {3'b000, rrb_wr_poison};
        end else if (wr_en[buffer]) begin
          poison_store[wslot][wbeat] <= rrb_wr_poison;
        end
      end

      // Follow the head slot and bypass its writes
      always_comb begin
        poison_next = (read_done && head_started) ? poison_store[rslot + 5'd1] : poison_head;
        if (head_bypass) begin
          poison_next = {3'b000, rrb_wr_poison};
        end else if (wr_en[buffer] && wslot == rslot_next) begin
          poison_next[wbeat] = rrb_wr_poison;
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          poison_head <= '0;
          poison_out <= 1'b0;
        end else begin
          poison_head <= poison_next;
          poison_out <= poison_next[rbeat_next];
        end
      end

      assign rd_poison = poison_out;
    end

  end

  // Tell the matcher and the parser when a slot is free
  always_ff @(posedge clk) begin
    if (rst) begin
      pwb_alloc_ok <= 1'b0;
      rrb_alloc_ok <= 1'b0;
    end else begin
      pwb_alloc_ok <= reserved_after[PACKED] < 6'd32;
      rrb_alloc_ok <= reserved_after[REBUILT] < 6'd32;
    end
  end

endmodule
