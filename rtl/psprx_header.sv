// ============================================================================
// psprx_header.sv  Ingress parse, checks and realignment into the bank
// ============================================================================

module psprx_header
  import psprx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,

  // Ingress stream
  input  logic [127:0]         s_axis_tdata,
  input  logic [15:0]          s_axis_tkeep,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tvalid,
  input  logic [8:0]           s_axis_tuser,
  output logic                 tready_q,

  // Slot allocation
  input  logic                 alloc_ready,
  input  logic [SLOT_BITS-1:0] alloc_slot,
  output logic                 pkt_start,

  // Bank placement
  output logic                 place_valid,
  output logic                 place_short,
  input  logic                 place_ready,
  input  logic [1:0]           place_bank,
  input  logic [5:0]           place_start,

  // Bank writes
  output logic                 wr_valid,
  output logic [1:0]           wr_bank,
  output logic [7:0]           wr_addr,
  output logic [127:0]         wr_data,

  // Packet context
  output logic                 pkt_done,
  output logic [SLOT_BITS-1:0] pkt_slot,
  output logic [31:0]          pkt_spi,
  output logic [63:0]          pkt_iv,
  output logic [7:0]           pkt_vf,
  output logic [7:0]           pkt_nh,
  output logic [5:0]           pkt_co,
  output logic [11:0]          pkt_cipher_bytes,
  output logic [127:0]         pkt_icv,
  output logic                 pkt_malformed,
  output logic                 pkt_key_loaded,
  output logic                 pkt_cookie_ok,

  // Key derivation
  output logic                 derive_start,
  output logic [31:0]          derive_spi,
  output logic [63:0]          derive_iv,
  output logic [SLOT_BITS-1:0] derive_tag,
  input  logic                 key_busy,

  // Pipeline state
  input  logic                 buffer_idle,
  input  logic                 egress_idle,

  // Configuration
  output logic                 cfg_mk_write,
  output logic                 cfg_epoch,
  output logic [255:0]         cfg_mk,
  output logic                 cfg_cookie_write,
  output logic [7:0]           cfg_vf,
  output logic                 cfg_counter_read,
  output logic                 cfg_malformed,
  input  logic                 config_busy,
  input  logic [1:0]           mk_loaded,
  output logic [7:0]           lookup_vf,
  input  logic                 cookie_valid_lookup
);

  // ==========================================================================
  // Functions
  // ==========================================================================

  // Lane j of the result is lane j+offset of {newer, older}
  function automatic logic [127:0] realign(input logic [127:0] older,
                                           input logic [127:0] newer,
                                           input logic [1:0]   offset);
    logic [255:0] joined;
    joined = {newer, older};
    return joined[32*offset +: 128];
  endfunction

  function automatic logic [15:0] realign_keep(input logic [15:0] older,
                                               input logic [15:0] newer,
                                               input logic [1:0]  offset);
    logic [31:0] joined;
    joined = {newer, older};
    return joined[4*offset +: 16];
  endfunction

  // Bytes shift to shift+15 of {newer, older}
  function automatic logic [127:0] funnel(input logic [127:0] older,
                                          input logic [127:0] newer,
                                          input logic [4:0]   shift);
    return 128'({newer, older} >> {shift, 3'b000});
  endfunction

  // Lanes from the offset on are zero in the last AAD word
  function automatic logic [15:0] pad_keep(input logic [1:0] offset);
    logic [15:0] keep;
    for (int j = 0; j < 4; j++) begin
      keep[4*j +: 4] = (j >= offset) ? 4'h0 : 4'hF;
    end
    return keep;
  endfunction

  function automatic logic [127:0] byte_mask(input logic [15:0] keep);
    logic [127:0] mask;
    for (int i = 0; i < 16; i++) begin
      mask[8*i +: 8] = {8{keep[i]}};
    end
    return mask;
  endfunction

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic         accept;
  logic         accept_first;
  logic         inside_q;
  logic         inside_next;

  logic [127:0] beat_data_q;
  logic [15:0]  beat_keep_q;
  logic         beat_last_q;
  logic [8:0]   beat_user_q;
  logic         beat_valid_q;
  logic         beat_first_q;
  logic         first_data_q;

  assign accept       = s_axis_tvalid & tready_q & rst_sync_n;
  assign accept_first = accept & ~inside_q;
  assign inside_next  = accept ? ~s_axis_tlast : inside_q;

  // The beat lanes load on every edge and are used only with beat_valid_q,
  // so that each input pin drives a flop directly.
  always_ff @(posedge clk) begin
    beat_data_q <= s_axis_tdata;
    beat_keep_q <= s_axis_tkeep;
    beat_last_q <= s_axis_tlast;
    beat_user_q <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      inside_q     <= 1'b0;
      beat_valid_q <= 1'b0;
      beat_first_q <= 1'b0;
      first_data_q <= 1'b0;
    end else begin
      inside_q     <= inside_next;
      beat_valid_q <= accept;
      beat_first_q <= accept_first;
      first_data_q <= accept_first & ~s_axis_tuser[8];
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================
  logic       packet_open_q;
  logic       config_open_q;
  logic       config_go_q;
  logic       config_packet;
  logic       start_ok;
  logic       tready_next;
  logic [2:0] port_beats_q;
  logic [2:0] port_beats_next;
  logic       stream_open_q;
  logic       stream_open_next;
  logic       data_ready;

  // tready_q is set one edge before the beat it admits, and the beat after a
  // tlast may be a first beat, so the start conditions are judged a cycle
  // early. None of them can turn false without a start from this unit.
  assign start_ok = ~accept & ~packet_open_q & ~config_open_q & ~config_busy
                  & ~key_busy & alloc_ready;

  assign config_packet = config_open_q | (accept_first & s_axis_tuser[8]);
  assign tready_next   = inside_next ? (config_packet ? config_go_q : data_ready) : start_ok;

  // A data packet's beats 1 to 3 are taken before it has a bank. The beat
  // after them waits until the packet is placed and its first words are
  // written.
  assign port_beats_next = accept_first ? 3'd1
                         : (accept && port_beats_q != 3'd4) ? port_beats_q + 3'd1
                         : port_beats_q;
  assign data_ready      = (port_beats_next != 3'd4) | stream_open_next;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tready_q      <= 1'b0;
      port_beats_q  <= 3'd0;
      stream_open_q <= 1'b0;
    end else begin
      tready_q      <= tready_next;
      port_beats_q  <= port_beats_next;
      stream_open_q <= stream_open_next;
    end
  end

  // ==========================================================================
  // Beat position, tkeep and history
  // ==========================================================================
  logic [8:0]   beat_index;
  logic [8:0]   next_index;
  logic [8:0]   beat_count_q;
  logic         long_packet;
  logic         keep_contiguous;
  logic         keep_beat_bad;
  logic         keep_bad_q;
  logic         keep_bad_now;
  logic [4:0]   keep_bytes;
  logic [127:0] held_beat_q;
  logic [127:0] older_beat_q;

  // Beat 256 and later mean L > 4096, so the index stops there
  assign beat_index  = beat_first_q ? 9'd0 : beat_count_q;
  assign next_index  = beat_index + 9'd1;
  assign long_packet = beat_index[8];

  assign keep_contiguous = (beat_keep_q != 16'h0000)
                         & ((beat_keep_q & (beat_keep_q + 16'd1)) == 16'h0000);
  assign keep_beat_bad   = beat_last_q ? ~keep_contiguous : (beat_keep_q != 16'hFFFF);
  assign keep_bad_now    = (keep_bad_q & ~beat_first_q) | keep_beat_bad;

  always_comb begin
    keep_bytes = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (beat_keep_q[i]) begin
        keep_bytes = 5'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      beat_count_q <= 9'd0;
      keep_bad_q   <= 1'b0;
    end else if (beat_valid_q) begin
      beat_count_q <= long_packet ? beat_index : next_index;
      keep_bad_q   <= keep_bad_now;
    end
  end

  // Beats n-1 and n-2
  always_ff @(posedge clk) begin
    if (beat_valid_q) begin
      older_beat_q <= held_beat_q;
      held_beat_q  <= beat_data_q;
    end
  end

  // ==========================================================================
  // First beat fields
  // ==========================================================================
  logic [SLOT_BITS-1:0] slot_q;
  logic [7:0]           nh_q;
  logic [23:0]          first_bytes_q;
  logic [5:0]           co_q;
  logic [31:0]          spi_q;
  logic [63:0]          iv_q;
  logic [7:0]           vf_q;
  logic                 header_bad_q;
  logic                 key_loaded_q;
  logic [1:0]           lane_offset_q;
  logic [4:0]           aad_full_words_q;

  logic [5:0]   beat_co;
  logic         beat_v_flag;
  logic [3:0]   beat_version;

  assign beat_co      = beat_data_q[21:16];
  assign beat_v_flag  = beat_data_q[25];
  assign beat_version = beat_data_q[29:26];

  // SPI and IV in byte order
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      derive_spi[8*(3-i) +: 8] = beat_data_q[8*(4+i) +: 8];
    end
    for (int i = 0; i < 8; i++) begin
      derive_iv[8*(7-i) +: 8] = beat_data_q[8*(8+i) +: 8];
    end
  end

  assign derive_start = first_data_q;
  assign derive_tag   = alloc_slot;
  assign pkt_start    = first_data_q;

  // Packet fields
  always_ff @(posedge clk) begin
    if (first_data_q) begin
      slot_q           <= alloc_slot;
      nh_q             <= beat_data_q[7:0];
      first_bytes_q    <= beat_data_q[31:8];
      co_q             <= beat_co;
      spi_q            <= derive_spi;
      iv_q             <= derive_iv;
      header_bad_q     <= ~beat_v_flag | (beat_version != 4'd0) | (beat_co < 6'd2);
      key_loaded_q     <= mk_loaded[derive_spi[31]];
      lane_offset_q    <= beat_co[1:0];
      aad_full_words_q <= 5'd1 + 5'(beat_co[5:2]);
    end
  end

  // The VF also addresses the cookie valid bits, so it is reset to keep
  // that lookup known before the first packet.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      vf_q <= 8'd0;
    end else if (first_data_q) begin
      vf_q <= beat_user_q[7:0];
    end
  end

  assign pkt_slot  = slot_q;
  assign pkt_nh    = nh_q;
  assign pkt_co    = co_q;
  assign pkt_spi   = spi_q;
  assign pkt_iv    = iv_q;
  assign pkt_vf    = vf_q;
  assign lookup_vf = vf_q;
  assign pkt_key_loaded = key_loaded_q;

  // ==========================================================================
  // Beat roles
  // ==========================================================================
  // The role of a beat is worked out when the beat before it arrives, so the
  // wide write selects start from flops.
  logic [1:0]   offset_now;
  logic [4:0]   full_words_now;
  logic [4:0]   aad_words_now;
  logic         role_aad_q;
  logic         role_pad_q;
  logic         role_cipher_q;
  logic         role_tail_q;
  logic         role_cookie_q;

  assign offset_now     = beat_first_q ? beat_co[1:0] : lane_offset_q;
  assign full_words_now = beat_first_q ? 5'd1 + 5'(beat_co[5:2]) : aad_full_words_q;
  assign aad_words_now  = full_words_now + 5'(offset_now != 2'd0);

  always_ff @(posedge clk) begin
    if (beat_valid_q) begin
      role_aad_q    <= (next_index <= 9'(aad_words_now));
      role_pad_q    <= (next_index == 9'(aad_words_now)) & (offset_now != 2'd0);
      role_cipher_q <= (next_index >= 9'(full_words_now) + 9'd2);
      role_tail_q   <= (next_index >= 9'(full_words_now) + 9'd1);
      role_cookie_q <= (next_index == 9'd1);
    end
  end

  // ==========================================================================
  // Placement
  // ==========================================================================
  // A packet is short when tlast comes within its first four beats. The
  // decision is taken at the last beat or at beat 3, the bank is asked for
  // in the next cycle, and the header waits there while none fits.
  logic [8:0]   last_index_q;
  logic [4:0]   last_bytes_q;
  logic         last_keep_bad_q;
  logic         decide_now;
  logic         decided_q;
  logic         short_q;
  logic         placed_q;
  logic         place_now;
  logic [1:0]   bank_q;
  logic [5:0]   start_q;

  assign decide_now = beat_valid_q & packet_open_q & (beat_first_q | ~decided_q)
                    & (beat_last_q | beat_index == 9'd3);
  assign place_now  = decided_q & ~placed_q & place_ready;

  assign place_valid = place_now;
  assign place_short = short_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      decided_q <= 1'b0;
      placed_q  <= 1'b0;
    end else begin
      decided_q <= decide_now | (decided_q & ~first_data_q);
      placed_q  <= place_now | (placed_q & ~first_data_q);
    end
  end

  always_ff @(posedge clk) begin
    if (decide_now) begin
      short_q <= beat_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (place_now) begin
      bank_q  <= place_bank;
      start_q <= place_start;
    end
  end

  // ==========================================================================
  // Bank writes
  // ==========================================================================
  // Beat n writes AAD word n-1, or ciphertext word n-2-a from beats n-2 and
  // n-1 (a = aad_full_words_q). At tlast the ciphertext ends in beat n-1 at
  // the byte that tkeep of beat n marks, so that tkeep masks the last words
  // and beat n, which holds only ICV bytes, is never written. Beats 1 to 3
  // come before the bank is known, so their words are written by the flush
  // below, and only beats from 4 on write as they arrive.
  logic         data_beat;
  logic         stream_beat;
  logic         write_aad;
  logic         write_cipher;
  logic [15:0]  aad_keep;
  logic [15:0]  cipher_keep;
  logic [15:0]  tail_keep;
  logic         tail_here;
  logic         tail_next;
  logic         tail_q;
  logic         tail_pending_q;
  logic [15:0]  tail_keep_q;
  logic [7:0]   tail_addr_q;
  logic [7:0]   aad_addr;
  logic [7:0]   cipher_addr;
  logic         offset_nonzero;
  logic [4:0]   aad_words;

  assign data_beat      = beat_valid_q & packet_open_q & ~beat_first_q & ~long_packet;
  assign stream_beat    = data_beat & (beat_index[8:2] != 7'd0);
  assign offset_nonzero = (lane_offset_q != 2'd0);
  assign aad_words      = aad_full_words_q + 5'(offset_nonzero);

  assign write_aad    = stream_beat & role_aad_q;
  assign write_cipher = stream_beat & role_cipher_q;

  // Padding of the last AAD word
  assign aad_keep = role_pad_q ? pad_keep(lane_offset_q) : 16'hFFFF;

  // Ciphertext end and tail word
  assign cipher_keep = beat_last_q ? realign_keep(16'hFFFF, beat_keep_q, lane_offset_q)
                                   : 16'hFFFF;
  assign tail_keep   = realign_keep(beat_keep_q, 16'h0000, lane_offset_q);
  assign tail_here   = data_beat & beat_last_q & role_tail_q & beat_keep_q[{lane_offset_q, 2'b00}];
  assign tail_next   = tail_here & stream_beat;

  assign aad_addr    = 8'(beat_index - 9'd1);
  assign cipher_addr = 8'(beat_index - 9'd2) + 8'(offset_nonzero);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tail_q <= 1'b0;
    end else begin
      tail_q <= tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid_q) begin
      tail_keep_q <= tail_keep;
      tail_addr_q <= cipher_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid_q && packet_open_q && beat_last_q) begin
      tail_pending_q <= tail_here & ~stream_beat;
    end
  end

  // ==========================================================================
  // Flush of the first words
  // ==========================================================================
  // Once placed, the packet's first words are written from registers: word
  // 0 from the header fields, word 1 from beat 1, and the word of beat 3
  // from beat 1 and beat 2, which waits in older_beat_q because no beat
  // comes in meanwhile. A short packet then writes its tail word.
  logic         flushing_q;
  logic         flush_done_q;
  logic [1:0]   flush_step_q;
  logic         flush_last;
  logic         flush_write;
  logic [7:0]   flush_offset;
  logic [127:0] flush_data;
  logic         third_beat;
  logic [15:0]  last_keep;
  logic [15:0]  third_keep;
  logic [127:0] first_word;
  logic [127:0] beat1_q;

  assign flush_last       = flush_step_q == (short_q ? 2'd3 : 2'd2);
  assign stream_open_next = ~accept_first & (stream_open_q | flushing_q & ~short_q & flush_step_q == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flushing_q   <= 1'b0;
      flush_done_q <= 1'b0;
    end else begin
      flushing_q   <= place_now | (flushing_q & ~flush_last);
      flush_done_q <= (flushing_q & flush_last) | (flush_done_q & ~first_data_q);
    end
  end

  always_ff @(posedge clk) begin
    if (place_now) begin
      flush_step_q <= 2'd0;
    end else if (flushing_q) begin
      flush_step_q <= flush_step_q + 2'd1;
    end
  end

  // Beat 0 as it arrived
  always_comb begin
    first_word[31:0] = {first_bytes_q, nh_q};
    for (int i = 0; i < 4; i++) begin
      first_word[8*(4+i) +: 8] = spi_q[8*(3-i) +: 8];
    end
    for (int i = 0; i < 8; i++) begin
      first_word[8*(8+i) +: 8] = iv_q[8*(7-i) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat && role_cookie_q) begin
      beat1_q <= beat_data_q;
    end
  end

  // Beat 3 is the last beat of a short packet that has one
  assign third_beat = ~short_q | (last_index_q[1:0] == 2'd3);
  assign last_keep  = 16'((17'd1 << last_bytes_q) - 17'd1);
  assign third_keep = short_q ? realign_keep(16'hFFFF, last_keep, lane_offset_q) : 16'hFFFF;

  always_comb begin
    flush_write  = 1'b1;
    flush_offset = 8'd0;
    flush_data   = first_word;
    case (flush_step_q)
      2'd0: begin
      end
      2'd1: begin
        flush_offset = 8'd1;
        flush_data   = beat1_q & byte_mask((aad_words == 5'd2 && offset_nonzero) ? pad_keep(lane_offset_q)
                                                                                  : 16'hFFFF);
      end
      2'd2: begin
        if (aad_words >= 5'd3) begin
          flush_write  = third_beat;
          flush_offset = 8'd2;
          flush_data   = older_beat_q & byte_mask((aad_words == 5'd3 && offset_nonzero) ? pad_keep(lane_offset_q)
                                                                                         : 16'hFFFF);
        end else begin
          flush_write  = third_beat & (aad_full_words_q <= 5'd1);
          flush_offset = 8'd1 + 8'(offset_nonzero);
          flush_data   = realign(beat1_q, older_beat_q, lane_offset_q) & byte_mask(third_keep);
        end
      end
      default: begin
        flush_write  = tail_pending_q;
        flush_offset = tail_addr_q;
        flush_data   = realign(older_beat_q, held_beat_q, lane_offset_q) & byte_mask(tail_keep_q);
      end
    endcase
    flush_write = flush_write & flushing_q;
  end

  // ==========================================================================
  // Write port
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= write_aad | write_cipher | tail_q | flush_write;
    end
  end

  // The tail word is built after the history has moved on by one beat, so
  // beat n-1 is then in older_beat_q and the same realignment serves. A
  // packet that writes from the stream has a bank to itself and starts at
  // word 0.
  always_ff @(posedge clk) begin
    if (flush_write) begin
      wr_addr <= flush_offset | {start_q, 2'b00};
      wr_data <= flush_data;
    end else if (write_aad) begin
      wr_addr <= aad_addr;
      wr_data <= held_beat_q & byte_mask(aad_keep);
    end else if (write_cipher) begin
      wr_addr <= cipher_addr;
      wr_data <= realign(older_beat_q, held_beat_q, lane_offset_q) & byte_mask(cipher_keep);
    end else if (tail_q) begin
      wr_addr <= tail_addr_q;
      wr_data <= realign(older_beat_q, held_beat_q, lane_offset_q) & byte_mask(tail_keep_q);
    end
  end

  assign wr_bank = bank_q;

  // ==========================================================================
  // Cookie lookup
  // ==========================================================================
  logic         cookie_ce_q;
  logic         cookie_we_q;
  logic [7:0]   cookie_addr_q;
  logic [63:0]  cookie_wdata_q;
  logic [63:0]  cookie_rdata;
  logic         cookie_read_q;
  logic         lookup_wait_q;
  logic         lookup_ready_q;
  logic         vc_seen_q;
  logic         cookie_write_now;
  logic [7:0]   config_select_q;

  psprx_sram_cookie cookie_table (
    .clk   (clk),
    .ce    (cookie_ce_q),
    .we    (cookie_we_q),
    .addr  (cookie_addr_q),
    .wdata (cookie_wdata_q),
    .rdata (cookie_rdata)
  );

  // Table port
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cookie_ce_q <= 1'b0;
      cookie_we_q <= 1'b0;
    end else begin
      cookie_ce_q <= first_data_q | cookie_write_now;
      cookie_we_q <= cookie_write_now;
    end
  end

  always_ff @(posedge clk) begin
    cookie_addr_q  <= first_data_q ? beat_user_q[7:0] : config_select_q;
    cookie_wdata_q <= held_beat_q[127:64];
  end

  // Read latency
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cookie_read_q  <= 1'b0;
      lookup_wait_q  <= 1'b0;
      lookup_ready_q <= 1'b0;
    end else begin
      cookie_read_q <= first_data_q;
      lookup_wait_q <= cookie_read_q;
      if (first_data_q) begin
        lookup_ready_q <= 1'b0;
      end else if (lookup_wait_q) begin
        lookup_ready_q <= 1'b1;
      end
    end
  end

  // VC from beat 1
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      vc_seen_q <= 1'b0;
    end else if (first_data_q) begin
      vc_seen_q <= 1'b0;
    end else if (data_beat && role_cookie_q) begin
      vc_seen_q <= 1'b1;
    end
  end


  // ==========================================================================
  // Packet end
  // ==========================================================================
  logic         ending_q;
  logic         closing_q;
  logic         close_now;
  logic [12:0]  packet_bytes;
  logic [12:0]  minimum_bytes;
  logic [11:0]  cipher_bytes;
  logic         malformed;

  // Last beat
  always_ff @(posedge clk) begin
    if (beat_valid_q && beat_last_q) begin
      last_index_q    <= beat_index;
      last_bytes_q    <= keep_bytes;
      last_keep_bad_q <= keep_bad_now;
    end
  end

  // Length checks
  assign packet_bytes  = {last_index_q[7:0], 4'h0} + 13'(last_bytes_q);
  assign minimum_bytes = 13'd32 + 13'({co_q, 2'b00});
  assign cipher_bytes  = 12'(packet_bytes - minimum_bytes);

  assign malformed = header_bad_q | last_keep_bad_q | last_index_q[8]
                   | (packet_bytes < minimum_bytes) | (packet_bytes == 13'd40);

  // The last write of a long packet leaves in the cycle after ending_q, that
  // of a short one with the last flush step, and pkt_done a cycle later.
  assign close_now = closing_q & lookup_ready_q & flush_done_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      packet_open_q <= 1'b0;
      ending_q      <= 1'b0;
      closing_q     <= 1'b0;
      pkt_done      <= 1'b0;
    end else begin
      ending_q <= beat_valid_q & packet_open_q & beat_last_q;
      pkt_done <= close_now;
      if (accept_first && !s_axis_tuser[8]) begin
        packet_open_q <= 1'b1;
      end else if (close_now) begin
        packet_open_q <= 1'b0;
      end
      if (ending_q) begin
        closing_q <= 1'b1;
      end else if (close_now) begin
        closing_q <= 1'b0;
      end
    end
  end

  // ICV, from byte k of beat n-1 to byte k-1 of beat n
  always_ff @(posedge clk) begin
    if (ending_q) begin
      pkt_icv <= funnel(older_beat_q, held_beat_q, last_bytes_q);
    end
  end

  // Context
  always_ff @(posedge clk) begin
    if (close_now) begin
      pkt_malformed    <= malformed;
      pkt_cipher_bytes <= malformed ? 12'd0 : cipher_bytes;
      pkt_cookie_ok    <= vc_seen_q & cookie_valid_lookup & (cookie_rdata == beat1_q[63:0]);
    end
  end

  // ==========================================================================
  // Configuration packets
  // ==========================================================================
  logic         first_config;
  logic         config_beat;
  logic         drain_ok;
  logic         drain_seen_q;
  logic         config_complete_q;
  logic         config_applied_q;
  logic         config_keep_ok;
  logic [7:0]   config_opcode;
  logic         config_mk_ok_q;
  logic         config_cookie_ok_q;
  logic         config_counter_ok_q;
  logic [7:0]   config_opcode_q;
  logic [7:0]   config_request_vf_q;
  logic         config_apply;
  logic         config_close;
  logic [255:0] config_key_stream;

  assign first_config = beat_valid_q & beat_first_q & beat_user_q[8];
  assign config_beat  = beat_valid_q & config_open_q;

  // Request fields
  always_ff @(posedge clk) begin
    if (first_config) begin
      config_opcode_q     <= beat_data_q[7:0];
      config_select_q     <= beat_data_q[15:8];
      config_request_vf_q <= beat_user_q[7:0];
    end
  end

  // Opcode and exact length
  assign config_opcode  = beat_first_q ? beat_data_q[7:0] : config_opcode_q;
  assign config_keep_ok = ~keep_bad_now & (beat_keep_q == 16'hFFFF) & ~long_packet;

  always_ff @(posedge clk) begin
    if (config_beat && beat_last_q) begin
      config_mk_ok_q      <= config_keep_ok & (config_opcode == OP_MASTER_KEY) & (beat_index == 9'd2);
      config_cookie_ok_q  <= config_keep_ok & (config_opcode == OP_COOKIE)     & (beat_index == 9'd0);
      config_counter_ok_q <= config_keep_ok & (config_opcode == OP_COUNTER)    & (beat_index == 9'd0);
    end
  end

  // The first beat waits until every earlier packet has left, and the
  // condition must hold on two edges running because the buffer and egress
  // flags follow pkt_done and the last handshakes by one cycle.
  assign drain_ok = buffer_idle & egress_idle & ~key_busy & ~config_busy & ~packet_open_q;

  // Drain and apply
  assign config_apply = config_open_q & config_go_q & config_complete_q & ~config_applied_q;
  assign config_close = config_applied_q;

  assign cookie_write_now = config_apply & config_cookie_ok_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      config_open_q     <= 1'b0;
      config_go_q       <= 1'b0;
      drain_seen_q      <= 1'b0;
      config_complete_q <= 1'b0;
      config_applied_q  <= 1'b0;
    end else begin
      drain_seen_q <= config_open_q & drain_ok;

      if (accept_first && s_axis_tuser[8]) begin
        config_open_q <= 1'b1;
      end else if (config_close) begin
        config_open_q <= 1'b0;
      end

      if (config_close) begin
        config_go_q <= 1'b0;
      end else if (config_open_q && drain_seen_q && drain_ok) begin
        config_go_q <= 1'b1;
      end

      if (config_close) begin
        config_complete_q <= 1'b0;
      end else if (config_beat && beat_last_q) begin
        config_complete_q <= 1'b1;
      end

      config_applied_q <= config_apply;
    end
  end

  // Commands
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cfg_mk_write     <= 1'b0;
      cfg_cookie_write <= 1'b0;
      cfg_counter_read <= 1'b0;
      cfg_malformed    <= 1'b0;
    end else begin
      cfg_mk_write     <= config_apply & config_mk_ok_q;
      cfg_cookie_write <= cookie_write_now;
      cfg_counter_read <= config_apply & config_counter_ok_q;
      cfg_malformed    <= config_apply & ~(config_mk_ok_q | config_cookie_ok_q | config_counter_ok_q);
    end
  end

  always_ff @(posedge clk) begin
    if (config_apply) begin
      cfg_vf <= config_cookie_ok_q ? config_select_q : config_request_vf_q;
    end
  end

  assign cfg_epoch = config_select_q[0];

  // Master key from beats 1 and 2, MK byte 0 on top
  assign config_key_stream = {held_beat_q, older_beat_q};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      cfg_mk[8*(31-i) +: 8] = config_key_stream[8*i +: 8];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  no_beat_in_reset: assert property (
    @(posedge clk) $past(!rst_sync_n) -> (!beat_valid_q && !tready_q));

  derive_when_key_free: assert property (
    @(posedge clk) disable iff (!rst_sync_n) derive_start -> !key_busy);

  start_with_free_slot: assert property (
    @(posedge clk) disable iff (!rst_sync_n) pkt_start -> alloc_ready);

  stream_after_flush: assert property (
    @(posedge clk) disable iff (!rst_sync_n) (write_aad || write_cipher || tail_q) -> (placed_q && !flushing_q));

endmodule
