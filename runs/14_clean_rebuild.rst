====================================================
Run 14: a clean rebuild through the whole sign-off
====================================================

.. sectnum::

Purpose
=======

Every earlier build was made stage by stage over several sessions. Run 14
rebuilt the block from an empty build folder on a new machine, eight
threads a stage, with three changes made for it:

- **RTL register names.** Sign-off's ``rtl`` check in run 13a paired 106
  registers wrongly or not at all. Synthesis had merged the tracker's
  unpacked arrays ``entry_prev_q`` and ``entry_older_write_q`` (24 entries
  of 5 bits) into memories of three 40-bit words, so their registers came
  out as ``entry_prev_q[0..2][0..39]``. The two arrays are now packed
  (commit c06b9fe, a declaration change named in its message as the RTL
  freeze asks) and synthesis gives ``entry_prev_q[0..119]``, one flat
  name a bit, as the RTL does. The bench passed all twelve runs after the
  change.
- **Clock nets on a wide rule.** Every net inside the three trees, from
  each root gate to the nets that feed the leaf buffers, is on the rule
  of double width and spacing on M4 to M7; before, only the top three
  levels were. Run 12c's routed clk_link sinks had come 20 to 90 ps
  later than placement parasitics gave, on long narrow branches.
- **A final stage without the eco.** ``ECO=0`` takes the routed database
  straight to fill and GDS, for a run with no time for the eco stage's
  repair and routing.

Synthesis and placement
=======================

Synthesis took 3 min 21 s. Global placement took
most of the placement stage's 42 minutes, its routability passes raising
the main region's target density from 0.60 to 0.93 over 30 rounds.

.. code-block:: text

   3_place  worst slack max -110.77   tns max -2721.91
            Design area 33819 um^2 58% utilization.
   Worst endpoint u_tracker.pick_line_q[16], from u_tracker.in_valid_q through
   the oldest-first pick over 24 entries: 26 cells, 1,048 ps of 938.

Earlier placements of the same RTL but for the two declarations reached
-0.004 ns (run 08) and -0.039 ns at global route (run 12c). The pick path
does not pass through the two arrays that changed. Both netlists, the one
of this run and one synthesised from the RTL before the change, were
timed without wires at SS (OpenSTA, functional constraints, ideal
clocks): the worst pick path took 685.5 ps against 673.9 ps, and the cell
area was 30,452.8 against 30,449.3 um2. Synthesis thus lost 12 ps on this
path; the rest of the 70 ps came with this placement, and this run did
not look further into why.

Clock tree: two settings from one placement
===========================================

The clock-tree stage ran twice from the same stitched database, once as
committed (trees on the three root nets, ``-clk_nets``) and once with
``CTS_ROOT_NETS=0`` (the tree builder finds the roots and buffers the
gated nets too). ``make clock-report`` on each, placement parasitics, SS,
func mode:

.. code-block:: text

   root nets (kept)
     func clk_link: 19414 sinks from 298.1 to 398.1 ps
     func clk_host: 3381 sinks from 239.8 to 337.2 ps
     SLVT share 7.2 %, utilisation 60.3 %, 7,668 hold buffers
     worst slack max -142.82  tns max -13992.22  worst slack min 3.18
   CTS_ROOT_NETS=0
     func clk_link: 19414 sinks from 334.0 to 443.3 ps
     func clk_host: 3381 sinks from 274.2 to 363.8 ps
     SLVT share 9.5 %, utilisation 61.6 %, 8,154 hold buffers
     worst slack max -145.47  tns max -22082.29  worst slack min 4.40

The root-net trees are earlier by 36 to 45 ps, with less skew on clk_link
(100.0 against 109.3 ps) and more on clk_host (97.4 against 89.6 ps), and
need fewer hold buffers, so they stay. Both miss the insertion and skew
limits. 295 nets went on the wide rule (1,299 with the gated nets
buffered).

Global route
============

A first global route with 20 congestion passes was stopped after nine of
them, about 1.3 minutes each, since the two incremental routes of the
repair step would each have repeated them. The stage then ran with five
passes (``ROUTE_ALLOW_OVERFLOW=1 ROUTE_CONGESTION_ITERATIONS=5``, eight
threads, 28 minutes, 10 of them pin access):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              930273        402075           43.22%             2 /  0 / 56
   M4             1213876        499804           41.17%             5 /  0 / 185
   M6             1246959        547429           43.90%             4 /  0 / 201
   Total          7624778       2691782           35.30%            11 / 11 / 502
   route: global route leaves 312 congested gcells; detailed route goes on (ROUTE_ALLOW_OVERFLOW)

The congested gcells gather where they did in run 12c, at the upper
outer corners of the completion store pair, where the 7.2 um strip
between the store and the data field meets the edges of the data macros
above: x 170 to 190 um, y 50 to 70 um, holds 271 of the 498 overflow
units (horizontal, on M4 and M6) and x 100 to 110 um, y 50 to 70 um,
another 125. The east store macro's edge (178.67 um) and the data macro's
edge above it (178.74 um) line up, and so do the west store macro's edge
(102.17 um) and the data macro's (102.04 um).

Repair on global-route parasitics made setup worse, not better:

.. code-block:: text

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
     0* | ... | -192.717 |   -20228.8 |   -55390.5 |   1214 | u_tracker.pick_line_q\[32\]$_DFF_P_/D
    50* | ... | -245.327 |   -26431.5 |   -61220.0 |   1214 | u_tracker.pick_line_q\[32\]$_DFF_P_/D
  final | ... | -245.404 |   -25661.4 |   -52591.5 |   1164 | u_tracker.pick_line_q\[32\]$_DFF_P_/D
   after the second incremental route:
   worst slack max -281.76   tns max -45625.87   worst slack min -18.79   tns min -501.67

The worst path, ``u_tracker.in_valid_q`` to ``u_tracker.pick_line_q[6]``,
runs 1,201 ps from clock pin to D pin through 27 cells, of which an
AOI221x1 driving 14.8 fF (242 ps of slew, 108 ps) and an OAI21x1 driving
10.9 fF (121 ps, 128 ps) are the slowest: the pick logic is spread over
the tracker's area and its repair did not size these cells up. The host
write-data outputs (``u_w_out.out_data``, from ``host_wready``) and the
host read FIFO's clock-gate enables miss by up to 50 ps.

Detailed route, stopped
=======================

Detailed routing started on that database with fourteen threads and
twenty passes (``DROUTE_END_ITER=20``), so that the whole sign-off could
follow in the same session:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 53061 violations.
   [INFO DRT-0199]   Number of violations = 66238.
   [INFO DRT-0267] cpu time = 06:45:23, elapsed time = 00:30:30, memory = 20626.41 (MB), peak = 21754.49 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 20% with 66238 violations.
       elapsed time = 00:07:49, memory = 22031.77 (MB).

Run 12c's first pass had left 40,490 violations. At 40 minutes for the
second pass, twenty passes would not have ended in time for a sign-off
run, and the database missed setup by 0.28 ns before routing, so the
route was stopped and no GDS was made from this run.

Logic checks on the clock-tree database
=======================================

With no routed database, sign-off's logic checks were run on run 14's
clock-tree database, through a copy of the configuration (not committed)
whose ``files.odb`` named ``build/flow/4_cts.odb``, from a checkout of
commit cfaa178: ``signoff run ... --only rtl,equiv,structure,crossings``.
All four passed. The ``rtl`` check now pairs every register:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  crossings    14 of 14 items passed, 230 s
   PASS  rtl          7 of 7 items passed, 883 s
     registers: 22767 of 22996 registers' next states proved equal to the RTL
     random: 0 differences from the RTL in 64 random runs of 20000 cycles
     note: not a full proof: 229 of 72673 compare points rest on 20000 random
           cycles (u_flit_rx.u_crc.g_bit[0].g_group[0].sum, ...)

This is not the whole run that the ``rtl`` row of the open items asks
for, which needs the final database; the row stays until one passes.

A try at the constraint audit on the same database (``--only
sdc,constrained,exceptions,clocks``) could not run there: the audit
extracts parasitics and found no routed net.
