// ============================================================================
// psprx_config_monitor.sv  Subkey load and counter preload, bound into psprx_config
// ============================================================================
`default_nettype none

module psprx_config_monitor (
  input logic         clk,
  input logic         rst_sync_n,
  input logic         cfg_mk_write,
  input logic         cfg_epoch,
  input logic         k1_done,
  input logic [127:0] k1_out,
  input logic [1:0]   mk_loaded,
  input logic [1:0]   subkey_enable,
  input logic [255:0] subkey
);

  logic         pending;
  logic         pending_epoch;
  logic [1:0]   expected_enable;
  logic [1:0]   loaded;
  logic [127:0] expected_subkey [2];
  longint       loads;
  longint       checked_cycles;

  // --------------------------------------------------------------------------
  // Expected subkey loads
  // --------------------------------------------------------------------------
  // A master key write to epoch e starts one K1 run, and epoch e's subkey
  // register loads K1 in the cycle that the run returns, and in no other.
  always_comb begin
    for (int e = 0; e < 2; e++)
      expected_enable[e] = k1_done && pending && pending_epoch == 1'(e);
  end

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      pending <= 1'b0;
      loaded  <= 2'b00;
    end
    else begin
      checked_cycles <= checked_cycles + 1;
      assert (subkey_enable == expected_enable)
        else $error("CONFIG_PROBE subkey gate enable %02b, expected %02b (k1_done %0b, write pending %0b for epoch %0d)",
                    subkey_enable, expected_enable, k1_done, pending, pending_epoch);
      assert (mk_loaded == loaded)
        else $error("CONFIG_PROBE mk_loaded %02b, expected %02b", mk_loaded, loaded);
      for (int e = 0; e < 2; e++) begin
        assert (!loaded[e] || subkey[128*e +: 128] == expected_subkey[e])
          else $error("CONFIG_PROBE epoch %0d loaded with subkey %032h, K1 returned %032h",
                      e, subkey[128*e +: 128], expected_subkey[e]);
      end

      if (cfg_mk_write) begin
        pending           <= 1'b1;
        pending_epoch     <= cfg_epoch;
        loaded[cfg_epoch] <= 1'b0;
      end
      else if (k1_done && pending) begin
        pending                         <= 1'b0;
        loaded[pending_epoch]           <= 1'b1;
        expected_subkey[pending_epoch]  <= k1_out;
        loads                           <= loads + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drop counter preload
  // --------------------------------------------------------------------------
  // +drop_preload=FILE names four hex words, the drop counters of reasons 0
  // to 3. They are deposited into the counter registers once, in the first
  // cycle after the power-up reset, so that a short run can carry a counter
  // across bit 28 or into saturation. No drop can fall in that cycle.
  string       preload_file;
  logic [31:0] preload [0:3];
  logic        preload_wanted;
  logic        preload_armed;
  logic        preload_done;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      preload_armed <= preload_wanted && !preload_done;
    end
    else if (preload_armed) begin
      for (int i = 0; i < 4; i++)
        psprx_config.drop_count_q[i] <= preload[i];
      preload_armed <= 1'b0;
      preload_done  <= 1'b1;
      $display("CONFIG_PROBE preload %08h %08h %08h %08h", preload[0], preload[1], preload[2], preload[3]);
    end
  end

  // --------------------------------------------------------------------------
  // Start and summary
  // --------------------------------------------------------------------------
  initial begin
    pending        = 1'b0;
    pending_epoch  = 1'b0;
    loaded         = 2'b00;
    loads          = 0;
    checked_cycles = 0;
    preload_armed  = 1'b0;
    preload_done   = 1'b0;
    preload_wanted = $value$plusargs("drop_preload=%s", preload_file);
    if (preload_wanted)
      $readmemh(preload_file, preload, 0, 3);
  end

  final begin
    $display("CONFIG_PROBE cycles %0d subkey_loads %0d preloaded %0d", checked_cycles, loads, preload_done);
  end

endmodule

bind psprx_config psprx_config_monitor config_monitor (
  .clk           (clk),
  .rst_sync_n    (rst_sync_n),
  .cfg_mk_write  (cfg_mk_write),
  .cfg_epoch     (cfg_epoch),
  .k1_done       (k1_done),
  .k1_out        (k1_out),
  .mk_loaded     (mk_loaded),
  .subkey_enable ({epoch[1].subkey_gate.enable, epoch[0].subkey_gate.enable}),
  .subkey        ({epoch[1].subkey_q, epoch[0].subkey_q})
);

`default_nettype wire
