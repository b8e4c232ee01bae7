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

Detailed routing
================

Detailed routing of that global route, at 14 threads and
``DROUTE_END_ITER=20``, reached no violation for the first time at this
size: the router's counts after each pass,

.. code-block:: text

   pass    0       1      2      3    4  5  6  7
   count   46,884  6,568  4,487  116  8  4  4  0

   Total wire length = 1487040 um.
   Total number of vias = 1287989.
   [INFO DRT-0267] cpu time = 20:28:44, elapsed time = 01:37:33, memory = 20736.77 (MB), peak = 23342.04 (MB)
   [INFO ANT-0002] Found 0 net violations.

Run 17's route kept one M2 spacing violation at a data macro's west edge
from its seventh pass to its twentieth; this route, with the trunk at
default width on M6 and M7 too, has none. The routed database went
through the final stage and GDS without the eco stage (``ECO=0``):
35,592 um2 of cells, 61% utilisation. ``runs/18_routed.png`` is the
routed picture, drawn by ``flow/layout_image.py`` from the final DEF.

Sign-off's timing and electrical checks
=======================================

There was no time for a whole sign-off run (run 17's took 1 h 38 min,
most of it the constraint audit). ``signoff run signoff/muang_cxl.toml
--only slack,electrical -j 6`` ran on the final database in 12 minutes;
such a run is no sign-off. Its lines, cut short:

.. code-block:: text

   OPEN  slack        64 of 78 items passed, 702 s
         setup/func/SS: -0.06271 ns, u_tracker.release_q[4] to u_tracker.pick_line_q[29]; 217 of 48977 endpoints miss
         output_setup/func/SS: -0.000738 ns, u_host_port.u_w_out.out_data[206] to host_wdata[205]; 1 of 1470
         hold/func/FF: -0.037027 ns, u_flit_tx.g_entry[2].entry[287] to u_flit_tx.g_entry[3].entry[287]/SI; 602 of 48957
         hold/func/TT: -0.033079 ns, same path; 155 of 48957     hold/func/SS: -0.026022 ns; 41
         hold/shift/FF: -0.037027 ns, same path; 231 of 25976   hold/shift/SS: -0.026023 ns; 14
         removal/shift/FF: -0.009976 ns, u_host_port.holding to u_host_port.u_host_reset_link.meta_n/RESETN; 2 of 2
         capture as func
   OPEN  electrical   10 of 19 items passed, 700 s
         slew/func/SS: 62 pins over; worst _091332_/A2 0.3593 ns (at most 0.32)
         slew/func/TT: 20 pins over; worst clone37274/A 0.3443 ns
         slew/func/FF: 47 pins over; worst clone37274/A 0.356 ns
         (the same in shift and capture; no capacitance miss)

Against run 17's whole sign-off run:

.. code-block:: text

                          run 17               run 18
   setup, SS              -0.092 (243)         -0.063 (217)
   output setup, SS       -0.034 (22)          -0.0007 (1)
   hold, FF               -0.034 (486)         -0.037 (602)
   shift hold             -0.077 SS, scan_in   -0.037 FF, chain path; no scan_in path misses
   removal, shift FF      -0.047               -0.010
   slew pins, SS/TT/FF    409 / 147 / 174      62 / 20 / 47
   capacitance            1 pin                none

The delay cells took scan_in off the list of hold misses, and the slew
margin took 85% of the slew misses away. Hold is as far off as before:
the worst path is now a shift path inside the transmit entries, where
one entry's gate copy clocks the next entry's flop late, and the flow
does not repair hold after the clock-tree stage.

Own checks on the final database
================================

.. code-block:: text

   make clock-report (6_final.odb, extracted):
        func clk_link: 19414 sinks from 303.1 to 411.4 ps, latest u_flit_tx.g_entry\[3\].entry\[287\]$_DFF_P_
   FAIL func clk_link insertion               411.4 ps (limit 350)
   FAIL func clk_link skew                    108.4 ps (limit 80)
        func clk_host: 3381 sinks from 281.6 to 344.9 ps, latest u_host_port.u_r_fifo.g_slot\[0\].slot_data\[237\]$_DFF_P_
   PASS func clk_host insertion               344.9 ps (limit 350)
   PASS func clk_host skew                     63.3 ps (limit 80)
   PASS SLVT share of 107458 cells              7.3 % (limit 25)
   PASS utilisation                            60.7 % (limit 70)
   (capture: the same figures)

clk_host's skew now meets its limit on the routed wires (run 17: 112.3
ps). On clk_link the routed wires spread the sinks again from 78.9 ps at
the clock-tree stage to 108.4 ps, the latest sinks behind the transmit
entries' gate copies, which are also the hold misses above: the balance
counts one flop behind each gate copy on placement parasitics, and the
gate copies' routed nets are longer than that estimate.

Sign-off's routing and layout checks
====================================

``signoff run signoff/muang_cxl.toml --only drc,routing -j 4`` (no
sign-off) on the final database and GDS, 44 minutes:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1409 s
           fail pending/*: nothing fails under the pending row muang_cxl:routing: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   FAIL  drc          3 of 4 items passed, 2662 s
           fail pending/*: nothing fails under the pending row muang_cxl:drc: remove the row
           note: the deck ran on 128 of the die's 638 windows; --seed draws others
           note: 70240 markers lie in 19 rules that stock blocks break too, and are not judged
   figures: wire_length_um=1.487e+06

Both checks passed all their own items, so the trunk at default width
cleared the deck's width rule on M6 and M7 in the windows drawn, and the
router's last violation is gone. Their pending rows are removed. The deck
ran on a sample of windows, as in every sign-off run; a whole run draws
its own.

``make scan-shift`` on the final netlist: ``SCAN SHIFT PASS: 16 chains,
214160 bits checked``. ``make check-floorplan``: PASS.

Whole sign-off run
==================

``signoff run signoff/muang_cxl.toml -j 8 --record`` on the same build
(configuration of commit ffee50e, 1 h 40 min beside other runs). The
tool's summary:

.. code-block:: text

   SIGNOFF FAIL muang_cxl (not signed off): 24 passed; failed: constrained;
   open: slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   FAIL  constrained  26 of 27 items passed, 6030 s
           fail pending/*: nothing fails under the pending row muang_cxl:constrained: remove the row
   OPEN  clocks       24 of 27 items passed, 6030 s
           fail slew/func/TT: 78.725 ps (at most 60), u_trace_pipe.stage1_data[223]$_DFF_P_/CLK; 14 of 22981 pins over
   figures: ... cell_area_um2=17158 wire_length_um=1.487e+06 power_mw=119.72
   period_ns=1 setup_slack_ns=-0.06271 hold_slack_ns=-0.037027
   timed_endpoints=1.2844e+05 exceptions=29 excepted_endpoints=17191

- ``slack`` and ``electrical`` gave the figures of the ``--only`` run above
  in every mode and corner (setup TT +0.065 ns, FF +0.104 ns; shift setup
  +0.619 ns at SS).
- ``constrained``: the bound from scan_in in func and capture (commit
  3439524) cleared the run-17 miss; the row is removed.
- ``clocks``: port skew on clk_host, which missed in run 17, passes; clock
  slew at TT misses on 14 first-stage flops of u_trace_pipe (78.7 ps).
- ``sdc`` and ``exceptions`` pass, with the note that the false path at
  constraints/shift.sdc:50 (hold to the synchronisers' first-stage SI
  pins) needs the project's proof or assertion. ``make sync-check``
  proves the structural part on this netlist (45 first stages, PASS; a
  netlist with one first stage's SI moved to another net fails); the
  capture part is open (``shift_sync_hold`` in signoff/pending).
- ``runs/signoff.csv`` holds this run's figures (``--record``).

Eco repair on the routed database
=================================

``make build/flow/5_3_eco_repaired.odb`` (the eco stage's repair half,
``flow/eco.tcl`` of commit a3f62d2, 14 threads) on run 18's
``5_route.odb``, timed on parasitics extracted from its wires, both
corners loaded:

.. code-block:: text

   eco: routed, before repair
   worst slack max -62.71
   worst slack min -37.91
   eco: 62 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 27 buffers in 29 nets.
       final |       5 |     271 |       52 |      6 |    87 |    +0.0% |  -24.380 |    -1750.0 |     -366.3 |     40 | u_host_port.u_w_out.out_data\[177\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 2511 endpoints with hold violations.
       final |       0 |       6 |            0 |    +0.5% |   5.000 |   0.000 | u_host_port.u_r_fifo.g_slot[3].slot_data[112]$_DFF_P_/SI
   eco: 2183 cells new, resized or moved; 2626 routed nets to route again

Setup went from -0.063 to -0.024 ns (40 endpoints), hold to +0.005 ns
with 0.5% more area. The figures are the repair's own, on placement
estimates for the changed nets.

The eco stage's routing half (``flow/eco_route.tcl``, 10 threads, run by
hand once run 20's sign-off run had ended) stopped 22 minutes into its
first detailed-routing pass, at 70% with 3,078 violations:

.. code-block:: text

   [ERROR DRT-1231] Pin u_flit_rx.u_crc.g_bit\[10\].g_group\[5\].sum$_DFFE_PP_/SE does not have access point
   Error: eco_route.tcl, 46 DRT-1231

The eco stage has therefore still not finished a run. Whether repair
had changed the scan-enable net at that pin was not checked. The next
step is to take the wires of the nets at pins without an access point
off as well and route again.

Not done in this run
====================

- The eco stage (``ECO=0``); hold needs it or a hold pass that finishes.
