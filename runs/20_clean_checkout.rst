===================================================
Run 20: make signoff from a clean checkout
===================================================

.. sectnum::

Purpose
=======

The first full pass has to come from one ``make signoff`` in a clean
checkout: synthesis to GDS, the hand-off views, the whole sign-off run in
all three modes and the project's own checks, with nothing taken from an
earlier build. Run 20 is that run, for commit ffee50e (the flow of run 18,
RTL 2e2b97d).

Setup
=====

- ``git clone`` of the repository at ffee50e into a new folder, with
  ``build/`` a link to an empty folder under ``/var/cache``.
- ``make signoff THREADS=14 ECO=0``, started 02:06 UTC. ``ECO=0`` takes the
  routed database to the final stage without the eco stage, whose routing
  has not yet finished a run (README). The other settings are the
  Makefile's defaults: global routing stops on overflow, 50 congestion
  passes at most, 64 detailed-routing passes at most.
- Beside it on the same machine, at different times: run 18's whole
  sign-off run (``-j 8``), the clock-tree trials of run 19 (one or two
  threads each), the eco stage's repair on run 18's routed database and
  short timing sessions. The thread count of every flow stage was the
  same as run 18's (14).

Stages
======

Times are the stage logs' (UTC):

.. code-block:: text

   02:11  synthesis (4 min 40 s)
   02:15  floorplan, macros, pins, power grid, scan flops
   02:37  global placement (22 min)
   02:45  placement, scan stitching
   03:03  clock trees (18 min)
   03:52  global route (49 min), no overflow
   05:38  detailed route (1 h 39 min), 0 violations after the 7th pass
   05:42  final database (4 min), GDS (1 min)
   05:52  views: LEF, netlist, SDC, SPEF and Liberty at SS and FF, one
          session a corner
   05:52  signoff run, 1 h 30 min

Same databases as run 18
========================

``cmp`` of each database against run 18's build:

.. code-block:: text

   1_synth.v        differs only in the source paths of the (* src *)
                    attributes (the checkout's folder name)
   2_1_floorplan.odb, 2_3_pins.odb, 3_place.odb, 4_cts.odb,
   5_1_global_route.odb, 5_route.odb, 6_final.odb: identical
   6_final.gds      same size; of its 18,730,547 records only the dates
                    differ (BGNLIB and 179 BGNSTR records), read record
                    by record

Run 18's global-route database was made in a scratch folder and copied
into its build (run 18's record); the clean run's own global route gave
the same bytes, so run 18's layout is reproducible from committed files
at a fixed thread count.

Sign-off
========

``signoff run signoff/muang_cxl.toml -j 14`` (signoff 1.6d), as the
``signoff`` target runs it, on the clean checkout's files (configuration,
constraints and pending rows of ffee50e), 1 h 30 min:

.. code-block:: text

   SIGNOFF FAIL muang_cxl (not signed off): 24 passed; failed: constrained,
   record; open: slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults
   FAIL  constrained  26 of 27 items passed, 5372 s
           fail pending/*: nothing fails under the pending row muang_cxl:constrained: remove the row
   FAIL  record       13 of 17 items passed, 0 s
           fail hold_slack_ns: -0.037027, recorded as -0.076968 (within 0.02)
           fail max_delays_ns: 12, recorded as 7 (within 0.14)
           fail power_mw: 119.72, recorded as 116.91 (within 2.34)
           fail setup_slack_ns: -0.06271, recorded as -0.091534 (within 0.02)
   figures: bench_hit_flits_per_kcycle=1000 bench_hit_latency_cycles=13
   synth_cells=86846 die_area_um2=59288 core_area_um2=58230
   cell_area_um2=17158 wire_length_um=1.487e+06 power_mw=119.72 period_ns=1
   setup_slack_ns=-0.06271 hold_slack_ns=-0.037027 timed_endpoints=1.2844e+05
   exceptions=29 excepted_endpoints=17191 max_delays_ns=12

Every item's result and text and every figure equal run 18's whole
sign-off run (runs/18_balanced_gates.rst), in all three modes at SS, TT
and FF, but the bench's simulation time (4.5 s against 5.5 s) and the
``record`` check, which run 18 ran with ``--record``: compared item by
item from the two runs' ``report.json``, with the build folders' paths set
aside. The two failures come from the checkout's own records, both
brought up to date by commit aa8494d after this run had started:

- ``constrained``: the pending row of run 17 was still listed at ffee50e;
  nothing fails under it. Removed in aa8494d.
- ``record``: ``runs/signoff.csv`` still held run 17's figures at
  ffee50e, so this run's figures (without ``--record``) were compared with
  them. aa8494d holds run 18's, which equal this run's.

Open under their pending rows, as in run 18: ``slack`` (setup -0.063 ns
at SS, outputs -0.0007 ns, hold -0.037 ns at FF, removal -0.010 ns in
shift), ``electrical`` (62 slew pins at SS), ``clocks`` (clock slew at TT
on 14 u_trace_pipe flops).

Own checks
==========

The ``signoff`` target then runs the project's checks; each ran, and
``make signoff`` ended with status 2 (08:03, 5 h 57 min in all), since
the clock report fails:

.. code-block:: text

   FAIL func clk_link insertion               411.4 ps (limit 350)
   FAIL func clk_link skew                    108.4 ps (limit 80)
   PASS func clk_host insertion               344.9 ps (limit 350)
   PASS func clk_host skew                     63.3 ps (limit 80)
   PASS SLVT share of 107458 cells              7.3 % (limit 25)
   PASS utilisation                            60.7 % (limit 70)
   (capture: the same figures)
   clock_report: FAIL
   SCAN SHIFT PASS: 16 chains, 214160 bits checked
   check_floorplan: 16 chains from scan_in to scan_out, 22912 flops, 45 synchroniser first stages off the chains
   check_floorplan: PASS
   pass  test modes, seed 1
   pass  test modes, seed 2

The target sends the four-state and clock-controller simulations' output
to /dev/null, so they were run again by hand in the same checkout after
the make had ended: ``PASS: control outputs known after reset, first
read answered`` and ``CLOCK CONTROLLER PASS (48 captures)``, both with
status 0. ``make sync-check`` came after ffee50e; the script of commit
58ef95b on this run's netlist: ``check_sync_first_stage: PASS, 45 first
stages``.

The clock report's misses stand in signoff/pending (clock_insertion,
clock_skew).
