// ============================================================================
// psprx.sv  PSP receive engine top level
// ============================================================================

module psprx
  import psprx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Ingress stream
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  input  logic [8:0]   s_axis_tuser,
  output logic         s_axis_tready,

  // Egress stream
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  output logic [16:0]  m_axis_tuser,
  input  logic         m_axis_tready,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================
  logic rst_sync_n;

  psprx_reset_sync reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // ==========================================================================
  // Interconnect
  // ==========================================================================
  // Header to buffer
  logic                 alloc_ready;
  logic [SLOT_BITS-1:0] alloc_slot;
  logic                 pkt_start;
  logic                 place_valid;
  logic                 place_short;
  logic                 place_ready;
  logic [1:0]           place_bank;
  logic [5:0]           place_start;
  logic                 wr_valid;
  logic [1:0]           wr_bank;
  logic [7:0]           wr_addr;
  logic [127:0]         wr_data;
  logic                 pkt_done;
  logic [SLOT_BITS-1:0] pkt_slot;
  logic [31:0]          pkt_spi;
  logic [63:0]          pkt_iv;
  logic [7:0]           pkt_vf;
  logic [7:0]           pkt_nh;
  logic [5:0]           pkt_co;
  logic [11:0]          pkt_cipher_bytes;
  logic [127:0]         pkt_icv;
  logic                 pkt_malformed;
  logic                 pkt_key_loaded;
  logic                 pkt_cookie_ok;
  logic                 buffer_idle;
  logic                 egress_idle;

  // Key unit
  logic                 derive_start;
  logic [31:0]          derive_spi;
  logic [63:0]          derive_iv;
  logic [SLOT_BITS-1:0] derive_tag;
  logic                 key_busy;
  logic                 derive_done;
  logic [SLOT_BITS-1:0] derive_done_tag;
  logic [127:0]         packet_key;
  logic [127:0]         hash_key;
  logic [127:0]         tag_mask;
  logic                 k1_start;
  logic [255:0]         mk_sel;
  logic [127:0]         k1_sel;
  logic                 k1_done;
  logic [127:0]         k1_out;

  // Header to configuration
  logic         cfg_mk_write;
  logic         cfg_epoch;
  logic [255:0] cfg_mk;
  logic         cfg_cookie_write;
  logic [7:0]   cfg_vf;
  logic         cfg_counter_read;
  logic         cfg_malformed;
  logic         config_busy;
  logic [1:0]   mk_loaded;
  logic [7:0]   lookup_vf;
  logic         cookie_valid_lookup;

  // Drops and responses
  logic         drop_valid;
  logic [1:0]   drop_reason;
  logic         resp_valid;
  logic         resp_ready;
  logic [127:0] resp_data;
  logic [7:0]   resp_vf;

  // GHASH
  logic         ghash_start;
  logic [127:0] ghash_hash_key;
  logic         ghash_blk_valid;
  logic         ghash_blk_ready;
  logic [127:0] ghash_blk;
  logic         ghash_blk_last;
  logic         ghash_result_valid;
  logic [127:0] ghash_result;

  // Round units
  logic [ROUND_UNITS-1:0]        unit_in_valid;
  logic [ROUND_UNITS-1:0]        unit_in_ready;
  logic [127:0]                  unit_in_key;
  logic [127:0]                  unit_in_block;
  logic [ROUND_UNITS-1:0]        unit_out_valid;
  logic [ROUND_UNITS-1:0]        unit_out_ready;
  logic [ROUND_UNITS-1:0][127:0] unit_out_data;

  // Decrypted items to egress
  logic         eg_valid;
  logic         eg_ready;
  logic [127:0] eg_data;
  logic [1:0]   eg_first_lane;
  logic [4:0]   eg_bytes;
  logic         eg_last;
  logic [7:0]   eg_vf;
  logic [7:0]   eg_nh;

  // Stream handshakes
  logic         tready_q;
  logic         tvalid_q;

  // ==========================================================================
  // Ingress
  // ==========================================================================
  psprx_header header (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tuser        (s_axis_tuser),
    .tready_q            (tready_q),
    .alloc_ready         (alloc_ready),
    .alloc_slot          (alloc_slot),
    .pkt_start           (pkt_start),
    .place_valid         (place_valid),
    .place_short         (place_short),
    .place_ready         (place_ready),
    .place_bank          (place_bank),
    .place_start         (place_start),
    .wr_valid            (wr_valid),
    .wr_bank             (wr_bank),
    .wr_addr             (wr_addr),
    .wr_data             (wr_data),
    .pkt_done            (pkt_done),
    .pkt_slot            (pkt_slot),
    .pkt_spi             (pkt_spi),
    .pkt_iv              (pkt_iv),
    .pkt_vf              (pkt_vf),
    .pkt_nh              (pkt_nh),
    .pkt_co              (pkt_co),
    .pkt_cipher_bytes    (pkt_cipher_bytes),
    .pkt_icv             (pkt_icv),
    .pkt_malformed       (pkt_malformed),
    .pkt_key_loaded      (pkt_key_loaded),
    .pkt_cookie_ok       (pkt_cookie_ok),
    .derive_start        (derive_start),
    .derive_spi          (derive_spi),
    .derive_iv           (derive_iv),
    .derive_tag          (derive_tag),
    .key_busy            (key_busy),
    .buffer_idle         (buffer_idle),
    .egress_idle         (egress_idle),
    .cfg_mk_write        (cfg_mk_write),
    .cfg_epoch           (cfg_epoch),
    .cfg_mk              (cfg_mk),
    .cfg_cookie_write    (cfg_cookie_write),
    .cfg_vf              (cfg_vf),
    .cfg_counter_read    (cfg_counter_read),
    .cfg_malformed       (cfg_malformed),
    .config_busy         (config_busy),
    .mk_loaded           (mk_loaded),
    .lookup_vf           (lookup_vf),
    .cookie_valid_lookup (cookie_valid_lookup)
  );

  psprx_config config_unit (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .scan_en             (scan_en),
    .cfg_mk_write        (cfg_mk_write),
    .cfg_epoch           (cfg_epoch),
    .cfg_mk              (cfg_mk),
    .cfg_cookie_write    (cfg_cookie_write),
    .cfg_vf              (cfg_vf),
    .cfg_counter_read    (cfg_counter_read),
    .cfg_malformed       (cfg_malformed),
    .config_busy         (config_busy),
    .mk_loaded           (mk_loaded),
    .lookup_vf           (lookup_vf),
    .cookie_valid_lookup (cookie_valid_lookup),
    .derive_epoch        (derive_spi[31]),
    .k1_start            (k1_start),
    .mk_sel              (mk_sel),
    .k1_sel              (k1_sel),
    .k1_done             (k1_done),
    .k1_out              (k1_out),
    .drop_valid          (drop_valid),
    .drop_reason         (drop_reason),
    .resp_valid          (resp_valid),
    .resp_ready          (resp_ready),
    .resp_data           (resp_data),
    .resp_vf             (resp_vf)
  );

  // ==========================================================================
  // Key derivation
  // ==========================================================================
  psprx_key key (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .derive_start    (derive_start),
    .derive_spi      (derive_spi),
    .derive_iv       (derive_iv),
    .derive_tag      (derive_tag),
    .k1_start        (k1_start),
    .mk_in           (mk_sel),
    .k1_in           (k1_sel),
    .busy            (key_busy),
    .derive_done     (derive_done),
    .derive_done_tag (derive_done_tag),
    .packet_key      (packet_key),
    .hash_key        (hash_key),
    .tag_mask        (tag_mask),
    .k1_done         (k1_done),
    .k1_out          (k1_out)
  );

  // ==========================================================================
  // Keystream
  // ==========================================================================
  for (genvar u = 0; u < ROUND_UNITS; u++) begin : g_round_unit
    psprx_round_unit round_unit (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .scan_en    (scan_en),
      .in_valid   (unit_in_valid[u]),
      .in_ready   (unit_in_ready[u]),
      .in_key     (unit_in_key),
      .in_block   (unit_in_block),
      .out_valid  (unit_out_valid[u]),
      .out_ready  (unit_out_ready[u]),
      .out_data   (unit_out_data[u])
    );
  end

  // ==========================================================================
  // Authentication
  // ==========================================================================
  psprx_ghash ghash (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .start        (ghash_start),
    .hash_key     (ghash_hash_key),
    .blk_valid    (ghash_blk_valid),
    .blk_ready    (ghash_blk_ready),
    .blk          (ghash_blk),
    .blk_last     (ghash_blk_last),
    .result_valid (ghash_result_valid),
    .result       (ghash_result)
  );

  // ==========================================================================
  // Packet buffer
  // ==========================================================================
  psprx_buffer buffer (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .alloc_ready        (alloc_ready),
    .alloc_slot         (alloc_slot),
    .pkt_start          (pkt_start),
    .place_valid        (place_valid),
    .place_short        (place_short),
    .place_ready        (place_ready),
    .place_bank         (place_bank),
    .place_start        (place_start),
    .wr_valid           (wr_valid),
    .wr_bank            (wr_bank),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .pkt_done           (pkt_done),
    .pkt_slot           (pkt_slot),
    .pkt_spi            (pkt_spi),
    .pkt_iv             (pkt_iv),
    .pkt_vf             (pkt_vf),
    .pkt_nh             (pkt_nh),
    .pkt_co             (pkt_co),
    .pkt_cipher_bytes   (pkt_cipher_bytes),
    .pkt_icv            (pkt_icv),
    .pkt_malformed      (pkt_malformed),
    .pkt_key_loaded     (pkt_key_loaded),
    .pkt_cookie_ok      (pkt_cookie_ok),
    .derive_done        (derive_done),
    .derive_done_tag    (derive_done_tag),
    .packet_key         (packet_key),
    .hash_key           (hash_key),
    .tag_mask           (tag_mask),
    .ghash_start        (ghash_start),
    .ghash_hash_key     (ghash_hash_key),
    .ghash_blk_valid    (ghash_blk_valid),
    .ghash_blk_ready    (ghash_blk_ready),
    .ghash_blk          (ghash_blk),
    .ghash_blk_last     (ghash_blk_last),
    .ghash_result_valid (ghash_result_valid),
    .ghash_result       (ghash_result),
    .unit_in_valid      (unit_in_valid),
    .unit_in_ready      (unit_in_ready),
    .unit_in_key        (unit_in_key),
    .unit_in_block      (unit_in_block),
    .unit_out_valid     (unit_out_valid),
    .unit_out_ready     (unit_out_ready),
    .unit_out_data      (unit_out_data),
    .eg_valid           (eg_valid),
    .eg_ready           (eg_ready),
    .eg_data            (eg_data),
    .eg_first_lane      (eg_first_lane),
    .eg_bytes           (eg_bytes),
    .eg_last            (eg_last),
    .eg_vf              (eg_vf),
    .eg_nh              (eg_nh),
    .drop_valid         (drop_valid),
    .drop_reason        (drop_reason),
    .buffer_idle        (buffer_idle)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================
  psprx_egress egress (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .eg_first_lane (eg_first_lane),
    .eg_bytes      (eg_bytes),
    .eg_last       (eg_last),
    .eg_vf         (eg_vf),
    .eg_nh         (eg_nh),
    .resp_valid    (resp_valid),
    .resp_ready    (resp_ready),
    .resp_data     (resp_data),
    .resp_vf       (resp_vf),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .tvalid_q      (tvalid_q),
    .m_axis_tready (m_axis_tready),
    .egress_idle   (egress_idle)
  );

  // ==========================================================================
  // Ports
  // ==========================================================================
  // No transfer completes on either stream while the synchronized reset is
  // asserted, even in the cycle where rst_n has just fallen.
  assign s_axis_tready = tready_q & rst_sync_n;
  assign m_axis_tvalid = tvalid_q & rst_sync_n;

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
