// ============================================================================
// psprx_reset_tb.sv  Four-state reset and short traffic from an unknown start
// ============================================================================
`timescale 1ps/1ps

module psprx_reset_tb;

  localparam int MAX_BEATS      = 256;
  localparam int POWER_UP_EDGES = 3;
  localparam int RESET_EDGES    = 2;
  localparam int READY_EDGE     = 3;
  localparam int DRAIN_CYCLES   = 4000;
  localparam int SHOWN_ERRORS   = 5;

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

  // 909 ps clock
  initial clk = 1'b0;
  always begin
    #454 clk = 1'b1;
    #455 clk = 1'b0;
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================
  // Ingress line: tuser [159:148], tlast [147:144], tkeep [143:128], tdata.
  // Egress line: tuser [167:148], tlast [147:144], tkeep [143:128], tdata.
  logic [159:0] ingress [MAX_BEATS];
  logic [167:0] egress  [MAX_BEATS];
  string        ingress_file;
  string        egress_file;
  int           ingress_beats;
  int           egress_beats;
  integer       seed;

  // ==========================================================================
  // Phases and counters
  // ==========================================================================
  logic in_reset;
  logic checking;
  logic traffic;
  int   cycle;
  int   handshake_errors;
  int   idle_unknown;
  int   traffic_unknown;
  int   ready_errors;
  int   data_errors;
  int   beats_seen;
  int   packets_seen;
  int   shown;

  initial begin
    in_reset         = 1'b0;
    checking         = 1'b0;
    traffic          = 1'b0;
    cycle            = 0;
    handshake_errors = 0;
    idle_unknown     = 0;
    traffic_unknown  = 0;
    ready_errors     = 0;
    data_errors      = 0;
    beats_seen       = 0;
    packets_seen     = 0;
    shown            = 0;
  end

  task automatic show(input string text);
    if (shown < SHOWN_ERRORS) begin
      $display("  cycle %0d: %s", cycle, text);
    end
    shown++;
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================
  // Outputs change only at rising edges, so the falling edge samples every
  // cycle once. The reduction XOR stands in for $isunknown, which Icarus 13
  // reports as 1 for some concatenations of known bits.
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      if ((^{s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, m_axis_tuser, scan_out}) === 1'bx) begin
        if (traffic) begin
          traffic_unknown++;
        end else begin
          idle_unknown++;
        end
        show($sformatf("unknown output: tready %b tvalid %b tlast %b tkeep %h tuser %h scan_out %h",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, m_axis_tuser, scan_out));
      end
      if (m_axis_tvalid === 1'b1 && (^m_axis_tdata) === 1'bx) begin
        traffic_unknown++;
        show($sformatf("unknown m_axis_tdata with m_axis_tvalid set: %h", m_axis_tdata));
      end
    end
    if (in_reset && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      handshake_errors++;
      show($sformatf("s_axis_tready %b m_axis_tvalid %b while rst_n is low", s_axis_tready, m_axis_tvalid));
    end
  end

  // Random egress back-pressure from the start
  always @(negedge clk) begin
    m_axis_tready <= $random(seed);
  end

  // ==========================================================================
  // Egress monitor
  // ==========================================================================
  always @(posedge clk) begin
    logic [167:0] expected;
    logic         mismatch;

    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (beats_seen >= egress_beats) begin
        data_errors++;
        show($sformatf("unexpected egress beat %h", m_axis_tdata));
      end else begin
        expected = egress[beats_seen];
        mismatch = m_axis_tkeep !== expected[143:128] || m_axis_tlast !== expected[144] ||
                   m_axis_tuser !== expected[164:148];
        for (int lane = 0; lane < 16; lane++) begin
          if (expected[128 + lane] && m_axis_tdata[8 * lane +: 8] !== expected[8 * lane +: 8]) begin
            mismatch = 1'b1;
          end
        end
        if (mismatch) begin
          data_errors++;
          show($sformatf("egress beat %0d: tdata %h tkeep %h tlast %b tuser %h, model %h", beats_seen,
                         m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, expected));
        end
        if (m_axis_tlast === 1'b1) begin
          packets_seen++;
        end
      end
      beats_seen++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic idle_ingress();
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = 'x;
    s_axis_tkeep  = 'x;
    s_axis_tlast  = 1'bx;
    s_axis_tuser  = 'x;
  endtask

  task automatic report(input logic passed, input string text);
    $display("%s %s", passed ? "PASS" : "FAIL", text);
  endtask

  initial begin
    int waited;
    int expected_packets;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("ingress=%s", ingress_file) || !$value$plusargs("egress=%s", egress_file) ||
        !$value$plusargs("ingress_beats=%d", ingress_beats) || !$value$plusargs("egress_beats=%d", egress_beats)) begin
      $display("FAIL bench needs +ingress=, +egress=, +ingress_beats= and +egress_beats=");
      $finish;
    end
    $readmemh(ingress_file, ingress, 0, ingress_beats - 1);
    $readmemh(egress_file, egress, 0, egress_beats - 1);
    expected_packets = 0;
    for (int beat = 0; beat < egress_beats; beat++) begin
      expected_packets += egress[beat][144];
    end

    // Power-up with rst_n unknown
    rst_n   = 1'bx;
    scan_en = 1'b0;
    scan_in = 'x;
    idle_ingress();
    repeat (POWER_UP_EDGES) @(posedge clk);

    // Shortest reset
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    in_reset = 1'b1;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      handshake_errors++;
      show($sformatf("s_axis_tready %b m_axis_tvalid %b after rst_n fell", s_axis_tready, m_axis_tvalid));
    end
    @(posedge clk);
    checking = 1'b1;
    repeat (RESET_EDGES - 1) @(posedge clk);
    @(negedge clk);
    rst_n    = 1'b1;
    in_reset = 1'b0;

    // Edges after release, counted from the first that samples rst_n high
    for (int edge_count = 1; edge_count <= READY_EDGE; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      if (s_axis_tready !== (edge_count == READY_EDGE)) begin
        ready_errors++;
        show($sformatf("s_axis_tready %b after edge %0d", s_axis_tready, edge_count));
      end
    end
    repeat (8 + $unsigned($random(seed)) % 8) @(negedge clk);

    // Traffic
    traffic = 1'b1;
    for (int beat = 0; beat < ingress_beats; beat++) begin
      repeat ($unsigned($random(seed)) % 3) begin
        idle_ingress();
        @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata} = {ingress[beat][156:148], ingress[beat][144],
                                                                  ingress[beat][143:0]};
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (s_axis_tready !== 1'b1 && waited < DRAIN_CYCLES);
      @(negedge clk);
      idle_ingress();
    end

    // Drain
    waited = 0;
    while (beats_seen < egress_beats && waited < DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    repeat (16) @(negedge clk);

    report(handshake_errors == 0, $sformatf("s_axis_tready and m_axis_tvalid low in reset (%0d errors)",
                                            handshake_errors));
    report(ready_errors == 0, $sformatf("s_axis_tready rises after edge %0d (%0d errors)", READY_EDGE,
                                        ready_errors));
    report(idle_unknown == 0, $sformatf("control outputs known from reset to traffic (%0d unknown cycles)",
                                        idle_unknown));
    report(traffic_unknown == 0, $sformatf("control outputs known during traffic (%0d unknown cycles)",
                                           traffic_unknown));
    report(data_errors == 0 && beats_seen == egress_beats,
           $sformatf("egress equals the model (%0d of %0d beats, %0d errors)", beats_seen, egress_beats,
                     data_errors));
    report(packets_seen == expected_packets && packets_seen > 0,
           $sformatf("%0d of %0d packets leave", packets_seen, expected_packets));
    $display("bench done after %0d cycles", cycle);
    $finish;
  end

endmodule
