// ============================================================================
// psprx_buffer.sv  Packet banks, contexts, hash and decrypt passes
// ============================================================================

module psprx_buffer
  import psprx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sync_n,
  input  logic                          scan_en,

  // Bank allocation
  output logic                          alloc_ready,
  output logic [1:0]                    alloc_bank,
  input  logic                          pkt_start,

  // Bank writes
  input  logic                          wr_valid,
  input  logic [1:0]                    wr_bank,
  input  logic [7:0]                    wr_addr,
  input  logic [127:0]                  wr_data,

  // Packet context
  input  logic                          pkt_done,
  input  logic [1:0]                    pkt_bank,
  input  logic [31:0]                   pkt_spi,
  input  logic [63:0]                   pkt_iv,
  input  logic [7:0]                    pkt_vf,
  input  logic [7:0]                    pkt_nh,
  input  logic [5:0]                    pkt_co,
  input  logic [11:0]                   pkt_cipher_bytes,
  input  logic [127:0]                  pkt_icv,
  input  logic                          pkt_malformed,
  input  logic                          pkt_key_loaded,
  input  logic                          pkt_cookie_ok,

  // Key unit results
  input  logic                          derive_done,
  input  logic [1:0]                    derive_done_tag,
  input  logic [127:0]                  packet_key,
  input  logic [127:0]                  hash_key,
  input  logic [127:0]                  tag_mask,

  // GHASH
  output logic                          ghash_start,
  output logic [127:0]                  ghash_hash_key,
  output logic                          ghash_blk_valid,
  input  logic                          ghash_blk_ready,
  output logic [127:0]                  ghash_blk,
  output logic                          ghash_blk_last,
  input  logic                          ghash_result_valid,
  input  logic [127:0]                  ghash_result,

  // Round units
  output logic [ROUND_UNITS-1:0]        unit_in_valid,
  input  logic [ROUND_UNITS-1:0]        unit_in_ready,
  output logic [127:0]                  unit_in_key,
  output logic [127:0]                  unit_in_block,
  input  logic [ROUND_UNITS-1:0]        unit_out_valid,
  output logic [ROUND_UNITS-1:0]        unit_out_ready,
  input  logic [ROUND_UNITS-1:0][127:0] unit_out_data,

  // Egress
  output logic                          eg_valid,
  input  logic                          eg_ready,
  output logic [127:0]                  eg_data,
  output logic [1:0]                    eg_first_lane,
  output logic [4:0]                    eg_bytes,
  output logic                          eg_last,
  output logic [7:0]                    eg_vf,
  output logic [7:0]                    eg_nh,

  // Drop count and idle
  output logic                          drop_valid,
  output logic [1:0]                    drop_reason,
  output logic                          buffer_idle
);

  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_WRITING,
    BANK_WRITTEN,
    BANK_DECIDED
  } bank_state_t;

  // --------------------------------------------------------------------------
  // Bank contexts
  // --------------------------------------------------------------------------
  logic [3:0][31:0]  ctx_spi;
  logic [3:0][63:0]  ctx_iv;
  logic [3:0][7:0]   ctx_vf;
  logic [3:0][7:0]   ctx_nh;
  logic [3:0][5:0]   ctx_co;
  logic [3:0][11:0]  ctx_cipher_bytes;
  logic [3:0][127:0] ctx_icv;
  logic [3:0]        ctx_malformed;
  logic [3:0]        ctx_key_loaded;
  logic [3:0]        ctx_cookie_ok;
  logic [3:0][4:0]   ctx_aad_words;
  logic [3:0][7:0]   ctx_cipher_words;
  logic [3:0][7:0]   ctx_keystream_blocks;
  logic [3:0][127:0] ctx_packet_key;
  logic [3:0][127:0] ctx_hash_key;
  logic [3:0][127:0] ctx_tag_mask;

  for (genvar b = 0; b < 4; b++) begin : g_context
    psprx_bank_context bank_context (
      .clk              (clk),
      .rst_sync_n       (rst_sync_n),
      .scan_en          (scan_en),
      .pkt_load         (pkt_done & pkt_bank == 2'(b)),
      .pkt_spi          (pkt_spi),
      .pkt_iv           (pkt_iv),
      .pkt_vf           (pkt_vf),
      .pkt_nh           (pkt_nh),
      .pkt_co           (pkt_co),
      .pkt_cipher_bytes (pkt_cipher_bytes),
      .pkt_icv          (pkt_icv),
      .pkt_malformed    (pkt_malformed),
      .pkt_key_loaded   (pkt_key_loaded),
      .pkt_cookie_ok    (pkt_cookie_ok),
      .key_load         (derive_done & derive_done_tag == 2'(b)),
      .key_packet       (packet_key),
      .key_hash         (hash_key),
      .key_mask         (tag_mask),
      .spi              (ctx_spi[b]),
      .iv               (ctx_iv[b]),
      .vf               (ctx_vf[b]),
      .nh               (ctx_nh[b]),
      .co               (ctx_co[b]),
      .cipher_bytes     (ctx_cipher_bytes[b]),
      .icv              (ctx_icv[b]),
      .malformed        (ctx_malformed[b]),
      .key_loaded       (ctx_key_loaded[b]),
      .cookie_ok        (ctx_cookie_ok[b]),
      .aad_words        (ctx_aad_words[b]),
      .cipher_words     (ctx_cipher_words[b]),
      .keystream_blocks (ctx_keystream_blocks[b]),
      .packet_key       (ctx_packet_key[b]),
      .hash_key         (ctx_hash_key[b]),
      .tag_mask         (ctx_tag_mask[b])
    );
  end

  // --------------------------------------------------------------------------
  // Bank state
  // --------------------------------------------------------------------------
  bank_state_t [3:0] bank_state;
  logic [3:0]        bank_key_in;
  logic [3:0]        bank_scheduled;
  logic [3:0]        bank_pass;
  logic [3:0][1:0]   bank_reason;
  logic [3:0]        bank_free;
  logic [3:0]        bank_written;
  logic [3:0]        bank_decided;
  logic [1:0]        alloc_pointer;

  logic              decide_valid;
  logic [1:0]        decide_bank;
  logic              decide_pass;
  logic [1:0]        decide_reason;
  logic              scheduled_valid;
  logic [1:0]        scheduled_bank;
  logic              free_valid;
  logic [1:0]        free_bank;
  logic              decrypt_idle;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      alloc_pointer <= 2'd0;
    end else if (pkt_start) begin
      alloc_pointer <= alloc_pointer + 2'd1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        bank_state[b] <= BANK_FREE;
      end else if (pkt_start && alloc_pointer == 2'(b)) begin
        bank_state[b] <= BANK_WRITING;
      end else if (pkt_done && pkt_bank == 2'(b)) begin
        bank_state[b] <= BANK_WRITTEN;
      end else if (decide_valid && decide_bank == 2'(b)) begin
        bank_state[b] <= BANK_DECIDED;
      end else if (free_valid && free_bank == 2'(b)) begin
        bank_state[b] <= BANK_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        bank_key_in[b]    <= 1'b0;
        bank_scheduled[b] <= 1'b0;
      end else if (pkt_start && alloc_pointer == 2'(b)) begin
        bank_key_in[b]    <= 1'b0;
        bank_scheduled[b] <= 1'b0;
      end else begin
        if (derive_done && derive_done_tag == 2'(b)) begin
          bank_key_in[b] <= 1'b1;
        end
        if (scheduled_valid && scheduled_bank == 2'(b)) begin
          bank_scheduled[b] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (decide_valid && decide_bank == 2'(b)) begin
        bank_pass[b]   <= decide_pass;
        bank_reason[b] <= decide_reason;
      end
    end

    assign bank_free[b]    = bank_state[b] == BANK_FREE;
    assign bank_written[b] = bank_state[b] == BANK_WRITTEN;
    assign bank_decided[b] = bank_state[b] == BANK_DECIDED;
  end

  assign alloc_ready = bank_free[alloc_pointer];
  assign alloc_bank  = alloc_pointer;
  assign buffer_idle = &bank_free & decrypt_idle;

  // --------------------------------------------------------------------------
  // Banks and port ownership
  // --------------------------------------------------------------------------
  // Each bank is owned by one user at a time, set by its state: the header
  // while it is written, then the hash pass, then the decrypt pass.
  logic              hash_read_valid;
  logic [1:0]        hash_read_bank;
  logic [7:0]        hash_read_addr;
  logic              decrypt_read_valid;
  logic [1:0]        decrypt_read_bank;
  logic [7:0]        decrypt_read_addr;
  logic [3:0][127:0] bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       write_hit;
    logic       hash_hit;
    logic       decrypt_hit;
    logic [7:0] addr;

    assign write_hit   = wr_valid & wr_bank == 2'(b);
    assign hash_hit    = hash_read_valid & hash_read_bank == 2'(b);
    assign decrypt_hit = decrypt_read_valid & decrypt_read_bank == 2'(b);

    always_comb begin
      addr = decrypt_read_addr;
      if (write_hit) begin
        addr = wr_addr;
      end else if (hash_hit) begin
        addr = hash_read_addr;
      end
    end

    psprx_sram_bank bank (
      .clk   (clk),
      .ce    (write_hit | hash_hit | decrypt_hit),
      .we    (write_hit),
      .addr  (addr),
      .wdata (wr_data),
      .rdata (bank_rdata[b])
    );

    port_owner : assert property (@(posedge clk) disable iff (!rst_sync_n)
      !(write_hit & hash_hit) & !(write_hit & decrypt_hit) & !(hash_hit & decrypt_hit));
  end

  // --------------------------------------------------------------------------
  // Hash pass
  // --------------------------------------------------------------------------
  psprx_hash_pass hash_pass (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .bank_written       (bank_written),
    .bank_key_in        (bank_key_in),
    .ctx_co             (ctx_co),
    .ctx_cipher_bytes   (ctx_cipher_bytes),
    .ctx_aad_words      (ctx_aad_words),
    .ctx_cipher_words   (ctx_cipher_words),
    .ctx_malformed      (ctx_malformed),
    .ctx_key_loaded     (ctx_key_loaded),
    .ctx_cookie_ok      (ctx_cookie_ok),
    .ctx_icv            (ctx_icv),
    .ctx_hash_key       (ctx_hash_key),
    .ctx_tag_mask       (ctx_tag_mask),
    .read_valid         (hash_read_valid),
    .read_bank          (hash_read_bank),
    .read_addr          (hash_read_addr),
    .bank_rdata         (bank_rdata),
    .ghash_start        (ghash_start),
    .ghash_hash_key     (ghash_hash_key),
    .ghash_blk_valid    (ghash_blk_valid),
    .ghash_blk_ready    (ghash_blk_ready),
    .ghash_blk          (ghash_blk),
    .ghash_blk_last     (ghash_blk_last),
    .ghash_result_valid (ghash_result_valid),
    .ghash_result       (ghash_result),
    .decide_valid       (decide_valid),
    .decide_bank        (decide_bank),
    .decide_pass        (decide_pass),
    .decide_reason      (decide_reason)
  );

  // --------------------------------------------------------------------------
  // Keystream scheduler
  // --------------------------------------------------------------------------
  // The scheduler looks at written and decided banks alike, because the
  // keystream does not wait for the tag.
  psprx_keystream keystream (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .bank_written         (bank_written | bank_decided),
    .bank_key_in          (bank_key_in),
    .bank_scheduled       (bank_scheduled),
    .ctx_keystream_blocks (ctx_keystream_blocks),
    .ctx_spi              (ctx_spi),
    .ctx_iv               (ctx_iv),
    .ctx_packet_key       (ctx_packet_key),
    .unit_in_valid        (unit_in_valid),
    .unit_in_ready        (unit_in_ready),
    .unit_in_key          (unit_in_key),
    .unit_in_block        (unit_in_block),
    .scheduled_valid      (scheduled_valid),
    .scheduled_bank       (scheduled_bank)
  );

  // --------------------------------------------------------------------------
  // Decrypt pass
  // --------------------------------------------------------------------------
  psprx_decrypt decrypt (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .bank_decided         (bank_decided),
    .bank_pass            (bank_pass),
    .bank_reason          (bank_reason),
    .bank_scheduled       (bank_scheduled),
    .ctx_co               (ctx_co),
    .ctx_cipher_bytes     (ctx_cipher_bytes),
    .ctx_aad_words        (ctx_aad_words),
    .ctx_keystream_blocks (ctx_keystream_blocks),
    .ctx_vf               (ctx_vf),
    .ctx_nh               (ctx_nh),
    .read_valid           (decrypt_read_valid),
    .read_bank            (decrypt_read_bank),
    .read_addr            (decrypt_read_addr),
    .bank_rdata           (bank_rdata),
    .unit_out_valid       (unit_out_valid),
    .unit_out_ready       (unit_out_ready),
    .unit_out_data        (unit_out_data),
    .eg_valid             (eg_valid),
    .eg_ready             (eg_ready),
    .eg_data              (eg_data),
    .eg_first_lane        (eg_first_lane),
    .eg_bytes             (eg_bytes),
    .eg_last              (eg_last),
    .eg_vf                (eg_vf),
    .eg_nh                (eg_nh),
    .free_valid           (free_valid),
    .free_bank            (free_bank),
    .drop_valid           (drop_valid),
    .drop_reason          (drop_reason),
    .idle                 (decrypt_idle)
  );

endmodule
