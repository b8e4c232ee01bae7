// ============================================================================
// good.v  --  first stage off the chains, must pass
// ============================================================================

// Netlist for scripts/check_sync_first_stage.py that must pass: one cxl_sync bit,
// its first stage off the chains, its output only to the second stage's D
// through the synchronous reset gate.
module good (clk, rst_n, d, scan_enable, si, so);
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
endmodule
