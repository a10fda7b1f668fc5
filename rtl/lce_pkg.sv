// Lane constants
package lce_pkg;

  // Code types
  localparam logic [2:0] CODE_ZERO = 3'd0;
  localparam logic [2:0] CODE_ZZZX = 3'd1;
  localparam logic [2:0] CODE_FULL = 3'd2;
  localparam logic [2:0] CODE_MMMX = 3'd3;
  localparam logic [2:0] CODE_MMXX = 3'd4;
  localparam logic [2:0] CODE_XXXX = 3'd5;

  // Code lengths in bits
  localparam int LEN_ZERO = 2;
  localparam int LEN_ZZZX = 12;
  localparam int LEN_FULL = 6;
  localparam int LEN_MMMX = 16;
  localparam int LEN_MMXX = 24;
  localparam int LEN_XXXX = 34;
  localparam int LEN_RESERVED = 4;

  // Longest code
  localparam int CODE_BITS = 34;

  function automatic logic [5:0] code_length(input logic [2:0] code_type);
    case (code_type)
      CODE_ZERO: code_length = 6'(LEN_ZERO);
      CODE_ZZZX: code_length = 6'(LEN_ZZZX);
      CODE_FULL: code_length = 6'(LEN_FULL);
      CODE_MMMX: code_length = 6'(LEN_MMMX);
      CODE_MMXX: code_length = 6'(LEN_MMXX);
      default: code_length = 6'(LEN_XXXX);
    endcase
  endfunction

endpackage
