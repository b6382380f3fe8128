// ============================================================================
// psprx_aes_key_step.sv  Four words of the AES key schedule
// ============================================================================

// sub_word is the word that goes through SubWord, already rotated where the
// schedule rotates it. For AES-128 base_key is the previous round key, and
// for AES-256 the round key two steps back.

module psprx_aes_key_step (
  input  logic [127:0] base_key,
  input  logic [31:0]  sub_word,
  input  logic [7:0]   rcon,
  output logic [127:0] next_key
);

  logic [31:0] substituted;
  logic [31:0] prefix [4];

  // SubWord
  for (genvar i = 0; i < 4; i++) begin : g_sbox
    psprx_aes_sbox sbox (
      .in_byte  (sub_word[31 - 8 * i -: 8]),
      .out_byte (substituted[31 - 8 * i -: 8])
    );
  end

  // Word chain
  // The base words and rcon are summed beside the S-boxes, which leaves one
  // XOR behind SubWord on every word.
  assign prefix[0] = base_key[127:96] ^ {rcon, 24'h000000};
  assign prefix[1] = prefix[0] ^ base_key[95:64];
  assign prefix[2] = prefix[1] ^ base_key[63:32];
  assign prefix[3] = prefix[2] ^ base_key[31:0];

  assign next_key = {prefix[0] ^ substituted, prefix[1] ^ substituted, prefix[2] ^ substituted, prefix[3] ^ substituted};

endmodule
