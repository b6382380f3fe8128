// ============================================================================
// psprx_reset_sync.sv  Two-stage reset release synchronizer
// ============================================================================

module psprx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage_first;
  logic stage_second;

  // Asynchronous assertion, release after two edges. These are the only
  // flops in the design with an asynchronous clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  assign rst_sync_n = stage_second;

endmodule
