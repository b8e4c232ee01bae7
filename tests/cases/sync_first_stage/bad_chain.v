// ============================================================================
// bad_chain.v  --  first stage on a scan chain, must fail
// ============================================================================

// Netlist for scripts/check_sync_first_stage.py that must fail: the
// first stage takes SI from the scan input, so it is on a chain.
module bad_chain (clk, rst_n, d, scan_enable, si, so);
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
  SDFHx1_ASAP7_75t_L \u_x.u_sync.meta[0]$_SDFF_PN0_  (.CLK(clk), .QN(meta_n), .D(d_r), .SE(scan_enable), .SI(si));
  NOR2x1_ASAP7_75t_L _2_ (.A(meta_n), .B(rst_n), .Y(q_d));
  SDFHx1_ASAP7_75t_L \u_x.u_sync.q[0]$_SDFF_PN0_  (.CLK(clk), .QN(so), .D(q_d), .SE(scan_enable), .SI(si));
endmodule
