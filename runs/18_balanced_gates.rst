==================================================
Run 18: clock gates balanced, scan inputs bounded
==================================================

.. sectnum::

Purpose
=======

Run 17's whole sign-off run left skew in both fast domains (117.4 and
112.3 ps against 80), the double-width trunk jogs on M6 and M7 that the
deck forbids, 409 slew misses on routed wires, shift hold from scan_in,
and the paths from scan_in to each chain's first flop without a bound in
func and capture. Run 18 takes the same RTL (2e2b97d) through the flow again
from global placement with these changes:

- commit 2c7337d: ``flow/clock_balance.tcl`` puts clock buffers in front
  of the clock-gate copies whose flops come more than 10 ps before the
  leaf flops' median, in the clock-tree stage;
- commit 80d6a68: the ``clock_trunk`` rule keeps the default width on
  every layer (double spacing stays);
- commit 3439524: ``set_max_delay 5000 -ignore_clock_latency`` from
  scan_in in func and capture in place of a setup false path; in the
  global-route stage, design repair with 20% slew and 10% capacitance in
  hand, and three HB4xp67 delay cells in front of each chain's first flop
  (``delay_scan_inputs``);
- commit 88205a9: setup repair at global route on every failing endpoint
  (``-repair_tns 100``);
- commit 0b9696f: hold repair at global route, tried in this run, taken
  out again (below).

The constraints' content changed, so the flow ran again from global
placement. Settings as run 17: ``ROUTE_ALLOW_OVERFLOW=1
ROUTE_CONGESTION_ITERATIONS=15 DROUTE_END_ITER=20 ECO=0``, 14 threads.

Placement
=========

Global placement and placement gave run 16's figures within a few ps:
-0.017 ns (TNS -0.062 ns) at SS with ideal clocks, 103,807 cells,
33,826 um2, 58% of the core.

Clock tree
==========

The trees came out as run 17's, and the gate balancing then added 818
buffers in five rounds, as in the measurement on run 17's database:

.. code-block:: text

   clock_balance: round 1 link: leaf-buffer flops' median 339.6 ps, 300 of 685 gates earlier than 329.6 ps
   clock_balance: round 1 host: leaf-buffer flops' median 316.3 ps, 144 of 144 gates earlier than 306.3 ps
   ...
   clock_balance: round 5 host: leaf-buffer flops' median 316.3 ps, 0 of 144 gates earlier than 306.3 ps
   clock_balance: 818 buffers put in front of clock gates

``make clock-report CLOCK_REPORT_ODB=build/flow/4_cts.odb`` (placement
parasitics):

.. code-block:: text

        func clk_link: 19414 sinks from 317.8 to 396.7 ps, latest u_host_port.u_w_fifo.g_slot\[2\].slot_data\[173\]$_DFF_P_
   FAIL func clk_link insertion               396.7 ps (limit 350)
   PASS func clk_link skew                     78.9 ps (limit 80)
        func clk_host: 3381 sinks from 291.8 to 338.5 ps, latest u_host_port.u_ar_out.out_data\[0\]$_DFFE_PP_
   PASS func clk_host insertion               338.5 ps (limit 350)
   PASS func clk_host skew                     46.6 ps (limit 80)
   PASS SLVT share of 106744 cells              7.0 % (limit 25)
   PASS utilisation                            60.4 % (limit 70)

Skew now meets its limit in both domains at this stage (run 17: 114.2
and 117.6 ps); insertion on clk_link does not, since the balancing
brings the early branches up to the late ones and the latest sinks, in
the west column, are unchanged.

The price is setup. Before repair 826 endpoints failed (worst -0.173 ns,
TNS -25.9 ns; run 17's stage ended at -0.026 ns): clk_host's gated flops
now arrive 60 ps later, its mean arrival 45 ps later, and the host ports'
delays count from that mean. Grouped by register, the failing endpoints
after the stage's worst-path repair (-0.074 ns, TNS -19.3 ns):

.. code-block:: text

   endpoints  TNS (ps)  worst (ps)  register
     185      -6984.3     -56.3    u_host_port.u_w_out.out_data[]        (behind host_wready)
     130      -2261.3     -42.5    u_tracker.u_line_cache.slice_q[][]
      63      -1333.3     -44.0    u_tracker.entry_phase_q[][]
      33      -1144.8     -48.3    u_tracker.pick_line_q[]
      45       -841.3     -37.4    u_tracker.entry_root_index_q[][]

Hold repair at the stage took 7,772 endpoints (-0.163 ns) to +0.004 ns
with 3,631 buffers; 35,451 um2, 61%.

Global route
============

The first try repaired setup on every failing endpoint and then hold with
10 ps in hand. Setup repair took ten minutes (567 endpoints, -0.156 ns on
global-route parasitics, to +0.002 ns); hold repair found 6,040 endpoints
at -0.037 ns (TNS -4.50 ns) and had not finished its first pass after 70
minutes, so it was stopped, as run 12d's had been. The second try ran the
same commands without the hold pass (``flow/route.tcl`` of commit
0b9696f; it ran from a copy that differed from that file in comments
only, in a folder of its own, and its database was taken into the build
folder):

.. code-block:: text

   route: global route without overflow                 (ten passes, 1,710,151 um)
   [INFO RSZ-0034] Found 353 slew violations.           (with 20% slew margin)
   [INFO RSZ-0038] Inserted 550 buffers in 342 nets.
   delay_scan_inputs: 48 delay cells (HB4xp67_ASAP7_75t_L) on 16 scan inputs
   setup repair: 567 endpoints, -155.672 ps to +0.002 ps (634 resized, 114 buffers)
   after the last incremental route:
   worst slack max -35.07   tns max -809.23
   worst slack min -37.02   tns min -4496.46
   [INFO ANT-0002] Found 0 net violations.

Against run 17's global route (-0.070 ns, TNS -2.16 ns) setup is half as
far off, with the skew now within its limit. Hold is where run 17's was.
