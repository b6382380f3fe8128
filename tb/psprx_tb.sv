// ============================================================================
// psprx_tb.sv  Self-checking top-level testbench of psprx
// ============================================================================
`timescale 1ns/1ps

module psprx_tb;

  // ==========================================================================
  // Limits and item kinds
  // ==========================================================================
  localparam int INGRESS_DEPTH   = 1 << 17;
  localparam int EXPECTED_DEPTH  = 1 << 17;
  localparam int POWER_UP_EDGES  = 4;
  localparam int MIN_RESET_EDGES = 2;
  localparam int STALL_LIMIT     = 20000;
  localparam int CYCLE_LIMIT     = 3000000;
  localparam int DRAIN_CYCLES    = 300;
  localparam int FIGURES         = 5;

  // A wait item holds in tdata the egress line count to reach, a reset item
  // its length in edges. A hold item stops the egress until the ingress has
  // taken tdata[15:0] beats, which must happen within tdata[31:16] cycles.
  // A stall item stops the egress for tdata[39:16] cycles, in which the
  // ingress must take at least tdata[15:0] and at most tdata[79:64] packets
  // (no limit if 0) and end refused for at least tdata[63:40] cycles in a
  // row. A mark line opens or closes one figure's window.
  localparam logic [3:0] ITEM_BEAT  = 4'd0;
  localparam logic [3:0] ITEM_RESET = 4'd1;
  localparam logic [3:0] ITEM_WAIT  = 4'd2;
  localparam logic [3:0] ITEM_END   = 4'd3;
  localparam logic [3:0] ITEM_HOLD  = 4'd4;
  localparam logic [3:0] ITEM_STALL = 4'd5;

  localparam logic [3:0] EXPECT_BEAT  = 4'd0;
  localparam logic [3:0] EXPECT_RESET = 4'd1;
  localparam logic [3:0] EXPECT_MARK  = 4'd2;

  // ==========================================================================
  // Ports of the design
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

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [179:0] ingress_items  [0:INGRESS_DEPTH-1];
  logic [171:0] expected_items [0:EXPECTED_DEPTH-1];
  logic [31:0]  meta           [0:3];

  int unsigned  ingress_count;
  int unsigned  expected_count;
  int unsigned  stall_permille;
  logic [31:0]  random_state;

  string        test_name;
  string        case_dir;
  int           seed;
  real          period_ns;
  int           period_ps;
  int           high_ps;
  int           low_ps;

  // ==========================================================================
  // Bench state
  // ==========================================================================
  int unsigned  edge_count;
  int unsigned  last_progress;

  int unsigned  reset_low_edges;
  int unsigned  reset_length;
  int unsigned  edges_since_release;
  int unsigned  reset_count;
  int unsigned  resets_in_ingress;
  int unsigned  resets_egress_valid;
  logic         ingress_open;
  logic         egress_valid;

  int unsigned  item_index;
  logic         item_loaded;
  int unsigned  idle_left;
  logic         ingress_done;
  int unsigned  ingress_beats;

  int unsigned  expected_index;
  int unsigned  egress_beats;
  int unsigned  egress_packets;
  int unsigned  skipped_beats;
  int unsigned  drain_left;
  logic         draining;

  int unsigned  stall_left;
  logic         holding;
  int unsigned  hold_beats;
  int unsigned  hold_taken;
  int unsigned  hold_cycles_left;

  logic         stalling;
  int unsigned  stall_cycles_left;
  int unsigned  stall_min_packets;
  int unsigned  stall_max_packets;
  int unsigned  stall_min_refused;
  int unsigned  stall_packets;
  int unsigned  stall_refused;
  int unsigned  stall_count;

  logic         hold_seen;
  logic         hold_rst_n;
  logic [127:0] hold_tdata;
  logic [15:0]  hold_tkeep;
  logic         hold_tlast;
  logic [16:0]  hold_tuser;

  int unsigned  last_beat_edge;
  logic         figure_open     [FIGURES];
  logic         figure_measured [FIGURES];
  int unsigned  figure_start    [FIGURES];
  int unsigned  figure_beats    [FIGURES];
  int unsigned  figure_packets  [FIGURES];
  real          figure_value    [FIGURES];
  string        figure_name     [FIGURES];

  // ==========================================================================
  // Tasks and functions
  // ==========================================================================
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, edge %0d, ingress item %0d, egress line %0d)",
             reason, case_dir, edge_count, item_index, expected_index);
    $fatal(1, "%s", reason);
  endtask

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  // Idle bus carries noise, so that a beat taken without tvalid shows up.
  task automatic drive_idle_bus();
    logic [31:0] noise;
    noise = next_random();
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = {next_random(), next_random(), next_random(), next_random()};
    s_axis_tkeep  = noise[15:0];
    s_axis_tlast  = noise[16];
    s_axis_tuser  = noise[25:17];
  endtask

  // Figure markers
  task automatic take_markers();
    logic [171:0] line;
    int           id;
    while (expected_index < expected_count && expected_items[expected_index][171:168] == EXPECT_MARK) begin
      line = expected_items[expected_index];
      id   = int'(line[7:0]);
      if (id >= FIGURES)
        fail($sformatf("unknown figure marker %0d", id));
      if (!line[8]) begin
        figure_open[id]    = 1'b1;
        figure_start[id]   = last_beat_edge;
        figure_beats[id]   = 0;
        figure_packets[id] = 0;
      end
      else begin
        real cycles;
        real value;
        if (!figure_open[id] || figure_beats[id] == 0 || figure_packets[id] == 0)
          fail($sformatf("figure %s closed without a measurement", figure_name[id]));
        cycles = real'(last_beat_edge - figure_start[id]);
        value  = (id == 1) ? cycles / real'(figure_packets[id]) : cycles / real'(figure_beats[id]);
        if (!figure_measured[id] || value > figure_value[id])
          figure_value[id] = value;
        figure_measured[id] = 1'b1;
        figure_open[id]     = 1'b0;
        $display("phase %s: %0d packets, %0d blocks, %0.0f cycles, %0.3f",
                 figure_name[id], figure_packets[id], figure_beats[id], cycles, value);
      end
      expected_index++;
    end
  endtask

  // Egress beat against the expected stream
  task automatic check_egress_beat();
    logic [171:0] line;
    logic [127:0] byte_mask;
    take_markers();
    if (expected_index >= expected_count)
      fail($sformatf("unexpected egress beat tdata=%032h tuser=%05h after the last expected one",
                     m_axis_tdata, m_axis_tuser));
    line = expected_items[expected_index];
    if (line[171:168] != EXPECT_BEAT)
      fail($sformatf("unexpected egress beat tdata=%032h tuser=%05h where only a reset can follow",
                     m_axis_tdata, m_axis_tuser));
    for (int i = 0; i < 16; i++)
      byte_mask[8*i +: 8] = {8{line[128+i]}};
    if (m_axis_tkeep !== line[143:128] || m_axis_tlast !== line[144] || m_axis_tuser !== line[164:148]
        || ((m_axis_tdata ^ line[127:0]) & byte_mask) != '0) begin
      $display("expected tdata=%032h tkeep=%04h tlast=%0b tuser=%05h",
               line[127:0], line[143:128], line[144], line[164:148]);
      $display("received tdata=%032h tkeep=%04h tlast=%0b tuser=%05h",
               m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser);
      fail($sformatf("egress mismatch in packet %0d", egress_packets));
    end

    last_beat_edge = edge_count + 1;
    egress_beats++;
    for (int id = 0; id < FIGURES; id++) begin
      if (figure_open[id]) begin
        figure_beats[id]++;
        if (m_axis_tlast)
          figure_packets[id]++;
      end
    end
    if (m_axis_tlast)
      egress_packets++;
    expected_index++;
    take_markers();
  endtask

  // Reset assertion
  task automatic start_reset(input logic [179:0] item);
    int unsigned point;
    rst_n = 1'b0;
    reset_low_edges = 0;
    reset_length = (int'(item[7:0]) > MIN_RESET_EDGES) ? int'(item[7:0]) : MIN_RESET_EDGES;
    reset_count++;
    if (ingress_open)
      resets_in_ingress++;
    if (egress_valid)
      resets_egress_valid++;
    ingress_open = 1'b0;
    drive_idle_bus();

    // Beats of the cut traffic that have not arrived are lost with the host side.
    point = expected_index;
    while (point < expected_count && expected_items[point][171:168] != EXPECT_RESET) begin
      if (expected_items[point][171:168] == EXPECT_BEAT)
        skipped_beats++;
      point++;
    end
    if (point >= expected_count)
      fail($sformatf("no expected reset point for reset %0d", reset_count));
    expected_index = point + 1;
    take_markers();
    hold_seen = 1'b0;
    last_progress = edge_count;
  endtask

  // ==========================================================================
  // Setup
  // ==========================================================================
  initial begin
    clk           = 1'b0;
    rst_n         = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    m_axis_tready = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = '0;

    figure_name[0] = "block_cycles";
    figure_name[1] = "packet_cycles";
    figure_name[2] = "mixed_block_cycles";
    figure_name[3] = "six_short_block_cycles";
    figure_name[4] = "three_bank_block_cycles";
    for (int id = 0; id < FIGURES; id++) begin
      figure_open[id]     = 1'b0;
      figure_measured[id] = 1'b0;
      figure_value[id]    = 0.0;
      figure_start[id]    = 0;
      figure_beats[id]    = 0;
      figure_packets[id]  = 0;
    end

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      fail("no +period_ns given");
    if (period_ns < 0.1 || period_ns > 1000.0)
      fail($sformatf("period_ns %f out of range", period_ns));
    case_dir = test_name;
    if ($value$plusargs("seed=%d", seed))
      case_dir = $sformatf("%s_%0d", test_name, seed);
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;

    // Vector files
    for (int i = 0; i < 4; i++)
      meta[i] = '0;
    $readmemh($sformatf("tests/cases/%s/meta.hex", case_dir), meta, 0, 3);
    ingress_count  = meta[0];
    expected_count = meta[1];
    stall_permille = meta[2];
    random_state   = (meta[3] == 0) ? 32'h1234_5678 : meta[3];
    if (ingress_count == 0 || ingress_count > INGRESS_DEPTH)
      fail($sformatf("ingress count %0d out of range", ingress_count));
    if (expected_count > EXPECTED_DEPTH)
      fail($sformatf("expected count %0d out of range", expected_count));
    if (stall_permille > 1000)
      fail($sformatf("stall permille %0d out of range", stall_permille));
    $readmemh($sformatf("tests/cases/%s/ingress.hex", case_dir), ingress_items, 0, ingress_count - 1);
    if (expected_count > 0)
      $readmemh($sformatf("tests/cases/%s/egress.hex", case_dir), expected_items, 0, expected_count - 1);
    if (ingress_items[ingress_count - 1][179:176] != ITEM_END)
      fail("ingress vectors do not end with an end item");
    $display("psprx_tb: %s, %0d ingress items, %0d expected lines, period %0d ps",
             case_dir, ingress_count, expected_count, period_ps);

    // Bench state
    edge_count          = 0;
    last_progress       = 0;
    reset_low_edges     = 0;
    reset_length        = POWER_UP_EDGES;
    edges_since_release = 0;
    reset_count         = 0;
    resets_in_ingress   = 0;
    resets_egress_valid = 0;
    ingress_open        = 1'b0;
    egress_valid        = 1'b0;
    item_index          = 0;
    item_loaded         = 1'b0;
    idle_left           = 0;
    ingress_done        = 1'b0;
    ingress_beats       = 0;
    expected_index      = 0;
    egress_beats        = 0;
    egress_packets      = 0;
    skipped_beats       = 0;
    draining            = 1'b0;
    drain_left          = 0;
    stall_left          = 0;
    holding             = 1'b0;
    hold_beats          = 0;
    hold_taken          = 0;
    hold_cycles_left    = 0;
    stalling            = 1'b0;
    stall_cycles_left   = 0;
    stall_min_packets   = 0;
    stall_max_packets   = 0;
    stall_min_refused   = 0;
    stall_packets       = 0;
    stall_refused       = 0;
    stall_count         = 0;
    hold_seen           = 1'b0;
    hold_rst_n          = 1'b0;
    last_beat_edge      = 0;
    take_markers();

    // Clock
    fork
      forever begin
        #(real'(low_ps) / 1000.0);
        clk = 1'b1;
        #(real'(high_ps) / 1000.0);
        clk = 1'b0;
      end
    join_none

    forever begin
      @(negedge clk);
      edge_count++;
      drive_cycle();
      #(real'(low_ps) / 2000.0);
      sample_cycle();
    end
  end

  // ==========================================================================
  // Drive, half a cycle after each rising edge
  // ==========================================================================
  task automatic drive_cycle();
    logic [179:0] item;

    // Reset sequence
    if (!rst_n) begin
      reset_low_edges++;
      if (reset_low_edges >= reset_length) begin
        rst_n = 1'b1;
        edges_since_release = 0;
      end
    end
    else if (edges_since_release < 8) begin
      edges_since_release++;
    end

    // Egress back-pressure
    if (holding || stalling) begin
      m_axis_tready = 1'b0;
    end
    else if (stall_left > 0) begin
      stall_left--;
      m_axis_tready = 1'b0;
    end
    else if (stall_permille != 0 && next_random() % 1000 < stall_permille) begin
      stall_left    = next_random() % 12;
      m_axis_tready = 1'b0;
    end
    else begin
      m_axis_tready = 1'b1;
    end

    // Ingress items, from the first edge with rst_n high
    if (!rst_n || edges_since_release == 0) begin
      drive_idle_bus();
      return;
    end
    while (!ingress_done) begin
      item = ingress_items[item_index];
      if (!item_loaded) begin
        idle_left   = int'(item[175:160]);
        item_loaded = 1'b1;
      end
      if (idle_left > 0) begin
        idle_left--;
        last_progress = edge_count;
        drive_idle_bus();
        return;
      end
      case (item[179:176])
        ITEM_BEAT: begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata  = item[127:0];
          s_axis_tkeep  = item[143:128];
          s_axis_tlast  = item[144];
          s_axis_tuser  = item[156:148];
          return;
        end
        ITEM_RESET: begin
          item_index++;
          item_loaded = 1'b0;
          start_reset(item);
          return;
        end
        ITEM_WAIT: begin
          if (expected_index < item[31:0]) begin
            drive_idle_bus();
            return;
          end
          item_index++;
          item_loaded = 1'b0;
        end
        ITEM_HOLD: begin
          item_index++;
          item_loaded      = 1'b0;
          holding          = 1'b1;
          hold_beats       = int'(item[15:0]);
          hold_taken       = 0;
          hold_cycles_left = int'(item[31:16]);
          m_axis_tready    = 1'b0;
        end
        ITEM_STALL: begin
          item_index++;
          item_loaded       = 1'b0;
          stalling          = 1'b1;
          stall_min_packets = int'(item[15:0]);
          stall_cycles_left = int'(item[39:16]);
          stall_min_refused = int'(item[63:40]);
          stall_max_packets = int'(item[79:64]);
          stall_packets     = 0;
          stall_refused     = 0;
          m_axis_tready     = 1'b0;
        end
        ITEM_END: begin
          ingress_done = 1'b1;
        end
        default: begin
          fail($sformatf("bad ingress item kind %0d", item[179:176]));
        end
      endcase
      if (item_index >= ingress_count)
        fail("ingress vectors run past their end");
    end
    drive_idle_bus();
  endtask

  // ==========================================================================
  // Sample and check, a quarter cycle before each rising edge
  // ==========================================================================
  task automatic sample_cycle();
    logic ingress_fire;
    logic egress_fire;

    // Ports held off in reset
    if (!rst_n && edge_count >= 2) begin
      if (s_axis_tready)
        fail("s_axis_tready high in reset");
      if (m_axis_tvalid)
        fail("m_axis_tvalid high in reset");
    end
    if (rst_n && edges_since_release < 3) begin
      if (s_axis_tready)
        fail($sformatf("s_axis_tready high %0d edges after reset release", edges_since_release));
      if (m_axis_tvalid)
        fail($sformatf("m_axis_tvalid high %0d edges after reset release", edges_since_release));
    end
    if (rst_n && edges_since_release == 3 && !s_axis_tready)
      fail("s_axis_tready low after the third edge after reset release");

    // Egress held while stalled
    if (hold_seen && hold_rst_n && rst_n) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before the beat was taken");
      if (m_axis_tdata !== hold_tdata || m_axis_tkeep !== hold_tkeep || m_axis_tlast !== hold_tlast
          || m_axis_tuser !== hold_tuser)
        fail("egress beat changed before it was taken");
    end
    hold_seen    = m_axis_tvalid && !m_axis_tready;
    hold_rst_n   = rst_n;
    hold_tdata   = m_axis_tdata;
    hold_tkeep   = m_axis_tkeep;
    hold_tlast   = m_axis_tlast;
    hold_tuser   = m_axis_tuser;
    egress_valid = m_axis_tvalid;

    // Transfers at the coming edge
    ingress_fire = s_axis_tvalid && s_axis_tready;
    egress_fire  = m_axis_tvalid && m_axis_tready;
    if (ingress_fire) begin
      item_index++;
      item_loaded = 1'b0;
      ingress_beats++;
      ingress_open = !s_axis_tlast;
      last_progress = edge_count;
    end
    if (egress_fire) begin
      check_egress_beat();
      last_progress = edge_count;
    end

    // Packets taken while the egress is held
    if (holding) begin
      if (ingress_fire)
        hold_taken++;
      if (hold_taken >= hold_beats)
        holding = 1'b0;
      else if (hold_cycles_left == 0)
        fail($sformatf("ingress took %0d of %0d beats while the egress was held", hold_taken, hold_beats));
      else
        hold_cycles_left--;
    end

    // Egress stop
    if (stalling) begin
      if (ingress_fire && s_axis_tlast)
        stall_packets++;
      if (s_axis_tvalid && !s_axis_tready)
        stall_refused++;
      else
        stall_refused = 0;
      if (stall_cycles_left > 0) begin
        stall_cycles_left--;
      end
      else begin
        if (stall_packets < stall_min_packets)
          fail($sformatf("ingress took %0d packets while the egress was stopped, at least %0d expected",
                         stall_packets, stall_min_packets));
        if (stall_max_packets != 0 && stall_packets > stall_max_packets)
          fail($sformatf("ingress took %0d packets while the egress was stopped, at most %0d expected",
                         stall_packets, stall_max_packets));
        if (stall_refused < stall_min_refused)
          fail($sformatf("ingress refused for the last %0d cycles of an egress stop, at least %0d expected",
                         stall_refused, stall_min_refused));
        if (stall_min_packets != 0 || stall_min_refused != 0) begin
          $display("egress stop %0d: %0d packets taken, then refused for %0d cycles",
                   stall_count, stall_packets, stall_refused);
          stall_count++;
        end
        stalling      = 1'b0;
        last_progress = edge_count;
      end
    end

    // Watchdogs
    if (edge_count - last_progress > STALL_LIMIT)
      fail($sformatf("no transfer for %0d cycles", STALL_LIMIT));
    if (edge_count > CYCLE_LIMIT)
      fail($sformatf("run longer than %0d cycles", CYCLE_LIMIT));

    // End of run
    if (ingress_done && !draining && !stalling && expected_index >= expected_count) begin
      draining   = 1'b1;
      drain_left = DRAIN_CYCLES;
    end
    if (draining) begin
      if (drain_left == 0)
        finish_run();
      drain_left--;
    end
  endtask

  task automatic finish_run();
    $display("psprx_tb: %0d ingress beats, %0d egress beats in %0d packets, %0d cycles",
             ingress_beats, egress_beats, egress_packets, edge_count);
    if (reset_count != 0)
      $display("psprx_tb: %0d resets, %0d inside an ingress packet, %0d with m_axis_tvalid high, %0d expected beats cut",
               reset_count, resets_in_ingress, resets_egress_valid, skipped_beats);
    for (int id = 0; id < FIGURES; id++) begin
      if (figure_open[id])
        fail($sformatf("figure %s left open", figure_name[id]));
      if (figure_measured[id])
        $display("FIGURE %s %0.3f", figure_name[id], figure_value[id]);
    end
    if (figure_measured[0])
      $display("FIGURE round_units %0d", psprx_pkg::ROUND_UNITS);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
