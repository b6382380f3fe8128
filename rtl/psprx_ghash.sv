// ============================================================================
// psprx_ghash.sv  GHASH multiplier, 32 bits of the block per cycle
// ============================================================================

module psprx_ghash (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [127:0] hash_key,
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [127:0] blk,
  input  logic         blk_last,
  output logic         result_valid,
  output logic [127:0] result
);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic       accept;
  logic       block_done;
  logic       busy_q;
  logic [1:0] phase_q;
  logic       running_q;
  logic       add_hash_d;
  logic       add_hash_q;
  logic       shift_q;
  logic       last_q;
  logic       result_valid_q;

  // Handshake
  assign blk_ready  = ~busy_q | (phase_q == 2'd3);
  assign accept     = blk_valid & blk_ready;
  assign block_done = busy_q & (phase_q == 2'd3);
  assign add_hash_d = accept & ~start & (running_q | block_done);

  // A block is taken in the last digit cycle of the one before it, so blocks
  // run back to back at four cycles each. Start clears running_q instead of
  // zeroing the accumulator.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      busy_q         <= 1'b0;
      phase_q        <= 2'd0;
      running_q      <= 1'b0;
      shift_q        <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      busy_q         <= accept | (busy_q & ~block_done);
      phase_q        <= busy_q ? phase_q + 2'd1 : 2'd0;
      running_q      <= ~start & (running_q | block_done);
      shift_q        <= busy_q & ~block_done;
      result_valid_q <= block_done & last_q;
    end
  end

  // Kept apart from its digit copies, since Yosys merges registers with
  // equal inputs
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      add_hash_q <= 1'b0;
    end else begin
      add_hash_q <= add_hash_d;
    end
  end

  // Length block flag
  always_ff @(posedge clk) begin
    if (accept) begin
      last_q <= blk_last;
    end
  end

  // A new key would corrupt the block in flight
  always_ff @(posedge clk) begin
    if (rst_sync_n && start) begin
      start_when_idle : assert (!busy_q);
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic          hash_key_clk;
  logic          operand_clk;
  logic          accumulator_clk;
  logic [127:0]  hash_key_q;
  logic [127:32] operand_q;
  logic [127:0]  accumulator_q;
  logic [127:0]  operand_d;
  logic [127:0]  accumulator_d;

  // These gates are the only hold path of the three registers, so their
  // enables are part of the function and must not be tied on.
  psprx_clock_gate hash_key_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .rst_sync_n  (rst_sync_n),
    .gated_clk   (hash_key_clk)
  );

  psprx_clock_gate operand_gate (
    .clk         (clk),
    .enable      (busy_q | accept),
    .test_enable (scan_en),
    .rst_sync_n  (rst_sync_n),
    .gated_clk   (operand_clk)
  );

  psprx_clock_gate accumulator_gate (
    .clk         (clk),
    .enable      (busy_q),
    .test_enable (scan_en),
    .rst_sync_n  (rst_sync_n),
    .gated_clk   (accumulator_clk)
  );

  // Gated registers
  always_ff @(posedge hash_key_clk) begin
    hash_key_q <= hash_key;
  end

  always_ff @(posedge operand_clk) begin
    operand_q <= operand_d[127:32];
  end

  // Kept apart from its digit copies, like add_hash_q
  (* keep *) always_ff @(posedge accumulator_clk) begin
    accumulator_q <= accumulator_d;
  end

  assign result_valid = result_valid_q;
  assign result       = accumulator_q;

  // --------------------------------------------------------------------------
  // Digit select
  // --------------------------------------------------------------------------
  // Blocks are in GCM bit order, where vector bit 127-i holds the coefficient
  // of x^i. Horner's rule takes the highest-degree digit first, which is the
  // end of the block (bits 31:0, bytes 12 to 15), and the operand shifts
  // toward bit 0 after each digit. Starting from bytes 0 to 3 would need a
  // step of x^-32, or an H x^32 register with a reduction of its own.
  logic [127:32]    operand_sum;
  logic [3:0][31:0] digit;

  // Running hash joins the block in its first cycle
  assign operand_sum = operand_q ^ (accumulator_q[127:32] & {96{add_hash_q}});
  assign operand_d   = accept ? blk : {32'd0, operand_sum};

  // Every digit bit feeds 128 product terms, too many for one register and
  // its buffer tree within the loop. The digit sources (operand and
  // accumulator bits 31:0 and add_hash_q) are therefore held in four copies,
  // loaded from the same next-state bits, and copy k drives the terms with
  // h_poly bits 32k to 32k+31. Operand bits 31:0 exist only in the copies.
  // Every copy carries keep.
  for (genvar k = 0; k < 4; k++) begin : g_copy
    logic        add_hash_copy_q;
    logic [31:0] operand_copy_q;
    logic [31:0] accumulator_copy_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        add_hash_copy_q <= 1'b0;
      end else begin
        add_hash_copy_q <= add_hash_d;
      end
    end

    (* keep *) always_ff @(posedge operand_clk) begin
      operand_copy_q <= operand_d[31:0];
    end

    (* keep *) always_ff @(posedge accumulator_clk) begin
      accumulator_copy_q <= accumulator_d[31:0];
    end

    // Digit, lowest degree in bit 0
    for (genvar j = 0; j < 32; j++) begin : g_digit
      assign digit[k][j] = operand_copy_q[31 - j] ^ (accumulator_copy_q[31 - j] & add_hash_copy_q);
    end
  end

  // --------------------------------------------------------------------------
  // Multiply by H
  // --------------------------------------------------------------------------
  // Polynomial view, bit i is the coefficient of x^i
  logic [127:0] h_poly;
  logic [127:0] z_poly;
  logic [127:0] z_next_poly;
  logic [158:0] product;

  for (genvar i = 0; i < 128; i++) begin : g_reflect
    assign h_poly[i]        = hash_key_q[127 - i];
    assign z_poly[i]        = accumulator_q[127 - i];
    assign accumulator_d[i] = z_next_poly[127 - i];
  end

  // Each of the 159 columns is the XOR of up to 32 AND terms ("Research on
  // Deep Optimization and Efficient Implementation of Finite Field Multiplier
  // Algorithms", section 2.2.3), reduced as a balanced tree ("Design of an
  // Efficient Multiplier Based on the Chinese Remainder Theorem", section
  // 3.1). Both titles are translated from Chinese.
  for (genvar m = 0; m < 159; m++) begin : g_column
    logic [31:0] terms;

    for (genvar j = 0; j < 32; j++) begin : g_term
      if (m >= j && m - j < 128) begin : g_used
        assign terms[j] = digit[(m - j) / 32][j] & h_poly[m - j];
      end else begin : g_empty
        assign terms[j] = 1'b0;
      end
    end

    assign product[m] = ^terms;
  end

  // --------------------------------------------------------------------------
  // Shift and reduction
  // --------------------------------------------------------------------------
  // Z x^32 pushes its top 32 coefficients to x^128..x^159, and the product
  // reaches x^158. Both sets are merged and folded once by the tail,
  // x^128 = x^7 + x^2 + x + 1, which places them at x^0..x^38, so a single
  // pass reduces fully ("Research and Implementation of High-Performance
  // Finite Field Multipliers", translated from Chinese, section 3.1).
  logic [127:0] shifted;
  logic [31:0]  overflow;
  logic [38:0]  folded;

  // Accumulator times x^32
  assign shifted  = {z_poly[95:0], 32'd0} & {128{shift_q}};
  assign overflow = {1'b0, product[158:128]} ^ (z_poly[127:96] & {32{shift_q}});

  // Fold by x^7 + x^2 + x + 1
  assign folded      = {7'd0, overflow}
                     ^ {6'd0, overflow, 1'b0}
                     ^ {5'd0, overflow, 2'd0}
                     ^ {overflow, 7'd0};
  assign z_next_poly = product[127:0] ^ shifted ^ {89'd0, folded};

endmodule
