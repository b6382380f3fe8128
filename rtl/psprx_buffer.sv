// ============================================================================
// psprx_buffer.sv  Packet banks, slots, hash and decrypt passes
// ============================================================================

module psprx_buffer
  import psprx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sync_n,
  input  logic                          scan_en,

  // Slot allocation
  output logic                          alloc_ready,
  output logic [SLOT_BITS-1:0]          alloc_slot,
  input  logic                          pkt_start,

  // Bank placement
  input  logic                          place_valid,
  input  logic                          place_short,
  output logic                          place_ready,
  output logic [1:0]                    place_bank,
  output logic [5:0]                    place_start,

  // Bank writes
  input  logic                          wr_valid,
  input  logic [1:0]                    wr_bank,
  input  logic [7:0]                    wr_addr,
  input  logic [127:0]                  wr_data,

  // Packet context
  input  logic                          pkt_done,
  input  logic [SLOT_BITS-1:0]          pkt_slot,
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
  input  logic [SLOT_BITS-1:0]          derive_done_tag,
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
    SLOT_FREE,
    SLOT_WRITING,
    SLOT_WRITTEN,
    SLOT_DECIDED
  } slot_state_t;

  // ==========================================================================
  // Slot contexts
  // ==========================================================================
  logic [SLOTS-1:0][31:0]  ctx_spi;
  logic [SLOTS-1:0][63:0]  ctx_iv;
  logic [SLOTS-1:0][7:0]   ctx_vf;
  logic [SLOTS-1:0][7:0]   ctx_nh;
  logic [SLOTS-1:0][5:0]   ctx_co;
  logic [SLOTS-1:0][11:0]  ctx_cipher_bytes;
  logic [SLOTS-1:0]        ctx_malformed;
  logic [SLOTS-1:0]        ctx_key_loaded;
  logic [SLOTS-1:0]        ctx_cookie_ok;
  logic [SLOTS-1:0][4:0]   ctx_aad_words;
  logic [SLOTS-1:0][7:0]   ctx_cipher_words;
  logic [SLOTS-1:0][7:0]   ctx_keystream_blocks;
  logic [SLOTS-1:0][127:0] ctx_packet_key;

  for (genvar s = 0; s < SLOTS; s++) begin : g_context
    psprx_bank_context slot_context (
      .clk              (clk),
      .rst_sync_n       (rst_sync_n),
      .scan_en          (scan_en),
      .pkt_load         (pkt_done & pkt_slot == SLOT_BITS'(s)),
      .pkt_spi          (pkt_spi),
      .pkt_iv           (pkt_iv),
      .pkt_vf           (pkt_vf),
      .pkt_nh           (pkt_nh),
      .pkt_co           (pkt_co),
      .pkt_cipher_bytes (pkt_cipher_bytes),
      .pkt_malformed    (pkt_malformed),
      .pkt_key_loaded   (pkt_key_loaded),
      .pkt_cookie_ok    (pkt_cookie_ok),
      .key_load         (derive_done & derive_done_tag == SLOT_BITS'(s)),
      .key_packet       (packet_key),
      .spi              (ctx_spi[s]),
      .iv               (ctx_iv[s]),
      .vf               (ctx_vf[s]),
      .nh               (ctx_nh[s]),
      .co               (ctx_co[s]),
      .cipher_bytes     (ctx_cipher_bytes[s]),
      .malformed        (ctx_malformed[s]),
      .key_loaded       (ctx_key_loaded[s]),
      .cookie_ok        (ctx_cookie_ok[s]),
      .aad_words        (ctx_aad_words[s]),
      .cipher_words     (ctx_cipher_words[s]),
      .keystream_blocks (ctx_keystream_blocks[s]),
      .packet_key       (ctx_packet_key[s])
    );
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================
  slot_state_t [SLOTS-1:0]                slot_state;
  logic [SLOTS-1:0]                       slot_key_in;
  logic [SLOTS-1:0]                       slot_scheduled;
  logic [SLOTS-1:0]                       slot_placed;
  logic [SLOTS-1:0]                       slot_pass;
  logic [SLOTS-1:0][1:0]                  slot_reason;
  logic [SLOTS-1:0][1:0]                  slot_bank;
  logic [SLOTS-1:0][5:0]                  slot_start;
  logic [SLOTS-1:0][POOL_BITS-1:0]        slot_pool;
  logic [SLOTS-1:0]                       slot_free;
  logic [SLOTS-1:0]                       slot_written;
  logic [SLOTS-1:0]                       slot_decided;
  logic [SLOT_BITS-1:0]                   alloc_pointer;
  logic [POOL_ENTRIES-1:0]                pool_busy;
  logic [POOL_BITS-1:0]                   pool_pointer;

  logic                                   decide_valid;
  logic [SLOT_BITS-1:0]                   decide_slot;
  logic                                   decide_pass;
  logic [1:0]                             decide_reason;
  logic                                   scheduled_valid;
  logic [SLOT_BITS-1:0]                   scheduled_slot;
  logic                                   free_valid;
  logic [SLOT_BITS-1:0]                   free_slot;
  logic                                   decrypt_idle;

  // Slots are taken and freed in arrival order, so one pointer serves.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      alloc_pointer <= '0;
    end else if (pkt_start) begin
      alloc_pointer <= alloc_pointer + SLOT_BITS'(1);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        slot_state[s] <= SLOT_FREE;
      end else if (pkt_start && alloc_pointer == SLOT_BITS'(s)) begin
        slot_state[s] <= SLOT_WRITING;
      end else if (pkt_done && pkt_slot == SLOT_BITS'(s)) begin
        slot_state[s] <= SLOT_WRITTEN;
      end else if (decide_valid && decide_slot == SLOT_BITS'(s)) begin
        slot_state[s] <= SLOT_DECIDED;
      end else if (free_valid && free_slot == SLOT_BITS'(s)) begin
        slot_state[s] <= SLOT_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        slot_key_in[s]    <= 1'b0;
        slot_scheduled[s] <= 1'b0;
        slot_placed[s]    <= 1'b0;
      end else if (pkt_start && alloc_pointer == SLOT_BITS'(s)) begin
        slot_key_in[s]    <= 1'b0;
        slot_scheduled[s] <= 1'b0;
        slot_placed[s]    <= 1'b0;
      end else begin
        if (derive_done && derive_done_tag == SLOT_BITS'(s)) begin
          slot_key_in[s] <= 1'b1;
        end
        if (scheduled_valid && scheduled_slot == SLOT_BITS'(s)) begin
          slot_scheduled[s] <= 1'b1;
        end
        if (place_valid && pkt_slot == SLOT_BITS'(s)) begin
          slot_placed[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pkt_start && alloc_pointer == SLOT_BITS'(s)) begin
        slot_pool[s] <= pool_pointer;
      end
      if (place_valid && pkt_slot == SLOT_BITS'(s)) begin
        slot_bank[s]  <= place_bank;
        slot_start[s] <= place_start;
      end
      if (decide_valid && decide_slot == SLOT_BITS'(s)) begin
        slot_pass[s]   <= decide_pass;
        slot_reason[s] <= decide_reason;
      end
    end

    assign slot_free[s]    = slot_state[s] == SLOT_FREE;
    assign slot_written[s] = slot_state[s] == SLOT_WRITTEN;
    assign slot_decided[s] = slot_state[s] == SLOT_DECIDED;
  end

  assign alloc_slot  = alloc_pointer;
  assign alloc_ready = slot_free[alloc_pointer] & ~pool_busy[pool_pointer];
  assign buffer_idle = &slot_free & decrypt_idle;

  // ==========================================================================
  // Pool of hash key, tag mask and ICV
  // ==========================================================================
  // An entry is taken with the slot and given back when the hash pass has
  // decided. Decisions come in arrival order, so the pool is a ring too.
  logic [POOL_ENTRIES-1:0][127:0]         pool_hash_key;
  logic [POOL_ENTRIES-1:0][127:0]         pool_tag_mask;
  logic [POOL_ENTRIES-1:0][127:0]         pool_icv;
  logic [POOL_BITS-1:0]                   key_pool;
  logic [POOL_BITS-1:0]                   icv_pool;
  logic [POOL_BITS-1:0]                   decide_pool;

  assign key_pool    = slot_pool[derive_done_tag];
  assign icv_pool    = slot_pool[pkt_slot];
  assign decide_pool = slot_pool[decide_slot];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pool_pointer <= '0;
    end else if (pkt_start) begin
      pool_pointer <= (pool_pointer == POOL_BITS'(POOL_ENTRIES - 1)) ? '0 : pool_pointer + POOL_BITS'(1);
    end
  end

  for (genvar e = 0; e < POOL_ENTRIES; e++) begin : g_pool
    logic         key_clk;
    logic         icv_clk;
    logic [127:0] hash_key_q;
    logic [127:0] tag_mask_q;
    logic [127:0] icv_q;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        pool_busy[e] <= 1'b0;
      end else if (pkt_start && pool_pointer == POOL_BITS'(e)) begin
        pool_busy[e] <= 1'b1;
      end else if (decide_valid && decide_pool == POOL_BITS'(e)) begin
        pool_busy[e] <= 1'b0;
      end
    end

    psprx_clock_gate key_gate (
      .clk         (clk),
      .enable      (derive_done & key_pool == POOL_BITS'(e)),
      .test_enable (scan_en),
      .rst_sync_n  (rst_sync_n),
      .gated_clk   (key_clk)
    );

    psprx_clock_gate icv_gate (
      .clk         (clk),
      .enable      (pkt_done & icv_pool == POOL_BITS'(e)),
      .test_enable (scan_en),
      .rst_sync_n  (rst_sync_n),
      .gated_clk   (icv_clk)
    );

    always_ff @(posedge key_clk) begin
      hash_key_q <= hash_key;
      tag_mask_q <= tag_mask;
    end

    always_ff @(posedge icv_clk) begin
      icv_q <= pkt_icv;
    end

    assign pool_hash_key[e] = hash_key_q;
    assign pool_tag_mask[e] = tag_mask_q;
    assign pool_icv[e]      = icv_q;
  end

  // ==========================================================================
  // Bank placement
  // ==========================================================================
  // A bank is held while a placed packet in it is live, and while it is open
  // for short packets. The open bank closes when it is full or empty.
  logic [3:0]                             bank_held;
  logic                                   bank_any_free;
  logic [1:0]                             bank_first_free;
  logic                                   open_valid;
  logic [1:0]                             open_bank;
  logic [5:0]                             open_fill;
  logic                                   open_used;
  logic                                   place_open;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_held[b] = open_valid & open_bank == 2'(b);
      for (int s = 0; s < SLOTS; s++) begin
        bank_held[b] = bank_held[b] | (~slot_free[s] & slot_placed[s] & slot_bank[s] == 2'(b));
      end
    end
  end

  always_comb begin
    open_used = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      open_used = open_used | (~slot_free[s] & slot_placed[s] & slot_bank[s] == open_bank);
    end
  end

  always_comb begin
    bank_first_free = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (!bank_held[b]) begin
        bank_first_free = 2'(b);
      end
    end
  end

  assign bank_any_free = ~&bank_held;
  assign place_open    = place_short & open_valid;
  assign place_ready   = place_open | bank_any_free;
  assign place_bank    = place_open ? open_bank : bank_first_free;
  assign place_start   = place_open ? open_fill : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      open_valid <= 1'b0;
    end else if (place_valid && place_short) begin
      open_valid <= !place_open || open_fill != 6'd63;
    end else if (!open_used) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (place_valid && place_short) begin
      open_bank <= place_bank;
      open_fill <= place_start + 6'd1;
    end
  end

  // ==========================================================================
  // Banks and port grant
  // ==========================================================================
  // The header's write, the decrypt read and the hash read can meet in a
  // shared bank. The write always goes ahead, then the decrypt read, and a
  // refused read waits at issue in its own pass.
  logic              hash_read_request;
  logic              hash_read_grant;
  logic [1:0]        hash_read_bank;
  logic [7:0]        hash_read_addr;
  logic              decrypt_read_request;
  logic              decrypt_read_grant;
  logic [1:0]        decrypt_read_bank;
  logic [7:0]        decrypt_read_addr;
  logic [3:0][127:0] bank_rdata;

  logic [3:0]        bank_write_request;
  logic [3:0]        bank_decrypt_request;
  logic [3:0]        bank_hash_request;
  logic [3:0]        bank_write_grant;
  logic [3:0]        bank_decrypt_grant;
  logic [3:0]        bank_hash_grant;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [7:0] addr;

    assign bank_write_request[b]   = wr_valid & wr_bank == 2'(b);
    assign bank_decrypt_request[b] = decrypt_read_request & decrypt_read_bank == 2'(b);
    assign bank_hash_request[b]    = hash_read_request & hash_read_bank == 2'(b);

    assign bank_write_grant[b]   = bank_write_request[b];
    assign bank_decrypt_grant[b] = bank_decrypt_request[b] & ~bank_write_request[b];
    assign bank_hash_grant[b]    = bank_hash_request[b] & ~bank_write_request[b] & ~bank_decrypt_request[b];

    always_comb begin
      addr = hash_read_addr;
      if (bank_write_grant[b]) begin
        addr = wr_addr;
      end else if (bank_decrypt_grant[b]) begin
        addr = decrypt_read_addr;
      end
    end

    psprx_sram_bank bank (
      .clk   (clk),
      .ce    (bank_write_grant[b] | bank_decrypt_grant[b] | bank_hash_grant[b]),
      .we    (bank_write_grant[b]),
      .addr  (addr),
      .wdata (wr_data),
      .rdata (bank_rdata[b])
    );
  end

  assign hash_read_grant    = |bank_hash_grant;
  assign decrypt_read_grant = |bank_decrypt_grant;

  // ==========================================================================
  // Hash pass
  // ==========================================================================
  psprx_hash_pass hash_pass (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .slot_written       (slot_written),
    .slot_key_in        (slot_key_in),
    .slot_bank          (slot_bank),
    .slot_start         (slot_start),
    .slot_pool          (slot_pool),
    .ctx_co             (ctx_co),
    .ctx_cipher_bytes   (ctx_cipher_bytes),
    .ctx_aad_words      (ctx_aad_words),
    .ctx_cipher_words   (ctx_cipher_words),
    .ctx_malformed      (ctx_malformed),
    .ctx_key_loaded     (ctx_key_loaded),
    .ctx_cookie_ok      (ctx_cookie_ok),
    .pool_icv           (pool_icv),
    .pool_hash_key      (pool_hash_key),
    .pool_tag_mask      (pool_tag_mask),
    .read_request       (hash_read_request),
    .read_grant         (hash_read_grant),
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
    .decide_slot        (decide_slot),
    .decide_pass        (decide_pass),
    .decide_reason      (decide_reason)
  );

  // ==========================================================================
  // Keystream scheduler
  // ==========================================================================
  // The scheduler looks at written and decided slots alike, because the
  // keystream does not wait for the tag.
  psprx_keystream keystream (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .slot_written         (slot_written | slot_decided),
    .slot_key_in          (slot_key_in),
    .slot_scheduled       (slot_scheduled),
    .ctx_keystream_blocks (ctx_keystream_blocks),
    .ctx_spi              (ctx_spi),
    .ctx_iv               (ctx_iv),
    .ctx_packet_key       (ctx_packet_key),
    .unit_in_valid        (unit_in_valid),
    .unit_in_ready        (unit_in_ready),
    .unit_in_key          (unit_in_key),
    .unit_in_block        (unit_in_block),
    .scheduled_valid      (scheduled_valid),
    .scheduled_slot       (scheduled_slot)
  );

  // ==========================================================================
  // Decrypt pass
  // ==========================================================================
  psprx_decrypt decrypt (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .slot_decided         (slot_decided),
    .slot_pass            (slot_pass),
    .slot_reason          (slot_reason),
    .slot_scheduled       (slot_scheduled),
    .slot_bank            (slot_bank),
    .slot_start           (slot_start),
    .ctx_co               (ctx_co),
    .ctx_cipher_bytes     (ctx_cipher_bytes),
    .ctx_aad_words        (ctx_aad_words),
    .ctx_keystream_blocks (ctx_keystream_blocks),
    .ctx_vf               (ctx_vf),
    .ctx_nh               (ctx_nh),
    .read_request         (decrypt_read_request),
    .read_grant           (decrypt_read_grant),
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
    .free_slot            (free_slot),
    .drop_valid           (drop_valid),
    .drop_reason          (drop_reason),
    .idle                 (decrypt_idle)
  );

  // ==========================================================================
  // Bank port checks
  // ==========================================================================
  // A granted read reaches its pass two cycles after the grant, one cycle in
  // the macro and one in the wrapper's read register.
`ifndef SYNTHESIS
  function automatic logic [127:0] reverse_bytes(input logic [127:0] value);
    for (int i = 0; i < 16; i++) begin
      reverse_bytes[8*i +: 8] = value[8*(15-i) +: 8];
    end
  endfunction

  // Bank words pushed into the pass queues
  // The fields are taken by place, so they must follow the item layouts. Hash
  // items are {block, first, length, slot} with the block byte-swapped, and
  // decrypt items {word, kind, first lane, bytes, last, slot}. A length block
  // and an item of kind 2 (dropped packet) carry no bank word.
  logic         hash_load;
  logic [127:0] hash_word;
  logic         decrypt_load;
  logic [127:0] decrypt_word;

  assign hash_load    = hash_pass.queue.push & ~hash_pass.queue.push_data[SLOT_BITS];
  assign hash_word    = reverse_bytes(hash_pass.queue.push_data[SLOT_BITS + 2 +: 128]);
  assign decrypt_load = decrypt.queue.push & (decrypt.queue.push_data[SLOT_BITS + 8 +: 2] != 2'd2);
  assign decrypt_word = decrypt.queue.push_data[SLOT_BITS + 10 +: 128];

  // Macro pins and read returns
  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    bank_address : assert property (@(posedge clk) disable iff (!rst_sync_n)
      (!bank_write_grant[b] || g_bank[b].bank.macro.addr_in == wr_addr)
      && (!bank_decrypt_grant[b] || g_bank[b].bank.macro.addr_in == decrypt_read_addr)
      && (!bank_hash_grant[b] || g_bank[b].bank.macro.addr_in == hash_read_addr));

    bank_enable : assert property (@(posedge clk) disable iff (!rst_sync_n)
      g_bank[b].bank.macro.ce_in == $onehot({bank_write_grant[b], bank_decrypt_grant[b], bank_hash_grant[b]}));

    bank_write : assert property (@(posedge clk) disable iff (!rst_sync_n)
      g_bank[b].bank.macro.we_in == bank_write_grant[b]);

    hash_return : assert property (@(posedge clk) disable iff (!rst_sync_n)
      !$past(bank_hash_grant[b], 2) || (hash_load && hash_word == $past(g_bank[b].bank.macro.rd_out)));

    decrypt_return : assert property (@(posedge clk) disable iff (!rst_sync_n)
      !$past(bank_decrypt_grant[b], 2) || (decrypt_load && decrypt_word == $past(g_bank[b].bank.macro.rd_out)));
  end

  // Loads without a grant
  hash_load_granted : assert property (@(posedge clk) disable iff (!rst_sync_n)
    !hash_load || $past(|bank_hash_grant, 2));

  decrypt_load_granted : assert property (@(posedge clk) disable iff (!rst_sync_n)
    !decrypt_load || $past(|bank_decrypt_grant, 2));
`endif

endmodule
