// Shared widths, opcodes and link formats of the write engine.
package we_pkg;

  // OPCODES
  localparam logic [3:0] OP_WRITE     = 4'h1;
  localparam logic [3:0] OP_FLUSH     = 4'h2;
  localparam logic [3:0] OP_KEY_LOAD  = 4'h3;
  localparam logic [3:0] OP_REG_WRITE = 4'h4;

  // COMPLETION STATUS
  localparam logic [1:0] STATUS_OK            = 2'd0;
  localparam logic [1:0] STATUS_REQUEST_ERROR = 2'd1;
  localparam logic [1:0] STATUS_MEMORY_ERROR  = 2'd2;

  // DOMAINS
  localparam int DOMAINS      = 12;          // 0 keyless, 1 to 11 keyed
  localparam int LAST_DOMAIN  = 11;

  // REGISTERS (REG_WRITE index in in_addr[7:0])
  localparam logic [7:0] REG_MAC_BASE = 8'h00;

  // LANES
  localparam int LANES        = 4;
  localparam int ROUND_UNITS  = 2;
  localparam int LANE_LINES   = 6;           // header slots, credits per lane
  localparam int LANE_DATA    = 2;           // data slots, credits per lane

  // LINE LINK BEAT KINDS
  localparam logic [1:0] BEAT_HEADER = 2'd0; // 3 beats
  localparam logic [1:0] BEAT_DATA   = 2'd1; // 8 beats
  localparam logic [1:0] BEAT_KEY    = 2'd2; // 3 beats

  // KEY SRAM LAYOUT
  localparam int KEY_WORDS_PER_KEY    = 10;  // round keys 0 to 9; key 10 is derived
  localparam int KEY_WORDS_PER_DOMAIN = 20;  // two keys in each key SRAM

  // FLUSH COUNTS
  localparam int COUNT_BITS   = 8;           // per-lane write count, modulo 256

  // SCAN CHAINS
  localparam int LANE_SCAN_CHAINS = 16;
  localparam int MAC_SCAN_CHAINS  = 16;
  localparam int TOP_SCAN_CHAINS  = 24;      // 20 on clk_core, 4 on clk_pt
  localparam int SCAN_CHAINS      = LANES * LANE_SCAN_CHAINS + MAC_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
