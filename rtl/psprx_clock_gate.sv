// ============================================================================
// psprx_clock_gate.sv  Integrated clock gate wrapper
// ============================================================================

module psprx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_sync_n,
  output logic gated_clk
);

  // The clock runs throughout reset so that every gated register sees its
  // synchronous reset, whatever the enable logic drives at that time.
  logic enable_or_reset;

  assign enable_or_reset = enable | ~rst_sync_n;

  ICGx1_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (enable_or_reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
