// ============================================================================
// bad_fanout.v  --  first stage reaching another SI, must fail
// ============================================================================

// Netlist for scripts/check_sync_first_stage.py that must fail: the
// first stage's output also reaches another flop's SI.
module bad_fanout (clk, rst_n, d, scan_enable, si, so);
  input clk;
  input rst_n;
  input d;
  input scan_enable;
  input si;
  output so;
  wire meta_n;
  wire q_d;
  wire d_r;
  NOR2x1_ASAP7_75t_L _1_ (.A(d), .B(rst_n), .Y(d_r));
  SDFHx1_ASAP7_75t_L \u_x.u_sync.meta[0]$_SDFF_PN0_  (.CLK(clk), .QN(meta_n), .D(d_r), .SE(scan_enable), .SI(d_r));
  NOR2x1_ASAP7_75t_L _2_ (.A(meta_n), .B(rst_n), .Y(q_d));
  SDFHx1_ASAP7_75t_L \u_x.u_sync.q[0]$_SDFF_PN0_  (.CLK(clk), .QN(so), .D(q_d), .SE(scan_enable), .SI(si));
  SDFHx1_ASAP7_75t_L \u_x.other$_DFF_P_  (.CLK(clk), .QN(), .D(d), .SE(scan_enable), .SI(q_d));
endmodule
