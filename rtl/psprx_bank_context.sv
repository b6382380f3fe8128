// ============================================================================
// psprx_bank_context.sv  Context of one packet slot, clock gated
// ============================================================================

module psprx_bank_context (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // Header fields, loaded at the end of the packet
  input  logic         pkt_load,
  input  logic [31:0]  pkt_spi,
  input  logic [63:0]  pkt_iv,
  input  logic [7:0]   pkt_vf,
  input  logic [7:0]   pkt_nh,
  input  logic [5:0]   pkt_co,
  input  logic [11:0]  pkt_cipher_bytes,
  input  logic         pkt_malformed,
  input  logic         pkt_key_loaded,
  input  logic         pkt_cookie_ok,

  // Packet key from the key unit
  input  logic         key_load,
  input  logic [127:0] key_packet,

  output logic [31:0]  spi,
  output logic [63:0]  iv,
  output logic [7:0]   vf,
  output logic [7:0]   nh,
  output logic [5:0]   co,
  output logic [11:0]  cipher_bytes,
  output logic         malformed,
  output logic         key_loaded,
  output logic         cookie_ok,
  output logic [4:0]   aad_words,
  output logic [7:0]   cipher_words,
  output logic [7:0]   keystream_blocks,
  output logic [127:0] packet_key
);

  logic packet_clk;
  logic key_clk;

  // Each group has its own gate, so its registers need no hold multiplexer.
  psprx_clock_gate packet_gate (
    .clk         (clk),
    .enable      (pkt_load),
    .test_enable (scan_en),
    .rst_sync_n  (rst_sync_n),
    .gated_clk   (packet_clk)
  );

  psprx_clock_gate key_gate (
    .clk         (clk),
    .enable      (key_load),
    .test_enable (scan_en),
    .rst_sync_n  (rst_sync_n),
    .gated_clk   (key_clk)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge packet_clk) begin
    spi          <= pkt_spi;
    iv           <= pkt_iv;
    vf           <= pkt_vf;
    nh           <= pkt_nh;
    co           <= pkt_co;
    cipher_bytes <= pkt_cipher_bytes;
    malformed    <= pkt_malformed;
    key_loaded   <= pkt_key_loaded;
    cookie_ok    <= pkt_cookie_ok;
  end

  always_ff @(posedge key_clk) begin
    packet_key <= key_packet;
  end

  // --------------------------------------------------------------------------
  // Word counts
  // --------------------------------------------------------------------------
  assign aad_words        = 5'd1 + 5'((7'(co) + 7'd3) >> 2);
  assign cipher_words     = 8'((13'(cipher_bytes) + 13'd15) >> 4);
  assign keystream_blocks = (malformed | ~key_loaded) ? 8'd0 : cipher_words;

endmodule
