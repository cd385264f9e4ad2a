// ----------------------------------------------------------------------------
// fdu_pkg.sv  Shared constants and the cache entry format
// ----------------------------------------------------------------------------

package fdu_pkg;

  // Sizing
  localparam int TRACKER_DEPTH     = 16;
  localparam int WRITE_QUEUE_DEPTH = 8;
  localparam int VERDICT_DEPTH     = 8;
  localparam int CLEAR_ROWS        = 256;

  // Verdict kinds
  localparam logic [2:0] KIND_LOCAL    = 3'd0;
  localparam logic [2:0] KIND_REDIRECT = 3'd1;
  localparam logic [2:0] KIND_NO_OWNER = 3'd2;
  localparam logic [2:0] KIND_REPLY    = 3'd3;
  localparam logic [2:0] KIND_ERROR    = 3'd4;

  // Configuration opcodes
  localparam logic [3:0] OPCODE_MEMBERSHIP    = 4'd1;
  localparam logic [3:0] OPCODE_CARD          = 4'd2;
  localparam logic [3:0] OPCODE_LOCAL_CARD    = 4'd3;
  localparam logic [3:0] OPCODE_SEED          = 4'd4;
  localparam logic [3:0] OPCODE_CACHE_READ    = 4'd5;
  localparam logic [3:0] OPCODE_CACHE_WRITE   = 4'd6;
  localparam logic [3:0] OPCODE_DIRECTOR_READ = 4'd7;
  localparam logic [3:0] OPCODE_STATUS        = 4'd8;

  // Error codes
  localparam logic [55:0] ERROR_REFUSED = 56'd1;
  localparam logic [55:0] ERROR_OPCODE  = 56'd2;

  // Cache entry
  typedef struct packed {
    logic [7:0]  reserved;
    logic        valid;
    logic        role;
    logic        moved;
    logic [4:0]  owner;
    logic [7:0]  epoch;
    logic [7:0]  age;
    logic [31:0] signature;
  } cache_entry_t;

endpackage
