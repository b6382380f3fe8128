// ============================================================================
// rvt_under.v  Small netlist with too few RVT cells
// ============================================================================
// Ten counted cells: two SLVT, five LVT and three RVT (20%, 50%, 30%), so
// only the RVT limit is broken. The tie cell, the tap and the filler are
// not counted.

module psprx (clk,
    scan_en,
    m_axis_tvalid,
    s_axis_tvalid);
 input clk;
 input scan_en;
 output m_axis_tvalid;
 input s_axis_tvalid;

 wire _00001_;
 wire _00002_;
 wire _00003_;
 wire _00004_;
 wire clknet_0_clk;
 wire net1;
 wire net2;
 wire \key.state_q[0] ;
 wire \egress.valid_q ;
 wire zero;

 BUFx12f_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_R input1 (.A(s_axis_tvalid),
    .Y(net1));
 SDFHx1_ASAP7_75t_L \key.state_q[0]_reg  (.CLK(clknet_0_clk),
    .D(_00001_),
    .SE(scan_en),
    .SI(zero),
    .QN(\key.state_q[0] ));
 NAND2xp5_ASAP7_75t_SL _10001_ (.A(net1),
    .B(\key.state_q[0] ),
    .Y(_00001_));
 INVx1_ASAP7_75t_SL _10002_ (.A(\key.state_q[0] ),
    .Y(_00002_));
 NOR2xp33_ASAP7_75t_L _10003_ (.A(_00002_),
    .B(net1),
    .Y(_00003_));
 SDFHx1_ASAP7_75t_L \egress.valid_q_reg  (.CLK(clknet_0_clk),
    .D(_00003_),
    .SE(scan_en),
    .SI(_00004_),
    .QN(\egress.valid_q ));
 INVx2_ASAP7_75t_L _10004_ (.A(\egress.valid_q ),
    .Y(net2));
 BUFx2_ASAP7_75t_R output2 (.A(net2),
    .Y(m_axis_tvalid));
 BUFx2_ASAP7_75t_R hold3 (.A(\key.state_q[0] ),
    .Y(_00004_));
 TIELOx1_ASAP7_75t_R tie_zero (.L(zero));
 TAPCELL_ASAP7_75t_R PHY_0 ();
 FILLER_ASAP7_75t_R FILLER_0 ();
endmodule
