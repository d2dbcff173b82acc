// ======================================================================
// hje_pkg.sv : shared sizes, encodings and hash
// ======================================================================

package hje_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int WAYS        = 4;
  localparam int PARTS       = 4;
  localparam int LANES       = 8;
  localparam int KEY_BITS    = 32;
  localparam int ROW_BITS    = 32;
  localparam int SET_BITS    = 8;
  localparam int SETS        = 256;
  localparam int TAG_BITS    = 8;
  localparam int REQ_CREDITS = 32;
  localparam int RSP_CREDITS = 6;
  localparam int MEMORIES    = 20;

  // ---------------------------------------------------------------- request operations
  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_PROBE  = 2'd1;
  localparam logic [1:0] OP_RUN    = 2'd2;
  localparam logic [1:0] OP_MARKER = 2'd3;

  // ---------------------------------------------------------------- result kinds
  localparam logic [1:0] RSP_PROBE  = 2'd0;
  localparam logic [1:0] RSP_RUN    = 2'd1;
  localparam logic [1:0] RSP_MARKER = 2'd2;

  // ---------------------------------------------------------------- marker payload bits
  localparam int MARK_CLEAR    = 0;
  localparam int MARK_END      = 1;
  localparam int MARK_OVERFLOW = 2;
  localparam int MARK_FORMAT   = 3;

  // ---------------------------------------------------------------- key hash
  function automatic logic [9:0] key_hash(input logic [31:0] key);
    key_hash = key[9:0] ^ key[19:10] ^ key[29:20] ^ {8'b0, key[31:30]};
  endfunction

endpackage
