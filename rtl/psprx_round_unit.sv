// ============================================================================
// psprx_round_unit.sv  AES-128 keystream unit, one round per cycle
// ============================================================================

module psprx_round_unit (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_key,
  input  logic [127:0] in_block,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  localparam logic [3:0] LAST_ROUND = 4'd10;

  logic [3:0]   round;
  logic         finishing;
  logic         stalled;
  logic         in_fire;
  logic         push;
  logic         pop;
  logic [1:0]   fifo_count;
  logic [7:0]   rcon;
  logic         datapath_enable;
  logic         datapath_clk;
  logic         head_enable;
  logic         head_clk;
  logic         tail_clk;
  logic [127:0] state;
  logic [127:0] round_key;
  logic [127:0] next_key;
  logic [127:0] round_out;
  logic [127:0] final_out;
  logic [127:0] fifo_head;
  logic [127:0] fifo_tail;

  // ==========================================================================
  // Control
  // ==========================================================================
  // A block that finishes while both FIFO entries are full waits in round 10
  // with its registers held by the clock gate. The wait is decided from the
  // count alone, which keeps out_ready out of in_ready and the datapath gate,
  // so a pop frees the slot one cycle later.
  assign finishing = (round == LAST_ROUND);
  assign stalled   = finishing && (fifo_count == 2'd2);
  assign in_ready  = (round == 4'd0) || (finishing && !stalled);
  assign in_fire   = in_valid && in_ready;
  assign push      = finishing && !stalled;
  assign pop       = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      round <= 4'd0;
    end else if (in_fire) begin
      round <= 4'd1;
    end else if (finishing) begin
      round <= stalled ? LAST_ROUND : 4'd0;
    end else if (round != 4'd0) begin
      round <= round + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fifo_count <= 2'd0;
    end else if (push && !pop) begin
      fifo_count <= fifo_count + 2'd1;
    end else if (pop && !push) begin
      fifo_count <= fifo_count - 2'd1;
    end
  end

  // Round constant
  always_comb begin
    case (round)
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

  // ==========================================================================
  // Round datapath
  // ==========================================================================
  // round_key holds the previous round key. The key of this round is
  // expanded beside SubBytes in the same cycle, not in series with it.
  psprx_aes_key_step key_step (
    .base_key (round_key),
    .sub_word ({round_key[23:0], round_key[31:24]}),
    .rcon     (rcon),
    .next_key (next_key)
  );

  psprx_aes_round aes_round (
    .state_in  (state),
    .round_key (next_key),
    .round_out (round_out),
    .final_out (final_out)
  );

  assign datapath_enable = in_fire || ((round != 4'd0) && !finishing);

  psprx_clock_gate datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .rst_sync_n  (rst_sync_n),
    .gated_clk   (datapath_clk)
  );

  // Initial AddRoundKey on load
  always_ff @(posedge datapath_clk) begin
    if (in_fire) begin
      state     <= in_block ^ in_key;
      round_key <= in_key;
    end else begin
      state     <= round_out;
      round_key <= next_key;
    end
  end

  // ==========================================================================
  // Output FIFO
  // ==========================================================================
  // Two entries, head first. An entry that is not counted holds no meaning.
  assign head_enable = pop || (push && (fifo_count == 2'd0));

  psprx_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .rst_sync_n  (rst_sync_n),
    .gated_clk   (head_clk)
  );

  psprx_clock_gate tail_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .rst_sync_n  (rst_sync_n),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    fifo_head <= (fifo_count == 2'd2) ? fifo_tail : final_out;
  end

  always_ff @(posedge tail_clk) begin
    fifo_tail <= final_out;
  end

  assign out_valid = (fifo_count != 2'd0);
  assign out_data  = fifo_head;

endmodule
