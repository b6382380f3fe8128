// ============================================================================
// psprx_scan_tb.sv  Scan shift through every chain of the netlist
// ============================================================================
`timescale 1ns/1ps

module psprx_scan_tb;

  localparam int CHAINS      = 8;
  localparam int MAX_CYCLES  = 8192;
  localparam int MIN_COMPARE = 64;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic [8:0]   s_axis_tuser;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [16:0]  m_axis_tuser;
  logic         m_axis_tready;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  psprx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift clock, 100 MHz
  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ==========================================================================
  // Pattern and chains
  // ==========================================================================
  // Each chain line holds the inversion in bit 31 and the length in bits 15:0.
  logic [7:0]  pattern  [MAX_CYCLES];
  logic [7:0]  observed [MAX_CYCLES];
  logic [31:0] chains   [CHAINS];
  string       pattern_file;
  string       chain_file;
  int          cycles;

  function automatic int first_mismatch(int chain, int length, logic inverted);
    for (int cycle = 0; cycle + length < cycles; cycle++) begin
      if (observed[cycle + length][chain] !== (pattern[cycle][chain] ^ inverted)) begin
        return cycle + length;
      end
    end
    return -1;
  endfunction

  function automatic string polarity(logic inverted);
    if (inverted) begin
      return "inverted";
    end
    return "true";
  endfunction

  // Delay and inversion at which the output matches, if any
  function automatic int measured_length(int chain, output logic inverted);
    for (int length = 1; length + MIN_COMPARE <= cycles; length++) begin
      for (int sense = 0; sense < 2; sense++) begin
        if (first_mismatch(chain, length, sense[0]) < 0) begin
          inverted = sense[0];
          return length;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  initial begin
    int   length;
    int   mismatch;
    int   found;
    logic inverted;
    logic found_inverted;
    int   passed;
    int   failed;

    if (!$value$plusargs("pattern=%s", pattern_file) ||
        !$value$plusargs("chains=%s", chain_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL bench needs +pattern=, +chains= and +cycles=");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    $readmemh(chain_file, chains);

    rst_n         = 1'b1;
    scan_en       = 1'b1;
    scan_in       = 8'h00;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = '0;
    m_axis_tready = 1'b0;

    // The output before a rising edge is the input of L edges earlier.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in         = pattern[cycle];
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length   = int'(chains[chain][15:0]);
      inverted = chains[chain][31];
      mismatch = (length > 0 && length + MIN_COMPARE <= cycles) ? first_mismatch(chain, length, inverted) : 0;
      if (mismatch < 0) begin
        passed++;
        $display("PASS chain %0d flushed, length %0d, %s", chain, length, polarity(inverted));
      end else begin
        failed++;
        found = measured_length(chain, found_inverted);
        if (length == 0 && found > 0) begin
          $display("FAIL chain %0d not traced, output matches length %0d %s", chain, found, polarity(found_inverted));
        end else if (length == 0) begin
          $display("FAIL chain %0d not traced, output matches no length", chain);
        end else if (found > 0) begin
          $display("FAIL chain %0d expected length %0d %s, output matches length %0d %s", chain, length,
                   polarity(inverted), found, polarity(found_inverted));
        end else begin
          $display("FAIL chain %0d expected length %0d %s, first mismatch in cycle %0d, output matches no length",
                   chain, length, polarity(inverted), mismatch);
        end
      end
    end
    $display("bench %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
