// ============================================================================
// bad_delayed.v  --  delay cells from the scan input, must fail
// ============================================================================

// Netlist for scripts/check_sync_first_stage.py that must fail: the
// delay cells in front of the first stage's SI start at the scan input.
module bad_delayed (clk, rst_n, d, scan_enable, si, so);
  input clk;
  input rst_n;
  input d;
  input scan_enable;
  input si;
  output so;
  wire meta_n;
  wire q_d;
  wire d_r;
  wire si_d0;
  wire si_d1;
  HB4xp67_ASAP7_75t_L sync_si_1_delay_0 (.A(si), .Y(si_d0));
  HB4xp67_ASAP7_75t_L sync_si_1_delay_1 (.A(si_d0), .Y(si_d1));
  NOR2x1_ASAP7_75t_L _1_ (.A(d), .B(rst_n), .Y(d_r));
  SDFHx1_ASAP7_75t_L \u_x.u_sync.meta[0]$_SDFF_PN0_  (.CLK(clk), .QN(meta_n), .D(d_r), .SE(scan_enable), .SI(si_d1));
  NOR2x1_ASAP7_75t_L _2_ (.A(meta_n), .B(rst_n), .Y(q_d));
  SDFHx1_ASAP7_75t_L \u_x.u_sync.q[0]$_SDFF_PN0_  (.CLK(clk), .QN(so), .D(q_d), .SE(scan_enable), .SI(si));
endmodule
