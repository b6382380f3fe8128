// ============================================================================
// psprx_egress.sv  Lane packer, responses and egress skid buffer
// ============================================================================

module psprx_egress (
  input  logic         clk,
  input  logic         rst_sync_n,

  // Decrypted items
  input  logic         eg_valid,
  output logic         eg_ready,
  input  logic [127:0] eg_data,
  input  logic [1:0]   eg_first_lane,
  input  logic [4:0]   eg_bytes,
  input  logic         eg_last,
  input  logic [7:0]   eg_vf,
  input  logic [7:0]   eg_nh,

  // Counter read responses
  input  logic         resp_valid,
  output logic         resp_ready,
  input  logic [127:0] resp_data,
  input  logic [7:0]   resp_vf,

  // Egress stream
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [16:0]  m_axis_tuser,
  output logic         tvalid_q,
  input  logic         m_axis_tready,

  output logic         egress_idle
);

  function automatic logic [15:0] keep_mask(input logic [4:0] bytes);
    return 16'((17'd1 << bytes) - 17'd1);
  endfunction

  // --------------------------------------------------------------------------
  // Lane packer
  // --------------------------------------------------------------------------
  logic [95:0]  hold;
  logic [1:0]   hold_lanes;
  logic         in_packet;
  logic         flush;
  logic [3:0]   flush_bytes;
  logic [7:0]   packet_vf;
  logic [7:0]   packet_nh;
  logic         push_room;

  logic         take_item;
  logic [2:0]   item_lanes;
  logic [127:0] item_aligned;
  logic [95:0]  hold_valid;
  logic [223:0] combined;
  logic [2:0]   total_lanes;
  logic [4:0]   total_bytes;
  logic         item_spills;

  assign item_lanes   = 3'((6'(eg_bytes) + 6'd3) >> 2);
  assign item_aligned = eg_data >> {eg_first_lane, 5'd0};
  assign hold_valid   = ~(96'hFFFFFFFF_FFFFFFFF_FFFFFFFF << {hold_lanes, 5'd0});
  assign combined     = ({96'd0, item_aligned} << {hold_lanes, 5'd0}) | {128'd0, hold & hold_valid};
  assign total_lanes  = 3'(hold_lanes) + item_lanes;
  assign total_bytes  = {1'b0, hold_lanes, 2'd0} + eg_bytes;
  assign item_spills  = eg_last ? total_bytes > 5'd16 : total_lanes >= 3'd4;

  assign eg_ready   = push_room & ~flush;
  assign resp_ready = push_room & ~flush & ~in_packet & ~eg_valid;
  assign take_item  = eg_valid & eg_ready;

  // Beat towards the skid buffer
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [16:0]  beat_user;

  always_comb begin
    beat_valid = 1'b0;
    beat_data  = combined[127:0];
    beat_keep  = 16'hFFFF;
    beat_last  = 1'b0;
    beat_user  = {eg_nh, 1'b0, eg_vf};
    if (flush) begin
      beat_valid = push_room;
      beat_data  = {32'd0, hold};
      beat_keep  = keep_mask({1'b0, flush_bytes});
      beat_last  = 1'b1;
      beat_user  = {packet_nh, 1'b0, packet_vf};
    end else if (take_item) begin
      beat_valid = eg_last | item_spills;
      if (eg_last && !item_spills) begin
        beat_keep = keep_mask(total_bytes);
        beat_last = 1'b1;
      end
    end else if (resp_valid && resp_ready) begin
      beat_valid = 1'b1;
      beat_data  = resp_data;
      beat_last  = 1'b1;
      beat_user  = {8'd0, 1'b1, resp_vf};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hold_lanes <= 2'd0;
      in_packet  <= 1'b0;
      flush      <= 1'b0;
    end else if (flush) begin
      if (push_room) begin
        hold_lanes <= 2'd0;
        flush      <= 1'b0;
      end
    end else if (take_item) begin
      in_packet <= ~eg_last;
      flush     <= eg_last & item_spills;
      if (eg_last) begin
        hold_lanes <= 2'd0;
      end else if (item_spills) begin
        hold_lanes <= 2'(total_lanes - 3'd4);
      end else begin
        hold_lanes <= 2'(total_lanes);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_item) begin
      hold        <= item_spills ? combined[223:128] : combined[95:0];
      flush_bytes <= 4'(total_bytes - 5'd16);
      packet_vf   <= eg_vf;
      packet_nh   <= eg_nh;
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer and stream registers
  // --------------------------------------------------------------------------
  // Two entries, so that m_axis_tready reaches only these registers and the
  // packer sees a ready taken from a flop.
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic [16:0]  skid_user;
  logic         advance;

  assign push_room = ~skid_valid;
  assign advance   = ~tvalid_q | m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tvalid_q   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      tvalid_q   <= skid_valid | beat_valid;
      skid_valid <= 1'b0;
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Egress control fields
  // Reset so that no control output is unknown while tvalid is low.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (advance && skid_valid) begin
      m_axis_tkeep <= skid_keep;
      m_axis_tlast <= skid_last;
      m_axis_tuser <= skid_user;
    end else if (advance && beat_valid) begin
      m_axis_tkeep <= beat_keep;
      m_axis_tlast <= beat_last;
      m_axis_tuser <= beat_user;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && skid_valid) begin
      m_axis_tdata <= skid_data;
    end else if (advance && beat_valid) begin
      m_axis_tdata <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && beat_valid) begin
      skid_data <= beat_data;
      skid_keep <= beat_keep;
      skid_last <= beat_last;
      skid_user <= beat_user;
    end
  end

  assign egress_idle = ~in_packet & ~flush & ~tvalid_q & ~skid_valid;

endmodule
