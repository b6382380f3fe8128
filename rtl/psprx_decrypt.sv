// ============================================================================
// psprx_decrypt.sv  Bank reads, keystream XOR and drop handling
// ============================================================================

module psprx_decrypt
  import psprx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sync_n,

  // Slot status and context
  input  logic [SLOTS-1:0]              slot_decided,
  input  logic [SLOTS-1:0]              slot_pass,
  input  logic [SLOTS-1:0][1:0]         slot_reason,
  input  logic [SLOTS-1:0]              slot_scheduled,
  input  logic [SLOTS-1:0][1:0]         slot_bank,
  input  logic [SLOTS-1:0][5:0]         slot_start,
  input  logic [SLOTS-1:0][5:0]         ctx_co,
  input  logic [SLOTS-1:0][11:0]        ctx_cipher_bytes,
  input  logic [SLOTS-1:0][4:0]         ctx_aad_words,
  input  logic [SLOTS-1:0][7:0]         ctx_keystream_blocks,
  input  logic [SLOTS-1:0][7:0]         ctx_vf,
  input  logic [SLOTS-1:0][7:0]         ctx_nh,

  // Bank read port, held at issue until granted
  output logic                          read_request,
  input  logic                          read_grant,
  output logic [1:0]                    read_bank,
  output logic [7:0]                    read_addr,
  input  logic [3:0][127:0]             bank_rdata,

  // Round unit outputs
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

  // Slot release and drop count
  output logic                          free_valid,
  output logic [SLOT_BITS-1:0]          free_slot,
  output logic                          drop_valid,
  output logic [1:0]                    drop_reason,
  output logic                          idle
);

  localparam int DEPTH     = 2;
  localparam int UNIT_BITS = (ROUND_UNITS > 1) ? $clog2(ROUND_UNITS) : 1;

  localparam logic [1:0] ITEM_CLEAR  = 2'd0;
  localparam logic [1:0] ITEM_CIPHER = 2'd1;
  localparam logic [1:0] ITEM_DROP   = 2'd2;

  function automatic logic [127:0] byte_swap(input logic [127:0] value);
    for (int i = 0; i < 16; i++) begin
      byte_swap[8*i +: 8] = value[8*(15-i) +: 8];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reader
  // --------------------------------------------------------------------------
  logic                 reading;
  logic [SLOT_BITS-1:0] read_pointer;
  logic [7:0]  word_addr;
  logic [7:0]  clear_left;
  logic [11:0] cipher_left;
  logic [2:0]  outstanding;
  logic        credit;
  logic        begin_packet;
  logic        issue_word;
  logic        issue_drop;
  logic [7:0]  clear_total;

  // Item fields of the word being issued
  logic [1:0]  item_kind;
  logic [1:0]  item_first_lane;
  logic [4:0]  item_bytes;
  logic        item_last;
  logic [4:0]  lane_room;
  logic        cookie_word;

  assign credit       = outstanding < 3'(DEPTH);
  assign clear_total  = {ctx_co[read_pointer], 2'd0} - 8'd8;
  assign begin_packet = ~reading & slot_decided[read_pointer] & slot_pass[read_pointer];
  assign issue_drop   = ~reading & slot_decided[read_pointer] & ~slot_pass[read_pointer] & credit;
  assign read_request = reading & credit;
  assign issue_word   = read_request & read_grant;

  // Word 1 holds the cookie in its low half, so its clear bytes start at lane 2.
  assign lane_room = cookie_word ? 5'd8 : 5'd16;

  always_comb begin
    item_kind       = ITEM_CIPHER;
    item_first_lane = 2'd0;
    item_bytes      = (cipher_left > 12'd16) ? 5'd16 : cipher_left[4:0];
    item_last       = cipher_left <= 12'd16;
    if (clear_left != 8'd0) begin
      item_kind       = ITEM_CLEAR;
      item_first_lane = cookie_word ? 2'd2 : 2'd0;
      item_bytes      = (8'(lane_room) < clear_left) ? lane_room : clear_left[4:0];
      item_last       = 8'(lane_room) >= clear_left & cipher_left == 12'd0;
    end
    if (!reading) begin
      item_kind = ITEM_DROP;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reading      <= 1'b0;
      read_pointer <= '0;
    end else if (begin_packet) begin
      reading <= 1'b1;
    end else if (issue_drop || (issue_word && item_last)) begin
      reading      <= 1'b0;
      read_pointer <= read_pointer + SLOT_BITS'(1);
    end
  end

  // The counts only step by whole words, and a count that passes zero on
  // the last item is reloaded before it is read again.
  always_ff @(posedge clk) begin
    if (begin_packet) begin
      word_addr   <= (clear_total == 8'd0) ? 8'(ctx_aad_words[read_pointer]) : 8'd1;
      cookie_word <= clear_total != 8'd0;
      clear_left  <= clear_total;
      cipher_left <= ctx_cipher_bytes[read_pointer];
    end else if (issue_word) begin
      word_addr   <= word_addr + 8'd1;
      cookie_word <= 1'b0;
      if (clear_left != 8'd0) begin
        clear_left <= (8'(lane_room) < clear_left) ? clear_left - 8'(lane_room) : 8'd0;
      end else begin
        cipher_left <= cipher_left - 12'd16;
      end
    end
  end

  // A short packet starts at a multiple of four words and reads at most
  // four, so its start is ORed in.
  assign read_bank = slot_bank[read_pointer];
  assign read_addr = word_addr | {slot_start[read_pointer], 2'b00};

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  localparam int TAG_BITS = 2 + 2 + 5 + 1 + SLOT_BITS;

  logic [1:0]                 stage_valid;
  logic [1:0][TAG_BITS-1:0]   stage_tag;
  logic [1:0][1:0]            stage_bank;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_valid <= 2'b00;
    end else begin
      stage_valid <= {stage_valid[0], issue_word | issue_drop};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag  <= {stage_tag[0], {item_kind, item_first_lane, item_bytes, item_last, read_pointer}};
    stage_bank <= {stage_bank[0], read_bank};
  end

  // --------------------------------------------------------------------------
  // Item queue
  // --------------------------------------------------------------------------
  logic                        head_valid;
  logic [128+TAG_BITS-1:0]     head_item;
  logic [127:0]                head_data;
  logic [1:0]                  head_kind;
  logic [1:0]                  head_first_lane;
  logic [4:0]                  head_bytes;
  logic                        head_last;
  logic [SLOT_BITS-1:0]        head_slot;
  logic [1:0]                  queue_count;
  logic                        pop;

  psprx_shift_queue #(
    .WIDTH (128 + TAG_BITS),
    .DEPTH (DEPTH)
  ) queue (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .push       (stage_valid[1]),
    .push_data  ({bank_rdata[stage_bank[1]], stage_tag[1]}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_item),
    .count      (queue_count)
  );

  assign {head_data, head_kind, head_first_lane, head_bytes, head_last, head_slot} = head_item;

  assign outstanding = 3'(queue_count) + 3'(stage_valid[0]) + 3'(stage_valid[1]);

  // --------------------------------------------------------------------------
  // Keystream pop
  // --------------------------------------------------------------------------
  logic [UNIT_BITS-1:0] unit;
  logic                 unit_valid;
  logic [127:0]         keystream;
  logic                 take_keystream;

  assign unit_valid = unit_out_valid[unit];
  assign keystream  = byte_swap(unit_out_data[unit]);

  always_comb begin
    unit_out_ready = '0;
    unit_out_ready[unit] = take_keystream;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      unit <= '0;
    end else if (take_keystream) begin
      if (unit == UNIT_BITS'(ROUND_UNITS - 1)) begin
        unit <= '0;
      end else begin
        unit <= unit + UNIT_BITS'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Consumer
  // --------------------------------------------------------------------------
  logic       egress_room;
  logic       send;
  logic       head_scheduled;
  logic       discarding;
  logic [7:0] discard_left;
  logic       discard_done;

  assign egress_room    = ~eg_valid | eg_ready;
  assign head_scheduled = slot_scheduled[head_slot];

  // A dropped packet still owns its keystream blocks, which are taken from
  // the round units and thrown away to keep the block order.
  assign discard_done = discarding & discard_left == 8'd0 & head_scheduled;

  always_comb begin
    send           = 1'b0;
    take_keystream = 1'b0;
    pop            = 1'b0;
    if (head_valid) begin
      case (head_kind)
        ITEM_CLEAR: begin
          send = egress_room & (~head_last | head_scheduled);
        end
        ITEM_CIPHER: begin
          send           = egress_room & unit_valid & (~head_last | head_scheduled);
          take_keystream = send;
        end
        default: begin
          take_keystream = discarding & discard_left != 8'd0 & unit_valid;
        end
      endcase
      pop = send | discard_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      discarding <= 1'b0;
    end else if (discard_done) begin
      discarding <= 1'b0;
    end else if (head_valid && head_kind == ITEM_DROP) begin
      discarding <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!discarding) begin
      discard_left <= ctx_keystream_blocks[head_slot];
    end else if (take_keystream) begin
      discard_left <= discard_left - 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Egress register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      eg_valid <= 1'b0;
    end else if (egress_room) begin
      eg_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      eg_data       <= head_data ^ ((head_kind == ITEM_CIPHER) ? keystream : 128'd0);
      eg_first_lane <= head_first_lane;
      eg_bytes      <= head_bytes;
      eg_last       <= head_last;
      eg_vf         <= ctx_vf[head_slot];
      eg_nh         <= ctx_nh[head_slot];
    end
  end

  // --------------------------------------------------------------------------
  // Release and drop count
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= discard_done;
    end
  end

  always_ff @(posedge clk) begin
    if (discard_done) begin
      drop_reason <= slot_reason[head_slot];
    end
  end

  assign free_valid = (send & head_last) | discard_done;
  assign free_slot  = head_slot;
  assign idle       = ~eg_valid & ~drop_valid;

endmodule
