// ============================================================================
// psprx_aes_round.sv  One AES round, full and final forms
// ============================================================================

// Blocks are in block order, so byte 0 of the state sits in bits [127:120]
// and column c holds bytes 4c to 4c+3.

module psprx_aes_round (
  input  logic [127:0] state_in,
  input  logic [127:0] round_key,
  output logic [127:0] round_out,
  output logic [127:0] final_out
);

  logic [7:0] substituted [16];
  logic [7:0] shifted     [16];
  logic [7:0] mixed       [16];

  // --------------------------------------------------------------------------
  // SubBytes
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < 16; i++) begin : g_sbox
    psprx_aes_sbox sbox (
      .in_byte  (state_in[127 - 8 * i -: 8]),
      .out_byte (substituted[i])
    );
  end

  // --------------------------------------------------------------------------
  // ShiftRows
  // --------------------------------------------------------------------------
  // Row r of column c takes row r of column c + r.
  for (genvar c = 0; c < 4; c++) begin : g_shift_column
    for (genvar r = 0; r < 4; r++) begin : g_shift_row
      assign shifted[4 * c + r] = substituted[4 * ((c + r) % 4) + r];
    end
  end

  // --------------------------------------------------------------------------
  // MixColumns
  // --------------------------------------------------------------------------
  // Output byte r is 2·a(r) + 3·a(r+1) + a(r+2) + a(r+3), formed as
  // xtime(a(r) + a(r+1)) + a(r+1) + a(r+2) + a(r+3).
  for (genvar c = 0; c < 4; c++) begin : g_mix_column
    for (genvar r = 0; r < 4; r++) begin : g_mix_row
      logic [7:0] pair;
      logic [7:0] others;

      assign pair   = shifted[4 * c + r] ^ shifted[4 * c + (r + 1) % 4];
      assign others = shifted[4 * c + (r + 1) % 4] ^ shifted[4 * c + (r + 2) % 4] ^ shifted[4 * c + (r + 3) % 4];
      assign mixed[4 * c + r] = {pair[6:0], 1'b0} ^ (pair[7] ? 8'h1b : 8'h00) ^ others;
    end
  end

  // --------------------------------------------------------------------------
  // AddRoundKey
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < 16; i++) begin : g_add_key
    assign round_out[127 - 8 * i -: 8] = mixed[i] ^ round_key[127 - 8 * i -: 8];
    assign final_out[127 - 8 * i -: 8] = shifted[i] ^ round_key[127 - 8 * i -: 8];
  end

endmodule
