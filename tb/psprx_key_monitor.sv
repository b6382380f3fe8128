// ============================================================================
// psprx_key_monitor.sv  Key derivation latency monitor, bound into psprx_key
// ============================================================================

module psprx_key_monitor (
  input logic clk,
  input logic rst_sync_n,
  input logic derive_start,
  input logic derive_done
);

  longint cycle;
  longint accept_cycle;
  longint worst;
  longint derivations;
  logic   running;

  // The SPI beat was accepted one edge before derive_start is sampled, so
  // the latency counts from that edge.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_sync_n) begin
      running <= 1'b0;
    end else begin
      if (derive_done && running) begin
        derivations <= derivations + 1;
        if (cycle - accept_cycle > worst) begin
          worst <= cycle - accept_cycle;
        end
        running <= 1'b0;
      end
      if (derive_start) begin
        accept_cycle <= cycle - 1;
        running      <= 1'b1;
      end
    end
  end

  initial begin
    cycle       = 0;
    worst       = 0;
    derivations = 0;
    running     = 1'b0;
  end

  final begin
    $display("KEY_BOUND derivations %0d worst %0d", derivations, worst);
  end

endmodule

bind psprx_key psprx_key_monitor key_monitor (
  .clk          (clk),
  .rst_sync_n   (rst_sync_n),
  .derive_start (derive_start),
  .derive_done  (derive_done)
);
