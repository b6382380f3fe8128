// ============================================================================
// psprx_port_monitor.sv  Bank port arbitration monitor, bound into psprx_buffer
// ============================================================================
`default_nettype none

module psprx_port_monitor (
  input logic       clk,
  input logic       rst_sync_n,
  input logic [3:0] write_request,
  input logic [3:0] decrypt_request,
  input logic [3:0] hash_request,
  input logic [3:0] decrypt_grant,
  input logic [3:0] hash_grant
);

  // A bank counts as busy in a stage when it saw that request within this
  // many cycles, so that a write held in the header lag still counts.
  localparam int STAGE_WINDOW = 16;

  longint     cycle;
  longint     meets;
  longint     refused_decrypt;
  longint     refused_hash;
  longint     resets;
  longint     staged_resets;
  longint     last_write   [4];
  longint     last_decrypt [4];
  longint     last_hash    [4];
  logic       reset_seen;
  logic [3:0] decrypt_refused;
  logic [3:0] hash_refused;

  // --------------------------------------------------------------------------
  // Refused reads held at issue
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_sync_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert (!decrypt_refused[bank] || decrypt_request[bank])
          else $error("PORT_PROBE bank %0d decrypt read dropped after a refusal", bank);
        assert (!hash_refused[bank] || hash_request[bank])
          else $error("PORT_PROBE bank %0d hash read dropped after a refusal", bank);
      end
      decrypt_refused <= decrypt_request & ~decrypt_grant;
      hash_refused    <= hash_request & ~hash_grant;
    end
    else begin
      decrypt_refused <= '0;
      hash_refused    <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Meetings on one bank and the stages at each reset
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_sync_n) begin
      reset_seen <= 1'b0;
      if ((write_request & decrypt_request & hash_request) != '0)
        meets <= meets + 1;
      refused_decrypt <= refused_decrypt + longint'($countones(decrypt_request & ~decrypt_grant));
      refused_hash    <= refused_hash + longint'($countones(hash_request & ~hash_grant));
      for (int bank = 0; bank < 4; bank++) begin
        if (write_request[bank])
          last_write[bank] <= cycle;
        if (decrypt_request[bank])
          last_decrypt[bank] <= cycle;
        if (hash_request[bank])
          last_hash[bank] <= cycle;
      end
    end
    else if (!reset_seen) begin
      reset_seen <= 1'b1;
      resets     <= resets + 1;
      for (int bank = 0; bank < 4; bank++) begin
        if (cycle - last_write[bank] <= STAGE_WINDOW && cycle - last_decrypt[bank] <= STAGE_WINDOW
            && cycle - last_hash[bank] <= STAGE_WINDOW) begin
          staged_resets <= staged_resets + 1;
          break;
        end
      end
    end
  end

  initial begin
    cycle           = 0;
    meets           = 0;
    refused_decrypt = 0;
    refused_hash    = 0;
    resets          = 0;
    staged_resets   = 0;
    reset_seen      = 1'b1;
    decrypt_refused = '0;
    hash_refused    = '0;
    for (int bank = 0; bank < 4; bank++) begin
      last_write[bank]   = -1000;
      last_decrypt[bank] = -1000;
      last_hash[bank]    = -1000;
    end
  end

  final begin
    $display("PORT_PROBE cycles %0d meets %0d refused_decrypt %0d refused_hash %0d resets %0d staged_resets %0d",
             cycle, meets, refused_decrypt, refused_hash, resets, staged_resets);
  end

endmodule

bind psprx_buffer psprx_port_monitor port_monitor (
  .clk             (clk),
  .rst_sync_n      (rst_sync_n),
  .write_request   (bank_write_request),
  .decrypt_request (bank_decrypt_request),
  .hash_request    (bank_hash_request),
  .decrypt_grant   (bank_decrypt_grant),
  .hash_grant      (bank_hash_grant)
);

`default_nettype wire
