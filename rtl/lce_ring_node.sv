// Register ring node

module lce_ring_node (
  input  logic        clk,
  input  logic        rst,

  // Ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in,
  output logic        ring_out_valid,
  output logic [15:0] ring_out,

  // Register access
  output logic [7:0]  reg_address,
  output logic        reg_write,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  logic        in_valid;
  logic [15:0] in_word;
  logic        data_phase;
  logic        header_sent;
  logic        access_own;
  logic        access_write;
  logic        is_header;
  logic        own_header;
  logic        own_data;
  logic        send;
  logic [15:0] header_out;
  logic [15:0] word_out;

  // Sample the ring every cycle
  always_ff @(posedge clk) begin
    in_valid <= ring_in_valid;
    in_word <= ring_in;
  end

  // Track frame boundaries
  // This flag follows the ring during reset as well, so that the data word of a frame cut by reset is never taken as a header
  always_ff @(posedge clk) begin
    data_phase <= is_header;
  end

  assign is_header = in_valid && !data_phase;
  assign own_header = is_header && !in_word[14] && in_word[13:8] == 6'd0;
  assign own_data = in_valid && data_phase && access_own;

  // Mark own headers done and count hops down on others
  always_comb begin
    header_out = in_word;
    if (own_header) begin
      header_out[14] = 1'b1;
    end else if (!in_word[14]) begin
      header_out[13:8] = in_word[13:8] - 6'd1;
    end
  end

  // Answer reads with the register value
  assign word_out = is_header ? header_out : (own_data && !access_write) ? reg_read_data : in_word;

  // Drop the data word of a header lost in reset
  assign send = in_valid && (is_header || header_sent);

  // Remember the header for its data word
  always_ff @(posedge clk) begin
    if (rst) begin
      header_sent <= 1'b0;
      access_own <= 1'b0;
      access_write <= 1'b0;
      reg_address <= '0;
    end else begin
      header_sent <= is_header;
      access_own <= own_header;
      if (is_header) begin
        access_write <= in_word[15];
        reg_address <= in_word[7:0];
      end
    end
  end

  // Forward one word a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out <= '0;
    end else begin
      ring_out_valid <= send;
      ring_out <= word_out;
    end
  end

  assign reg_write = own_data && access_write;
  assign reg_write_data = in_word;

endmodule
