// ----------------------------------------------------------------------------
// fdec_pkg.sv
// Shared sizes, codes and constants
// ----------------------------------------------------------------------------
package fdec_pkg;

  // Sizing
  localparam int CHASE_PATTERNS = 32;
  localparam int CHASE_LATENCY  = 20;

  // Lane symbol store
  localparam int SAMPLE_BITS = 10;
  localparam int LLR_BITS    = 5;
  localparam int FOLD_BITS   = 6;
  localparam int SYMBOL_BITS = 16;

  // Interleaver block
  localparam int BLOCK_SYMBOLS = 1024;
  localparam int BLOCK_PAIRS   = 512;
  localparam int CODEWORDS     = 16;
  localparam int CODE_BITS     = 64;

  // Frame and line format
  localparam int FRAME_WORDS    = 121;
  localparam int MAX_PKT_WORDS  = 128;
  localparam logic [63:0] SYNC_PATTERN = 64'hC3A5_0F96_E14B_7D28;
  localparam logic [7:0]  DEC_ADDRESS  = 8'hFD;

  // Packet types
  localparam logic [2:0] TYPE_VIDEO    = 3'd0;
  localparam logic [2:0] TYPE_AUDIO    = 3'd1;
  localparam logic [2:0] TYPE_ETHERNET = 3'd2;
  localparam logic [2:0] TYPE_CONTROL  = 3'd3;
  localparam logic [2:0] TYPE_STATUS   = 3'd4;
  localparam logic [2:0] TYPE_IDLE     = 3'd5;

endpackage
