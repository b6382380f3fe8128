// ============================================================================
// psprx_in_packet_invariant.sv  Egress in_packet against drain and responses
// ============================================================================

module psprx_in_packet_invariant (
  input logic clk,
  input logic rst_n,
  input logic in_packet,
  input logic resp_valid,
  input logic buffer_idle
);

  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // Reset in the first cycle. Every other input, scan_en included, is free,
  // and so is every later reset.
  always_comb begin
    if (!started) begin
      reset_first: assume (!rst_n);
    end
  end

  // in_packet feeds only resp_ready and egress_idle. The first matters only
  // while a response waits, the second only where buffer_idle is high, so
  // a design in which neither meets in_packet behaves as if it were 0.
  always_comb begin
    if (started) begin
      no_response_in_packet: assert (!(in_packet && resp_valid));
      no_idle_in_packet:     assert (!(in_packet && buffer_idle));
    end
  end

endmodule

bind psprx psprx_in_packet_invariant in_packet_invariant (
  .clk         (clk),
  .rst_n       (rst_n),
  .in_packet   (egress.in_packet),
  .resp_valid  (resp_valid),
  .buffer_idle (buffer_idle)
);
