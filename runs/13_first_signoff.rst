=====================================================
Run 13: first whole sign-off, and what it sent back
=====================================================

.. sectnum::

Purpose
=======

Run 12c reached a GDS with the first-look settings
(``ROUTE_ALLOW_OVERFLOW=1 ROUTE_CONGESTION_ITERATIONS=10 ROUTE_REPAIR=0``,
eight threads, flow of commit d4e5d81). Run 13a put that database through a
whole ``signoff run signoff/muang_cxl.toml --record -j 8`` (signoff 1.6d)
and worked on its misses: the configuration, the power grid, the ports'
buffers and the clock tree in the flow, and repair on the routed database in
a new eco stage. Run 13b rebuilt the design from the grid stage with the
changed flow (commit e293b87), up to global route.

Run 13a: the whole sign-off run on run 12c
==========================================

The run took 88 minutes. Lock, design, size, placement, grid, bench,
coverage, mutants, macros and goals passed. Equivalence with the
synthesised netlist, gatesim, antenna, power, DRC, LVS, corners and
parasitics passed too, and failed only because ``signoff/pending`` still
held rows for them. The misses, with the tool's own lines cut short:

.. code-block:: text

   OPEN  rtl        106 of 22891 registers' next states differ from the RTL: u_tracker.entry_older_write_q[1][0], ...
   OPEN  structure  2 latches not listed under [[allow]]: u_host_clock.u_test_latch, u_link_clock.u_test_latch
                    2 unread inputs not listed under [[allow]]: host_bresp[0], host_rresp[0]
   FAIL  crossings  8570 crossings with no [[crossing]] entry: ... (clk_link) to scan_out[12] (clk_test), ...
                    synchroniser/u_host_port.u_ar_fifo.write_gray: ... read_binary[3] ...: matches no crossing
                    qualified/u_host_port.u_ar_fifo.g_word[*].word_data: ... matches no crossing
   OPEN  ir         drop/VDD: 7.416 % (at most 3), 51.9 mV at clkbuf_7_11_0_link_clock_regs (77.922, 103.95)
                    drop/VSS: 9.2041 % (at most 3), 64.4 mV at clkbuf_leaf_1002_link_clock_regs (273.942, 96.66)
   OPEN  electrical slew/func/SS: 1891 pins over; worst _134290_/A 1.335 ns (at most 0.32)
                    capacitance/func/SS: 9 pins over; worst u_tracker.u_line_cache.slice_q[3][110]$_DFF_P_/QN 53.69 fF
                    port_buffers: 2 ports meet logic with no buffer or pad between: clk_host, clk_link
   OPEN  slack      setup/func/SS: -0.20416 ns, u_flit_rx.queue_head[5] to u_flit_rx.head_line[33]; 1184 of 48606 endpoints
                    hold/func/FF: -0.045583 ns, u_tracker.in_data_q[151] to ...g_beat[0].u_store.u_macro/wd_in[151]; 1576 endpoints
                    hold/shift/SS: -0.04281 ns, scan_in[12] to u_tracker.rd_in_data_q[99]/SI; 16 endpoints
   OPEN  routing    rules/Metal_Spacing/M2: 1, u_tracker.u_line_cache.g_way[0].g_slice[2].u_data.u_macro and net21162 at 178.733 66.339 um
   ERROR sdc, constrained, exceptions, clocks
                    run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   figures: power_mw=116.96 wire_length_um=1.5665e+06 drc_violations=0 setup_slack_ns=-0.20416 hold_slack_ns=-0.045583

Diagnosis and fixes
===================

**Configuration.** The crossing entries were written before the RTL
freeze and named FIFO words that are now ``g_slot[*].slot_data`` and a
reset synchroniser now called ``u_link_port_reset``; synthesis also shares
the top pointer bit of the aw and b FIFOs (not of the others) between the
binary and Gray registers. The chain ends reach ``scan_out``, timed on
clk_test, in func and capture mode, where nothing samples them: they get an
entry of scheme ``other`` ahead of the rest. The test-select latches and
the unread response bits are listed under ``[[allow]]`` with their reasons,
and ``patience = 8`` gives the constraint audit, which was still tracing
the input ports bit by bit after an hour, more time. A run of ``--only
crossings,structure`` on the same database then passed crossings (14 of 14
items) and every structure item.

**Static drop.** The analysis reported an average drop of 41.8 mV on VDD
for a total power of 117 mW: the drop lies in the mesh between the bumps'
feed points, not near the cells. The grid was redrawn on run 12c's routed
database with other M8 and M9 straps and analysed as sign-off analyses it
(its own script, power figures and feed points, each source moved onto the
nearest strap of its net). Redrawing the old grid gave the same figures,
and the same number of shapes on every layer and cut layer.

.. table:: Static drop with other meshes on run 12c's database

   =====  ==========================  =========  =========
   Grid   M8 and M9 straps            VDD        VSS
   =====  ==========================  =========  =========
   A      1.6 um, 25 um pitch (old)   7.42%      9.20%
   D      2.0 um, 10 um pitch         2.42%      3.80%
   E      2.0 um, 6 um pitch          1.63%      2.00%
   B      2.0 um, 5 um pitch          1.33%      2.11%
   =====  ==========================  =========  =========

M8 allows at most 2.0 um, and straps that wide need 1.0 um of spacing
(grid B's 0.5 um breaks that rule), so grid E went into ``flow/grid.tcl``.
No signal uses M8 or M9, and the final stage draws the grid again, so a
later change of the mesh needs no new placement or routing.

**Slew.** The 1.3 ns slews are on ``test_mode``'s logic: the functional
constraints hold ``test_mode`` at 0, repair took its nets for constants, and
one inverter drove them across the die. The other slew misses are nets that
routing made longer, with no repair after routing. ``repair_design_all``
(flow/repair.tcl) repairs with ``test_mode`` free.

**Port buffers.** The clock stage took every buffer out between
``clk_link`` and ``clk_host`` and their controllers. One BUFx12f beside
each port now drives the whole controller.

**Setup and hold.** The new eco stage times the routed database on
parasitics extracted as sign-off extracts them (its figures before repair
equalled sign-off's: -204.16 ps, 1,891 slew and 9 capacitance violations),
repairs slew, setup and hold, legalises only new and resized cells and
routes only the changed nets. The first eco run gave:

.. code-block:: text

   eco: routed, before repair    worst slack max -204.16  worst slack min -48.29
   [INFO RSZ-0038] Inserted 439 buffers in 549 nets.            (repair_design_all)
       final | 16 | 841 | 144 | 6 | 79 | +0.1% | -20.599 | -1815.4 | -259.1 | 46 | u_host_port.u_w_out.out_data[94]
   [INFO RSZ-0046] Found 3623 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 972 hold buffers.
   eco: 5373 cells new, resized or moved; 6142 routed nets to route again

It then routed the whole design globally again to give the unwired nets
their guides, and detailed routing reported 2,130,602 violations at 30% of
its first pass with 28 GB in use, so it was stopped; the repaired database
was lost with it. A trial on run 12c's routed database with 200 nets'
wires taken out (trial T1) showed that incremental global routing
(``global_route -start_incremental`` then ``-end_incremental``) works on a
database read from disk once the wires are gone, and its detailed route
had 118 violations at 30% of the first pass; pin access alone took 19
minutes at four threads. The eco stage is now two stages: ``eco.tcl``
repairs and saves ``5_3_eco_repaired.odb``, and ``eco_route.tcl`` routes
the changed nets that way.

**Clock tree.** Reading the latest clk_link path of run 12c's tree showed
three balancing buffers (delaybuf_43 to 45) and clkbuf_regs_1, 100 ps
together, ahead of the register tree, which waited for two buffer levels
that the tree builder put below every gate copy. The latest sinks (the east
trace column) sat behind a 50 ps wire from the tree's seventh level. Trials
of the tree stage alone on run 12c's placement (latency at SS, placement
parasitics):

.. table:: clk_link sinks with other tree settings

   =====  =====================================================  ==========  ==========
   Trial  Setting                                                Earliest    Latest
                                                                 (ps)        (ps)
   =====  =====================================================  ==========  ==========
   12c    as built                                               332.6       421.9
   B      delay buffer derate 0.5                                332.1       410 to 420
   D      as B, sink clusters of 20 within 60 um                 323.5       410 to 420
   C      trees on the root nets only                            285.5       410 to 420
   F      as C, gate copies within 40 um                         256.2       372.8
   =====  =====================================================  ==========  ==========

Trials B, C and D were read as a histogram in 10 ps bins, so their latest
sink is given as its bin. The earliest sinks of C and F are data macros'
clock pins.

Trial F went into the flow for run 13b, for its lower insertion delay; its
spread is wider.

**The eco stage's routing.** ``eco.tcl`` was run again and saved
``5_3_eco_repaired.odb`` with the same repairs (-20.6 ps setup, 972 hold
buffers, 5,373 cells and 6,142 nets touched). ``eco_route.tcl`` then gave
the unwired nets guides incrementally without an error, but its detailed
route again climbed to millions of violations in the first pass and
crashed:

.. code-block:: text

    Completing 70% with 3387499 violations.
    Completing 100% with 5425639 violations.
    Error2: bp.y() >= ep.y()( 33309 179397 ) ( 33309 179397 )
    Error: checkConnectivity break, net host_rdata[195]
    rc=139

Trial T1 had not extracted parasitics; both eco runs had extracted them in
the session that saved the database for routing, and the zero-length
segments that the router complains about point at the wires that
extraction had walked. Extraction now runs in a session of its own on the
database as it is on disk, and the eco session reads its SPEF. Trial T2
repeated T1 with extraction in the same session first, and its detailed
route reached 2,401,332 violations at 30% of the first pass, where T1 had
118; it was stopped there. Trial T3 read run 12c's routed database,
extracted in a session of its own through the new ``extract_routed`` and
read the SPEF back:

.. code-block:: text

   eco: t3
   worst slack max -204.16
   worst slack min -48.29
   eco: 1891 slew and 9 capacitance violations

the same figures as sign-off's. The eco stage was then run again with
that change (commit 99836c5, four threads for repair, six for routing). Its
repair gave the same figures as before; its routing had no zero-length
segment, and the detailed router's first pass ended with 13,999 violations
where both earlier runs had passed five million:

.. code-block:: text

    Completing 100% with 12903 violations.
    [INFO DRT-0199]   Number of violations = 13999.
    [INFO DRT-0195] Start 1st optimization iteration.

That run was still in its later passes when this record was written, so
its end, and a sign-off run of its database, are open.

Own checks on run 12c's routed database
=======================================

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 214160 bits checked
        func clk_link: 19414 sinks from 354.1 to 513.4 ps, latest u_trace_pipe.stage1_data\[282\]$_DFF_P_
   FAIL func clk_link insertion               513.4 ps (limit 350)
   FAIL func clk_link skew                    159.3 ps (limit 80)
        func clk_host: 3381 sinks from 311.6 to 400.3 ps, latest u_host_port.u_w_out.skid_data\[20\]$_DFFE_PN_
   FAIL func clk_host insertion               400.3 ps (limit 350)
   FAIL func clk_host skew                     88.7 ps (limit 80)

Capture mode gives the same clock figures. On the extracted wires the tree
is 90 ps later than the clock-tree stage's estimate, and its spread nearly
doubles: the latest path loses 71 ps on the wire into the third level
(clkbuf_2_0_0, 28 ps estimated) and 114 ps into the east trace column's
leaf buffer (81 ps estimated). Clock nets route on M4 to M7 and only the
first three levels get the wide rule, so the long branches run on narrow,
resistive wire; the estimate on M5's resistance does not show that.

Run 13b: rebuild from the grid stage
====================================

Commit e293b87, eight threads, the same settings as run 12c. Synthesis,
floorplan, macros and pins were reused by content.

.. code-block:: text

   [INFO RSZ-0046] Found 7207 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5089 hold buffers.
   worst slack max -24.46
   worst slack min 4.42
   tns max -838.45
   Design area 35245 um^2 61% utilization.
        func clk_link: 19414 sinks from 271.2 to 387.5 ps, latest u_trace_pipe.stage1_data\[491\]$_DFF_P_
   FAIL func clk_link insertion               387.5 ps (limit 350)
   FAIL func clk_link skew                    116.3 ps (limit 80)
        func clk_host: 3381 sinks from 211.6 to 372.2 ps, latest u_host_port.u_w_out.out_data\[19\]$_DFFE_PP_
   FAIL func clk_host insertion               372.2 ps (limit 350)
   FAIL func clk_host skew                    160.6 ps (limit 80)
   PASS SLVT share of 104989 cells              6.4 % (limit 25)
   Total          7624204       2641840           34.65%            14 / 11 / 180
   route: global route leaves 100 congested gcells; detailed route goes on (ROUTE_ALLOW_OVERFLOW)

Global route with repair on its parasitics (``ROUTE_REPAIR`` left at 1):

.. code-block:: text

       0* |  0 |    0 |   0 | 0 | 0 | +0.0% | -168.955 | -9489.9 | -23920.5 | 504 | u_tracker.entry_error_q[15]
   [INFO RSZ-0038] Inserted 438 buffers in 261 nets.
    final |  4 | 1115 |  12 | 0 | 2 | +0.0% |  -65.592 | -2990.4 |  -5519.1 | 251 | host_wdata[200]
   worst slack max -64.54
   worst slack min -47.90

Against run 12c the tree stage left 2,400 fewer hold buffers and 15 ps
less setup miss, and clk_link's latest sink came 34 ps earlier, but both
domains now spread further than before, and clk_host, which met both limits
in run 12c, misses both. The trees on the root nets alone balance the gate
copies against the free flops no better than the stock tree did: that
setting is open for the next run, not settled. Global route left 100
congested gcells (overflow 180) against run 12c's 83 (156), with 2.3% less
wire.

What is open
============

Every miss stands in ``signoff/pending``. The eco stage's routing crashed,
so no database with the repairs, the new mesh or the port buffers has been
through sign-off. Run 13b was not taken past global route: its clock tree
spreads further than run 12c's, and its setup after global-route repair
(-0.066 ns) is worse than run 12d's (-0.043 ns). The clock tree misses its
insertion and skew limits in both settings tried. The ``rtl`` check pairs
106 registers of the tracker's unpacked arrays wrongly, because synthesis
numbers their bits by a flat index; gatesim runs the bench on the same
netlist and passes.
