=========================================================
Run 16: a wider gap between the completion store and field
=========================================================

.. sectnum::

Purpose
=======

Run 15a left overflow 336 on 225 gcells after five global-route passes.
Run 16 rebuilt the block with one floorplan change that follows from where
that overflow stood, on run 15a's synthesised netlist (the RTL of commit
2e2b97d) and the frozen outline (commit e5826c3), from the floorplan stage
on, seven threads, with ``ROUTE_ALLOW_OVERFLOW=1
ROUTE_CONGESTION_ITERATIONS=15``. A second variant (run 16b) also
narrowed both trace columns from 14 to 10 um, which widens the centre of
the data field by 8 um; its global placement stopped on a divergence and
it was not run again:

.. code-block:: text

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.

Diagnosis
=========

Run 15a's congestion report, summed over 10 um squares, put 235 of its
320 units of horizontal overflow in four squares at x 100 to 110 and
170 to 180 um, y 50 to 80 um: the top corners of the completion store
pair. The store pair is 76.5 um wide and the centre of the data field,
between the inner macros of slices 1 and 2, is 77.4 um wide, so each of
the store's top corners stands under a data macro's bottom corner, 7.2 um
below it. Over a macro only M6 runs horizontally. Every net between the
centre of the core and its south-west or south-east quarter that does not
take M6 over a macro passes through one of these two 7.2 um gaps. In run
15a's placement, 472 nets with all pins below the field crossed the line
x = 102.3 um and 902 crossed x = 179.2 um.

The gap over the field, under the retry pair, carried little: three
units of overflow in run 15a.

Fix
===

``flow/macros.tcl`` (commit 0fa0ff3) puts the data field two macro
pitches (4.32 um) above the core's centre line, and anchors the store pair
7.5 um above the core's south edge and the retry pair 7.5 um under its
north edge, where they were. The gap under the field grows from 7.2 to
11.5 um, and the gap over it shrinks from 8.9 to 4.6 um:

.. code-block:: text

   completion store   x 102.17 to 135.42 and 145.42 to 178.67   y   8.64 to  55.44
   data field         x  15.12 to 265.66                        y  66.96 to 150.96
   retry pair         x 189.22 to 222.47 and 232.47 to 265.72   y 155.52 to 202.32

Results
=======

Global routing ended without overflow after nine of its congestion
passes, and the incremental routes after repair left none either:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 9/15
   [INFO GRT-0096] Final congestion report:
   Total          7629005       2559413           33.55%             0 /  0 /  0
   route: global route without overflow

The table compares the two runs, each stage's slack at SS in functional
mode on that stage's parasitics.

.. table:: Run 15a against run 16

   =======================  ==============  ==============
   Figure                   Run 15a         Run 16
   =======================  ==============  ==============
   Placement WNS, TNS       -0.016, -0.10   -0.017, -0.06
   Clock tree WNS, TNS      -0.049, -2.0    -0.026, -1.2
   Clock tree hold          +0.004          +0.005
   Global route WNS, TNS    -0.097, -3.5    -0.058, -1.8
   Global route hold        -0.018          -0.018
   Overflow (gcells)        336 (225)       0
   Wire length (um)         1,757,055       1,698,904
   Area after the tree      35,409 um2      35,324 um2
   =======================  ==============  ==============

``make clock-report`` on the clock-tree database (placement parasitics):

.. code-block:: text

        func clk_link: 19414 sinks from 282.5 to 396.7 ps, latest u_host_port.u_w_fifo.g_slot\[2\].slot_data\[173\]$_DFF_P_
   FAIL func clk_link insertion               396.7 ps (limit 350)
   FAIL func clk_link skew                    114.2 ps (limit 80)
        func clk_host: 3381 sinks from 220.9 to 338.5 ps, latest u_host_port.u_ar_out.out_data\[0\]$_DFFE_PP_
   PASS func clk_host insertion               338.5 ps (limit 350)
   FAIL func clk_host skew                    117.6 ps (limit 80)
   PASS SLVT share of 105518 cells              7.2 % (limit 25)
   PASS utilisation                            60.2 % (limit 70)

On run 15a's clock-tree database, the clk_host flops behind the clock-gate
copies arrived at 217.9 to 271.4 ps and those on the tree's own buffers at
301.5 to 396.1 ps. The tree builder hangs each gate copy high in the tree,
so its flops come early; this is not yet addressed.

Detailed routing
================

Detailed routing of run 16's global route, fourteen threads and the
default 64 passes, cut its violations quickly at first and then by about
5% a pass, at about six minutes a pass. Run 12c, which had overflow left
after global route, had come down to 425 after its fourth pass and to 46
after its seventeenth. The router's counts after each pass:

.. code-block:: text

   pass    1       2      3      4      5      6      7      8      9    10   11   12   13   14
   count   59,701  11,718 9,832  2,860  1,945  1,583  1,336  1,118  1,018 928  831  740  700  668

At that rate the 64 passes would have ended about five hours later, past
the time left for fill, GDS and sign-off, so the run was stopped during
its fifteenth pass, after 2 h 53 min. The router writes nothing until it
ends, so neither the database nor the list of violations of that run
exists. The route was started again from the same global route with
``DROUTE_END_ITER=4``, which ends after the passes that remove most
violations and writes the violation report that the next change needs.

The second route ran five passes (0 to 4) in 1 h 55 min, with the same
counts as the first, and ended with 1,945 violations and no antenna
violation. Its report, summed by rule and layer:

.. code-block:: text

   Rect Only       M4   1,272      Metal Spacing   M4   38
   Rect Only       M5     512      Rect Only       M6   18
   Lef58EolKeepOut M2      15      Metal Spacing   M5   13
   others                  77

1,766 of the 1,802 rect-only violations lie on clock nets
(``clknet_*``, ``host_clock``), which are the tree's inner nets on the
``clock_trunk`` rule of double width and spacing; without them 143
violations would be left. The nets with the most violations were
``clknet_7_76_0_link_clock_regs`` (32) and
``clknet_7_101_0_link_clock_regs`` (30). Run 12c, which routed down to one
violation, had the wide rule only on the top three levels of its trees.

Fix for the next run
====================

``flow/cts.tcl`` keeps double spacing on every layer of the rule, and
double width on M6 and M7 only. M4 and M5 take the default width. The
next run has to show that the rect-only violations are gone and what the
narrower wire on M4 and M5 costs in insertion delay. Run 16's routed
database went on without the eco stage (``ECO=0``) to fill and GDS.

Sign-off on the final database
==============================

Run 16's routed database went through the final stage and GDS with
``ECO=0``. Sign-off was run on it in three parts with ``--only``, so
none of them is a whole run, and the constraint audit, the function
checks and the logic checks were not run. The tool's lines, cut short:

.. code-block:: text

   OPEN  slack       setup/func/SS: -0.09404 ns, u_tracker.entry_valid_q[10] to u_tracker.pick_prev_q[3]; 260 of 48961 endpoints miss
                     output_setup/func/SS: -0.029897 ns, u_host_port.u_w_out.out_data[206] to host_wdata[205]; 22 of 1470
                     hold/func/FF: -0.040812 ns, u_flit_tx.g_entry[1].entry[372] to u_flit_tx.stage_a_payload[372]; 748 of 48957
                     hold/shift/SS: -0.075943 ns, scan_in[9] to u_tracker.rsp_data[426]/SI; 13 of 25976
                     removal/shift/FF: -0.042732 ns, u_host_port.holding to u_host_port.u_host_reset_link.sync_n/RESETN; 2 of 2
   OPEN  electrical  slew/func/SS: 459 pins over; worst _083082_/A2 0.4123 ns (at most 0.32)
                     capacitance/func/SS: 2 pins over; worst _099308_/Y 24.43 fF (at most 23.04); port_buffers passed
   PASS  parasitics, corners, placement, macros, power (117.2 mW)
   FAIL  grid        4 supply pins are on no net of their kind: clk_link_port_buffer/VDD, clk_link_port_buffer/VSS, ...
   OPEN  ir          the current of clk_link_port_buffer, clk_host_port_buffer cannot be counted
   OPEN  routing     3 of 30 items passed
   FAIL  drc         rule/M4.AUX.3: 240 of 'M4 may not bend'
                     rule/M4.W.3: 490 of 'M4 vertical width may not be an even integer multiple of its minimum width'
                     rule/M5.AUX.3: 84 of 'M5 may not bend'
   FAIL  lvs         8 shorts, among them clock nets of clk_link

The deck's width rule on M4 confirms the router's count: double-width
wire on M4 is not legal in the kit, so the change to ``flow/cts.tcl``
above is needed whatever the router's run time. The port buffers' supply
pins are tied where ``flow/cts.tcl`` makes them since commit 3380f3b.
Setup misses by less than run 13a did (-0.204 ns) without any repair on
extracted parasitics. Neither change has been through the flow yet.
