// ============================================================================
// psprx_pkg.sv  Shared sizes, opcodes and drop reasons
// ============================================================================

package psprx_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  localparam int ROUND_UNITS    = 1;

  // --------------------------------------------------------------------------
  // Packet slots and the pool of hash key, tag mask and ICV
  // --------------------------------------------------------------------------
  localparam int SLOTS          = 8;
  localparam int POOL_ENTRIES   = 2;
  localparam int SLOT_BITS      = $clog2(SLOTS);
  localparam int POOL_BITS      = $clog2(POOL_ENTRIES);

  // --------------------------------------------------------------------------
  // Configuration opcodes
  // --------------------------------------------------------------------------
  localparam logic [7:0] OP_MASTER_KEY  = 8'h01;
  localparam logic [7:0] OP_COOKIE      = 8'h02;
  localparam logic [7:0] OP_COUNTER     = 8'h03;

  // --------------------------------------------------------------------------
  // Drop reasons, in priority order
  // --------------------------------------------------------------------------
  localparam logic [1:0] DROP_MALFORMED = 2'd0;
  localparam logic [1:0] DROP_KEY       = 2'd1;
  localparam logic [1:0] DROP_TAG       = 2'd2;
  localparam logic [1:0] DROP_COOKIE    = 2'd3;

endpackage
