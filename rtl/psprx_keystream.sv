// ============================================================================
// psprx_keystream.sv  Counter block scheduler for the round units
// ============================================================================

module psprx_keystream
  import psprx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sync_n,

  // Slot status and context
  input  logic [SLOTS-1:0]              slot_written,
  input  logic [SLOTS-1:0]              slot_key_in,
  input  logic [SLOTS-1:0]              slot_scheduled,
  input  logic [SLOTS-1:0][7:0]         ctx_keystream_blocks,
  input  logic [SLOTS-1:0][31:0]        ctx_spi,
  input  logic [SLOTS-1:0][63:0]        ctx_iv,
  input  logic [SLOTS-1:0][127:0]       ctx_packet_key,

  // Round units
  output logic [ROUND_UNITS-1:0]        unit_in_valid,
  input  logic [ROUND_UNITS-1:0]        unit_in_ready,
  output logic [127:0]                  unit_in_key,
  output logic [127:0]                  unit_in_block,

  // Every block of the slot's packet has been issued
  output logic                          scheduled_valid,
  output logic [SLOT_BITS-1:0]          scheduled_slot
);

  localparam int UNIT_BITS = (ROUND_UNITS > 1) ? $clog2(ROUND_UNITS) : 1;

  logic                 active;
  logic [SLOT_BITS-1:0] pointer;
  logic [7:0]           counter;
  logic [7:0]           blocks_left;
  logic [UNIT_BITS-1:0] unit;
  logic                 issue;
  logic                 last_block;
  logic [SLOT_BITS-1:0] next_pointer;
  logic                 current_empty;
  logic                 current_ready;
  logic                 next_ready;

  // --------------------------------------------------------------------------
  // Packet readiness
  // --------------------------------------------------------------------------
  // A slot still draining its previous packet also reads as written, so
  // the scheduled flag keeps the pointer from taking that packet twice.
  logic [SLOTS-1:0] waiting;

  assign waiting       = slot_written & ~slot_scheduled;
  assign next_pointer  = pointer + SLOT_BITS'(1);
  assign current_empty = waiting[pointer] & ctx_keystream_blocks[pointer] == 8'd0;
  assign current_ready = waiting[pointer] & slot_key_in[pointer] & ctx_keystream_blocks[pointer] != 8'd0;
  assign next_ready    = waiting[next_pointer] & slot_key_in[next_pointer]
                       & ctx_keystream_blocks[next_pointer] != 8'd0;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  assign issue      = active & unit_in_ready[unit];
  assign last_block = blocks_left == 8'd1;

  always_comb begin
    unit_in_valid = '0;
    unit_in_valid[unit] = active;
  end

  assign unit_in_key   = ctx_packet_key[pointer];
  assign unit_in_block = {ctx_spi[pointer], ctx_iv[pointer], 24'd0, counter};

  // Block g of the stream goes to unit g mod ROUND_UNITS whatever packet it
  // belongs to, so odd block counts do not load one unit more than another.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      unit <= '0;
    end else if (issue) begin
      if (unit == UNIT_BITS'(ROUND_UNITS - 1)) begin
        unit <= '0;
      end else begin
        unit <= unit + UNIT_BITS'(1);
      end
    end
  end

  // The next packet is taken in the cycle of the last block when it is ready,
  // to avoid a gap in the round units at packet boundaries.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      active  <= 1'b0;
      pointer <= '0;
    end else if (issue && last_block) begin
      pointer <= next_pointer;
      active  <= next_ready;
    end else if (!active && current_empty) begin
      pointer <= next_pointer;
    end else if (!active && current_ready) begin
      active  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && last_block) begin
      counter     <= 8'd2;
      blocks_left <= ctx_keystream_blocks[next_pointer];
    end else if (issue) begin
      counter     <= counter + 8'd1;
      blocks_left <= blocks_left - 8'd1;
    end else if (!active) begin
      counter     <= 8'd2;
      blocks_left <= ctx_keystream_blocks[pointer];
    end
  end

  assign scheduled_valid = (issue & last_block) | (~active & current_empty);
  assign scheduled_slot  = pointer;

endmodule
