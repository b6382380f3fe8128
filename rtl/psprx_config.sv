// ============================================================================
// psprx_config.sv  Master keys, cookie valid bits and drop counters
// ============================================================================

module psprx_config
  import psprx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // Commands from the header
  input  logic         cfg_mk_write,
  input  logic         cfg_epoch,
  input  logic [255:0] cfg_mk,
  input  logic         cfg_cookie_write,
  input  logic [7:0]   cfg_vf,
  input  logic         cfg_counter_read,
  input  logic         cfg_malformed,
  output logic         config_busy,
  output logic [1:0]   mk_loaded,
  input  logic [7:0]   lookup_vf,
  output logic         cookie_valid_lookup,

  // Key unit
  input  logic         derive_epoch,
  output logic         k1_start,
  output logic [255:0] mk_sel,
  output logic [127:0] k1_sel,
  input  logic         k1_done,
  input  logic [127:0] k1_out,

  // Drops from the buffer
  input  logic         drop_valid,
  input  logic [1:0]   drop_reason,

  // Counter read response
  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [127:0] resp_data,
  output logic [7:0]   resp_vf
);

  // ==========================================================================
  // Master keys and K1
  // ==========================================================================
  logic         k1_wait_q;
  logic         k1_epoch_q;
  logic         select_epoch;

  // One gate for each key register, so that the registers need no enable
  for (genvar e = 0; e < 2; e++) begin : epoch
    logic         master_key_clk;
    logic         subkey_clk;
    logic [255:0] master_key_q;
    logic [127:0] subkey_q;

    psprx_clock_gate master_key_gate (
      .clk         (clk),
      .enable      (cfg_mk_write & (cfg_epoch == 1'(e))),
      .test_enable (scan_en),
      .rst_sync_n  (rst_sync_n),
      .gated_clk   (master_key_clk)
    );

    psprx_clock_gate subkey_gate (
      .clk         (clk),
      .enable      (k1_done & k1_wait_q & (k1_epoch_q == 1'(e))),
      .test_enable (scan_en),
      .rst_sync_n  (rst_sync_n),
      .gated_clk   (subkey_clk)
    );

    always_ff @(posedge master_key_clk) begin
      master_key_q <= cfg_mk;
    end

    always_ff @(posedge subkey_clk) begin
      subkey_q <= k1_out;
    end
  end

  // K1 runs in the cycle after the key is stored. The epoch stays unloaded
  // until its K1 is back.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      k1_start  <= 1'b0;
      k1_wait_q <= 1'b0;
      mk_loaded <= 2'b00;
    end else begin
      k1_start <= cfg_mk_write;
      if (k1_start) begin
        k1_wait_q <= 1'b1;
      end else if (k1_done) begin
        k1_wait_q <= 1'b0;
      end
      if (cfg_mk_write) begin
        mk_loaded[cfg_epoch] <= 1'b0;
      end else if (k1_done && k1_wait_q) begin
        mk_loaded[k1_epoch_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_mk_write) begin
      k1_epoch_q <= cfg_epoch;
    end
  end

  // Key unit inputs, sampled only in its start cycle
  assign select_epoch = (k1_start | k1_wait_q) ? k1_epoch_q : derive_epoch;
  assign mk_sel       = select_epoch ? epoch[1].master_key_q : epoch[0].master_key_q;
  assign k1_sel       = select_epoch ? epoch[1].subkey_q     : epoch[0].subkey_q;

  // ==========================================================================
  // Cookie valid bits
  // ==========================================================================
  logic         cookie_clk;
  logic [255:0] cookie_valid_q;

  psprx_clock_gate cookie_gate (
    .clk         (clk),
    .enable      (cfg_cookie_write),
    .test_enable (scan_en),
    .rst_sync_n  (rst_sync_n),
    .gated_clk   (cookie_clk)
  );

  always_ff @(posedge cookie_clk) begin
    if (!rst_sync_n) begin
      cookie_valid_q <= '0;
    end else if (cfg_cookie_write) begin
      cookie_valid_q[cfg_vf] <= 1'b1;
    end
  end

  // The VF is registered here first, to keep the 256-way select clear of
  // the wire from the header. The header reads the result at the packet
  // end, several cycles later.
  logic [7:0] lookup_vf_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lookup_vf_q         <= 8'd0;
      cookie_valid_lookup <= 1'b0;
    end else begin
      lookup_vf_q         <= lookup_vf;
      cookie_valid_lookup <= cookie_valid_q[lookup_vf_q];
    end
  end

  // ==========================================================================
  // Drop counters
  // ==========================================================================
  logic [31:0] drop_count_q [4];
  logic [3:0]  count_up;

  // A malformed configuration packet counts with the data packets' drops.
  // The two never meet in one cycle, because a configuration packet is
  // applied only after every earlier packet has been decided.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      count_up[i] = drop_valid && drop_reason == 2'(i);
    end
    count_up[DROP_MALFORMED] = count_up[DROP_MALFORMED] | cfg_malformed;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_sync_n) begin
        drop_count_q[i] <= 32'd0;
      end else if (count_up[i] && drop_count_q[i] != 32'hFFFF_FFFF) begin
        drop_count_q[i] <= drop_count_q[i] + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Counter read response
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      resp_valid <= 1'b0;
    end else if (cfg_counter_read) begin
      resp_valid <= 1'b1;
    end else if (resp_ready) begin
      resp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_counter_read) begin
      resp_vf <= cfg_vf;
    end
  end

  // The counters are read live. They hold still while the response waits,
  // because no packet is accepted until it has gone.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < 4; b++) begin
        resp_data[32*i + 8*b +: 8] = drop_count_q[i][8*(3-b) +: 8];
      end
    end
  end

  assign config_busy = k1_start | k1_wait_q | resp_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  k1_only_when_asked: assert property (
    @(posedge clk) disable iff (!rst_sync_n) k1_done -> k1_wait_q);

  one_malformed_count: assert property (
    @(posedge clk) disable iff (!rst_sync_n)
      cfg_malformed -> !(drop_valid && drop_reason == DROP_MALFORMED));

endmodule
