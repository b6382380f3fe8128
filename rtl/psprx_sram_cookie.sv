// ============================================================================
// psprx_sram_cookie.sv  Cookie table macro with registered read data
// ============================================================================

module psprx_sram_cookie (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        read_pending;

  fakeram_256x64 macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // Read capture
  // The macro output is undefined after a cycle without a read, so rdata
  // loads only in the cycle after one and holds otherwise.
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
