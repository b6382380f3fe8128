// ============================================================================
// psprx_key.sv  Packet key, hash key and tag mask derivation
// ============================================================================

module psprx_key
  import psprx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 scan_en,
  input  logic                 derive_start,
  input  logic [31:0]          derive_spi,
  input  logic [63:0]          derive_iv,
  input  logic [SLOT_BITS-1:0] derive_tag,
  input  logic                 k1_start,
  input  logic [255:0]         mk_in,
  input  logic [127:0]         k1_in,
  output logic                 busy,
  output logic                 derive_done,
  output logic [SLOT_BITS-1:0] derive_done_tag,
  output logic [127:0]         packet_key,
  output logic [127:0]         hash_key,
  output logic [127:0]         tag_mask,
  output logic                 k1_done,
  output logic [127:0]         k1_out
);

  typedef enum logic [2:0] {
    IDLE,
    SUBKEY,
    PACKET_KEY,
    HASH,
    MASK
  } phase_t;

  phase_t       phase;
  logic [3:0]   round;
  logic         aes256;
  logic         last_round;
  logic         in_round;
  logic         subkey_end;
  logic         packet_key_end;
  logic         hash_end;
  logic         mask_end;
  logic [3:0]   rcon_index;
  logic [7:0]   rcon;
  logic         datapath_enable;
  logic         datapath_clk;
  logic         capture_clk;
  logic         packet_key_clk;
  logic         hash_key_clk;
  logic         tag_mask_clk;
  logic         k1_clk;
  logic [127:0] state;
  logic [127:0] key_low;
  logic [127:0] key_high;
  logic [31:0]  sub_word;
  logic [127:0] next_key;
  logic [127:0] round_out;
  logic [127:0] final_out;
  logic [31:0]  spi;
  logic [63:0]  iv;
  logic [127:0] kdf_block;
  logic [127:0] j0;
  logic [127:0] state_load;
  logic [127:0] key_load;
  logic [127:0] first_key;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // A derivation runs 14 AES-256 rounds for the packet key, then 10 AES-128
  // rounds each for the hash key and the tag mask. A subkey run is the
  // AES-256 part alone. The hash key run spends its round 0 loading the
  // packet key from its register, because the last AES-256 round has no time
  // left for the load multiplexers.
  assign aes256         = (phase == SUBKEY) || (phase == PACKET_KEY);
  assign last_round     = aes256 ? (round == 4'd14) : (round == 4'd10);
  assign in_round       = (round != 4'd0) && !last_round;
  assign subkey_end     = (phase == SUBKEY) && last_round;
  assign packet_key_end = (phase == PACKET_KEY) && last_round;
  assign hash_end       = (phase == HASH) && last_round;
  assign mask_end       = (phase == MASK) && last_round;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      phase <= IDLE;
      round <= 4'd0;
    end else if (derive_start) begin
      phase <= PACKET_KEY;
      round <= 4'd1;
    end else if (k1_start) begin
      phase <= SUBKEY;
      round <= 4'd1;
    end else if (subkey_end || mask_end) begin
      phase <= IDLE;
      round <= 4'd0;
    end else if (packet_key_end) begin
      phase <= HASH;
      round <= 4'd0;
    end else if (hash_end) begin
      phase <= MASK;
      round <= 4'd1;
    end else if (phase != IDLE) begin
      round <= round + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      derive_done <= 1'b0;
      k1_done     <= 1'b0;
    end else begin
      derive_done <= mask_end;
      k1_done     <= subkey_end;
    end
  end

  assign busy = (phase != IDLE);

  // ==========================================================================
  // Key schedule
  // ==========================================================================
  // Every round expands the key that it uses in the same cycle, beside
  // SubBytes. key_low is the base of the expansion (the previous AES-128 key,
  // or the AES-256 key two rounds back) and sub_word holds the word for
  // SubWord, rotated ahead of time where the schedule rotates it.
  assign rcon_index = aes256 ? (round >> 1) : round;

  always_comb begin
    case (rcon_index)
      4'd1:    rcon = 8'h01;
      4'd2:    rcon = 8'h02;
      4'd3:    rcon = 8'h04;
      4'd4:    rcon = 8'h08;
      4'd5:    rcon = 8'h10;
      4'd6:    rcon = 8'h20;
      4'd7:    rcon = 8'h40;
      4'd8:    rcon = 8'h80;
      4'd9:    rcon = 8'h1b;
      default: rcon = 8'h36;
    endcase
  end

  psprx_aes_key_step key_step (
    .base_key (key_low),
    .sub_word (sub_word),
    .rcon     ((aes256 && round[0]) ? 8'h00 : rcon),
    .next_key (next_key)
  );

  // First AES-256 round key
  // Round 1 uses the second half of the master key, which is made to come out
  // of the same expansion. sub_word starts at 52525252 because S(52) = 00,
  // and key_low holds the XOR of adjacent words, which the chain undoes.
  assign first_key = {mk_in[127:96],
                      mk_in[127:96] ^ mk_in[95:64],
                      mk_in[95:64] ^ mk_in[63:32],
                      mk_in[63:32] ^ mk_in[31:0]};

  // ==========================================================================
  // Round datapath
  // ==========================================================================
  assign kdf_block = {32'h00000001, 32'h50763000, derive_spi, 32'h00000080};
  assign j0        = {spi, iv, 32'h00000001};

  psprx_aes_round aes_round (
    .state_in  (state),
    .round_key (next_key),
    .round_out (round_out),
    .final_out (final_out)
  );

  assign datapath_enable = derive_start || k1_start || busy;

  psprx_clock_gate datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .rst_sync_n  (rst_sync_n),
    .gated_clk   (datapath_clk)
  );

  // Register loads
  // The CMAC block is the KDF block XOR K1, and the hash key run starts from
  // the all-zero block, whose first AddRoundKey leaves the packet key. Round
  // outputs arrive late, so they are selected last.
  always_comb begin
    if (derive_start) begin
      state_load = kdf_block ^ k1_in ^ mk_in[255:128];
      key_load   = first_key;
    end else if (k1_start) begin
      state_load = mk_in[255:128];
      key_load   = first_key;
    end else begin
      state_load = (round == 4'd0) ? packet_key : (j0 ^ packet_key);
      key_load   = packet_key;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (in_round) begin
      state <= round_out;
    end else begin
      state <= state_load;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (in_round && aes256) begin
      key_low  <= key_high;
      sub_word <= round[0] ? {next_key[23:0], next_key[31:24]} : next_key[31:0];
    end else if (in_round) begin
      key_low  <= next_key;
      sub_word <= {next_key[23:0], next_key[31:24]};
    end else begin
      key_low  <= key_load;
      sub_word <= (derive_start || k1_start) ? 32'h52525252 : {key_load[23:0], key_load[31:24]};
    end
  end

  // key_high only carries the AES-256 schedule
  always_ff @(posedge datapath_clk) begin
    if (derive_start || k1_start) begin
      key_high <= mk_in[255:128];
    end else begin
      key_high <= next_key;
    end
  end

  // ==========================================================================
  // Captured request
  // ==========================================================================
  psprx_clock_gate capture_gate (
    .clk         (clk),
    .enable      (derive_start),
    .test_enable (scan_en),
    .rst_sync_n  (rst_sync_n),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    spi             <= derive_spi;
    iv              <= derive_iv;
    derive_done_tag <= derive_tag;
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  psprx_clock_gate packet_key_gate (
    .clk         (clk),
    .enable      (packet_key_end),
    .test_enable (scan_en),
    .rst_sync_n  (rst_sync_n),
    .gated_clk   (packet_key_clk)
  );

  psprx_clock_gate hash_key_gate (
    .clk         (clk),
    .enable      (hash_end),
    .test_enable (scan_en),
    .rst_sync_n  (rst_sync_n),
    .gated_clk   (hash_key_clk)
  );

  psprx_clock_gate tag_mask_gate (
    .clk         (clk),
    .enable      (mask_end),
    .test_enable (scan_en),
    .rst_sync_n  (rst_sync_n),
    .gated_clk   (tag_mask_clk)
  );

  psprx_clock_gate k1_gate (
    .clk         (clk),
    .enable      (subkey_end),
    .test_enable (scan_en),
    .rst_sync_n  (rst_sync_n),
    .gated_clk   (k1_clk)
  );

  always_ff @(posedge packet_key_clk) begin
    packet_key <= final_out;
  end

  always_ff @(posedge hash_key_clk) begin
    hash_key <= final_out;
  end

  always_ff @(posedge tag_mask_clk) begin
    tag_mask <= final_out;
  end

  // CMAC subkey doubling
  always_ff @(posedge k1_clk) begin
    k1_out <= {final_out[126:0], 1'b0} ^ {120'h0, final_out[127] ? 8'h87 : 8'h00};
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // derive_age counts cycles since the last derive_start and feeds nothing
  // but key_bound, so synthesis drops it.
  logic [6:0] derive_age;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      derive_age <= 7'd0;
    end else if (derive_start) begin
      derive_age <= 7'd1;
    end else if (derive_done) begin
      derive_age <= 7'd0;
    end else if ((derive_age != 7'd0) && (derive_age != 7'd127)) begin
      derive_age <= derive_age + 7'd1;
    end
  end

  key_bound: assert property (@(posedge clk) disable iff (!rst_sync_n) derive_age <= 7'd72);

  start_when_idle: assert property (@(posedge clk) disable iff (!rst_sync_n) !busy || !(derive_start || k1_start));

endmodule
