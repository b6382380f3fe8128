// ============================================================================
// psprx_hash_pass.sv  Bank reads into GHASH and the tag decision
// ============================================================================

module psprx_hash_pass
  import psprx_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_sync_n,

  // Slot status and context
  input  logic [SLOTS-1:0]                slot_written,
  input  logic [SLOTS-1:0]                slot_key_in,
  input  logic [SLOTS-1:0][1:0]           slot_bank,
  input  logic [SLOTS-1:0][5:0]           slot_start,
  input  logic [SLOTS-1:0][POOL_BITS-1:0] slot_pool,
  input  logic [SLOTS-1:0][5:0]           ctx_co,
  input  logic [SLOTS-1:0][11:0]          ctx_cipher_bytes,
  input  logic [SLOTS-1:0][4:0]           ctx_aad_words,
  input  logic [SLOTS-1:0][7:0]           ctx_cipher_words,
  input  logic [SLOTS-1:0]                ctx_malformed,
  input  logic [SLOTS-1:0]                ctx_key_loaded,
  input  logic [SLOTS-1:0]                ctx_cookie_ok,

  // Pool entries
  input  logic [POOL_ENTRIES-1:0][127:0]  pool_icv,
  input  logic [POOL_ENTRIES-1:0][127:0]  pool_hash_key,
  input  logic [POOL_ENTRIES-1:0][127:0]  pool_tag_mask,

  // Bank read port, held at issue until granted
  output logic                            read_request,
  input  logic                            read_grant,
  output logic [1:0]                      read_bank,
  output logic [7:0]                      read_addr,
  input  logic [3:0][127:0]               bank_rdata,

  // GHASH
  output logic                            ghash_start,
  output logic [127:0]                    ghash_hash_key,
  output logic                            ghash_blk_valid,
  input  logic                            ghash_blk_ready,
  output logic [127:0]                    ghash_blk,
  output logic                            ghash_blk_last,
  input  logic                            ghash_result_valid,
  input  logic [127:0]                    ghash_result,

  // Decision
  output logic                            decide_valid,
  output logic [SLOT_BITS-1:0]            decide_slot,
  output logic                            decide_pass,
  output logic [1:0]                      decide_reason
);

  localparam int DEPTH = 2;

  function automatic logic [127:0] byte_swap(input logic [127:0] value);
    for (int i = 0; i < 16; i++) begin
      byte_swap[8*i +: 8] = value[8*(15-i) +: 8];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reader
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WORDS,
    READ_LENGTH
  } read_state_t;

  read_state_t          read_state;
  logic [SLOT_BITS-1:0] read_pointer;
  logic [7:0]  word_addr;
  logic [8:0]  words_left;
  logic        word_first;
  logic [2:0]  outstanding;
  logic        credit;
  logic        issue_word;
  logic        issue_length;
  logic        skip_packet;
  logic        begin_packet;
  logic        pop;
  logic [SLOTS-1:0]     taken;

  assign credit       = outstanding < 3'(DEPTH);
  assign skip_packet  = read_state == READ_IDLE
                      & slot_written[read_pointer]
                      & (ctx_malformed[read_pointer] | ~ctx_key_loaded[read_pointer])
                      & ~ghash_result_valid;
  assign begin_packet = read_state == READ_IDLE
                      & slot_written[read_pointer]
                      & ~taken[read_pointer]
                      & ~ctx_malformed[read_pointer]
                      & ctx_key_loaded[read_pointer]
                      & slot_key_in[read_pointer];
  assign read_request = read_state == READ_WORDS & credit;
  assign issue_word   = read_request & read_grant;
  assign issue_length = read_state == READ_LENGTH & credit;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_state   <= READ_IDLE;
      read_pointer <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (skip_packet) begin
            read_pointer <= read_pointer + SLOT_BITS'(1);
          end else if (begin_packet) begin
            read_state <= READ_WORDS;
          end
        end
        READ_WORDS: begin
          if (issue_word && words_left == 9'd1) begin
            read_state <= READ_LENGTH;
          end
        end
        default: begin
          if (issue_length) begin
            read_state   <= READ_IDLE;
            read_pointer <= read_pointer + SLOT_BITS'(1);
          end
        end
      endcase
    end
  end

  // A slot stays written until its result comes back, so it is marked when
  // its reads begin, to keep the pointer from reading it again after a
  // wrap over skipped packets.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      taken <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        taken[s] <= slot_written[s] & (taken[s] | begin_packet & read_pointer == SLOT_BITS'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_packet) begin
      word_addr  <= 8'd0;
      words_left <= 9'(ctx_aad_words[read_pointer]) + 9'(ctx_cipher_words[read_pointer]);
      word_first <= 1'b1;
    end else if (issue_word) begin
      word_addr  <= word_addr + 8'd1;
      words_left <= words_left - 9'd1;
      word_first <= 1'b0;
    end
  end

  // A short packet starts at a multiple of four words and reads at most
  // four, so its start is ORed in.
  assign read_bank = slot_bank[read_pointer];
  assign read_addr = word_addr | {slot_start[read_pointer], 2'b00};

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  // Stage 1 is the macro access, stage 2 the wrapper's read register. The
  // length block rides the same stages so that it keeps its place.
  logic [1:0]                      stage_valid;
  logic [1:0]                      stage_length;
  logic [1:0]                      stage_first;
  logic [1:0][SLOT_BITS-1:0]       stage_slot;
  logic [1:0][1:0]                 stage_bank;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_valid <= 2'b00;
    end else begin
      stage_valid <= {stage_valid[0], issue_word | issue_length};
    end
  end

  always_ff @(posedge clk) begin
    stage_length <= {stage_length[0], issue_length};
    stage_first  <= {stage_first[0], issue_word & word_first};
    stage_slot   <= {stage_slot[0], read_pointer};
    stage_bank   <= {stage_bank[0], read_bank};
  end

  // Length block
  logic [SLOT_BITS-1:0] length_slot;
  logic [11:0]  aad_bits;
  logic [14:0]  cipher_bits;
  logic [127:0] length_block;
  logic [127:0] arrived_block;

  assign length_slot   = stage_slot[1];
  assign aad_bits      = 12'd128 + {ctx_co[length_slot], 5'd0};
  assign cipher_bits   = {ctx_cipher_bytes[length_slot], 3'd0};
  assign length_block  = {52'd0, aad_bits, 49'd0, cipher_bits};
  assign arrived_block = stage_length[1] ? length_block : byte_swap(bank_rdata[stage_bank[1]]);

  // --------------------------------------------------------------------------
  // Block queue
  // --------------------------------------------------------------------------
  // The selected word is registered again here, and the queue head drives
  // the long wires to GHASH straight from a flop.
  localparam int ITEM_BITS = 128 + 1 + 1 + SLOT_BITS;

  logic                 head_valid;
  logic [ITEM_BITS-1:0] head_item;
  logic [127:0]         head_block;
  logic                 head_first;
  logic                 head_last;
  logic [SLOT_BITS-1:0] head_slot;
  logic [1:0]           queue_count;

  psprx_shift_queue #(
    .WIDTH (ITEM_BITS),
    .DEPTH (DEPTH)
  ) queue (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .push       (stage_valid[1]),
    .push_data  ({arrived_block, stage_first[1], stage_length[1], stage_slot[1]}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_item),
    .count      (queue_count)
  );

  assign {head_block, head_first, head_last, head_slot} = head_item;

  assign outstanding = 3'(queue_count) + 3'(stage_valid[0]) + 3'(stage_valid[1]);

  // --------------------------------------------------------------------------
  // GHASH feed
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    HASH_IDLE,
    HASH_RUN,
    HASH_WAIT
  } hash_state_t;

  hash_state_t          hash_state;
  logic [SLOT_BITS-1:0] hash_slot;
  logic [POOL_BITS-1:0] head_pool;
  logic [127:0] tag_expected;
  logic         start_now;

  // The next packet starts in the cycle of the previous result, which GHASH
  // allows because it is idle by then.
  assign start_now       = head_valid & head_first
                         & (hash_state == HASH_IDLE | hash_state == HASH_WAIT & ghash_result_valid);
  assign ghash_start     = start_now;
  assign head_pool       = slot_pool[head_slot];
  assign ghash_hash_key  = pool_hash_key[head_pool];
  assign ghash_blk_valid = head_valid & (hash_state == HASH_RUN | start_now);
  assign ghash_blk       = head_block;
  assign ghash_blk_last  = head_last;
  assign pop             = ghash_blk_valid & ghash_blk_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hash_state <= HASH_IDLE;
    end else begin
      case (hash_state)
        HASH_IDLE: begin
          if (start_now) begin
            hash_state <= HASH_RUN;
          end
        end
        HASH_RUN: begin
          if (pop && head_last) begin
            hash_state <= HASH_WAIT;
          end
        end
        default: begin
          if (start_now) begin
            hash_state <= HASH_RUN;
          end else if (ghash_result_valid) begin
            hash_state <= HASH_IDLE;
          end
        end
      endcase
    end
  end

  // The expected GHASH value is formed once at the start, so the result
  // needs only one comparison.
  always_ff @(posedge clk) begin
    if (start_now) begin
      hash_slot    <= head_slot;
      tag_expected <= pool_tag_mask[head_pool] ^ byte_swap(pool_icv[head_pool]);
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  logic result_now;
  logic tag_match;

  assign result_now = hash_state == HASH_WAIT & ghash_result_valid;
  assign tag_match  = ghash_result == tag_expected;

  always_comb begin
    decide_valid  = 1'b0;
    decide_slot   = read_pointer;
    decide_pass   = 1'b0;
    decide_reason = DROP_MALFORMED;
    if (result_now) begin
      decide_valid  = 1'b1;
      decide_slot   = hash_slot;
      decide_pass   = tag_match & ctx_cookie_ok[hash_slot];
      decide_reason = tag_match ? DROP_COOKIE : DROP_TAG;
    end else if (skip_packet) begin
      decide_valid  = 1'b1;
      decide_reason = ctx_malformed[read_pointer] ? DROP_MALFORMED : DROP_KEY;
    end
  end

endmodule
