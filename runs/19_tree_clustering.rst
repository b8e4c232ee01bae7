===============================================
Run 19: where the clk_link latency goes
===============================================

.. sectnum::

Purpose
=======

Run 18's final database misses the clock limits of the specification on
clk_link: insertion 411.4 ps against 350 and skew 108.4 ps against 80
(``make clock-report``, extracted wires, SS). This run reads where the
latency goes on that database, and tries the tree builder's clustering
settings on run 18's placed and stitched database (``3_scan_stitch.odb``,
commit ffee50e), judged at the clock-tree stage (trials A, B, E and G). No flow file changed: each
trial ran ``flow/cts.tcl`` with one edit, in a scratch folder, at two
threads, beside other runs. None of the trials went further than the
clock-tree stage.

Run 18's routed clk_link tree
=============================

Arrival of the rising edge at every clk_link sink of run 18's
``6_final.odb``, timed in func at SS on the SPEF that ``flow/views.tcl``
extracts (19,420 sinks, the port buffer's six controller flops included):

.. code-block:: text

   clk_link 19420 min 21.2 p1 310.7 p50 327.8 p99 388.0 max 411.4
      BUFx8  (leaf buffers)  10615 sinks  min 303.1  median 321.5  max 372.5
      ICGx4  (gate copies)    8799 sinks  min 314.9  median 337.6  max 411.4
   sinks later than 350 ps: 2,438; 1,155 of them behind the gate copies of
   u_host_port.u_w_fifo, 539 behind those of u_flit_tx's entries, 298 on
   leaf buffers of u_trace_pipe's first stage

The clock path to the latest sink (``report_checks -format
full_clock_expanded``), in ps:

.. code-block:: text

   clk_link (in)                         3.1
   clk_link_port_buffer  BUFx12f        17.6
   u_link_clock.u_fast_gate  AND2x2     33.2
   u_link_clock.u_root  OR2x6           56.9
   clkbuf_0_link_clock ... clkbuf_5_25_0_link_clock  (5 levels)   235.2
   clkbuf_leaf_200_link_clock  BUFx8   262.3   (27.4 fF, 2 loads)
   wire to the balance buffer          295.0   (slew 114 ps)
   clock_balance_169_buffer  BUFx4     330.0
   u_flit_tx.g_entry[3].u_gate.u_gate_clone_20  ICGx4   355.0
   u_flit_tx.g_entry[3].entry[287] CLK  357.8   (capture edge: 1357.8)

(the capture side of a setup path ending at that flop, so with the
constraints' early derate of 0.95 on cells and wires; the clock report
reads the late arrival, with 1.05, which is 411.4 ps at this flop.)

Findings, read from the tree builder's log (``4_cts.log``, CTS-0011 and
CTS-0029) and the paths above:

- The tree builder takes the 685 clock-gate copies of clk_link for macro
  sinks ("Clock net link_clock for macros has 685 sinks") and builds them
  a tree of their own beside the register tree (``link_clock_regs``, 10,602
  sinks). The macro clustering settings of ``flow/cts.tcl`` (2 sinks within
  30 um, meant for the fakeram clock pins, which are off the tree builder)
  therefore shape the gate tree: 346 leaf buffers with two gates each, some
  of them far apart.
- Both register-tree paths read (a tracker flop and a u_w_fifo flop's
  launch side) pass eight BUFx12f levels and a BUFx8 leaf below the
  root; the root's output is at 67 ps (port buffer and controller) and
  the first tree buffer's input at 88 ps.
- A balance buffer stands at its gate's clock pin, so the wire from the
  leaf buffer to the gate stays driven by the leaf buffer; on routed wires
  some of these wires made the gate late instead of early.

Trials at the clock-tree stage
==============================

``make clock-report`` on each trial's ``4_cts.odb`` (placement
parasitics) and the clock-tree stage's own figures; run 18's stage from
its record:

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - clk_link sinks (ps)
     - clk_link skew (ps)
     - clk_host skew (ps)
     - Balance bufs
     - Hold bufs
     - WNS (ns)
     - TNS (ns)
     - Area (um2)
   * - 18
     - macro 2 / 30 um, sinks automatic
     - 317.8-396.7
     - 78.9
     - 46.6
     - 818
     - 3,631
     - -0.074
     - -19.3
     - 35,451
   * - A
     - macro 8 / 40 um, sinks automatic
     - 320.2-394.9
     - 74.7
     - 46.6
     - 1,046
     - 4,655
     - -0.068
     - -17.1
     - 35,426
   * - B
     - macro 8 / 40 um, sinks 30 / 60 um
     - 277.7-380.0
     - 102.3
     - 80.9
     - 918
     - 833
     - -0.035
     - -4.5
     - 35,127
   * - E
     - macro 8 / 40 um, sinks 30 / 50 um
     - 278.2-387.5
     - 109.2
     - 80.9
     - 908
     - 835
     - -0.035
     - -3.8
     - 35,118
   * - G
     - run 18's, leaf buffer BUFx12f
     - 297.1-425.6
     - 128.5
     - 47.2
     - 827
     - 5,267
     - -0.039
     - -4.7
     - 35,521

Reading:

- Larger gate clusters (A) make the gate tree shallower, so that its gates
  arrive early and the balancing adds 228 more buffers; skew drops by
  4 ps and insertion by 2 ps. The hold buffers rise by 1,024.
- A fixed sink clustering of 30 (B, E) takes the register tree to 355
  leaf clusters from 1,331, and cuts the hold buffers from 3,631 to 833
  and the setup TNS at the stage from -19.3 to -4.5 ns; but the tree
  builder then clusters without its buffer-capacitance rule (CTS-0090 is
  no longer printed) and the earliest sinks come 40 ps sooner, so skew
  rises past the limit in both fast domains.
- A stronger leaf buffer (G, ``-sink_clustering_buffer BUFx12f``, run
  after the others, on one thread) halves the register tree's leaf
  clusters (639 from 1,331) but leaves its median where it was (340.5 ps
  at the balancing) and takes the latest gated flops to 425.6 ps; it was
  tried because trial B's latest path spent 81 ps in a BUFx8 leaf driving
  30 flops.
- No trial comes near the insertion limit: the latest sinks stay at 380
  to 426 ps on placement parasitics (u_trace_pipe's first stage in A, B
  and E). Meeting 350 ps is likely to need fewer levels between the
  root and the leaves (a trunk that the flow places from the root to the
  sink region's centre, with the tree builder given the tap nets) rather
  than other clustering; this has not been tried.

Decision
========

No setting changes in the flow: none of the trials meets the clock
limits better than run 18 on both skew and insertion. Trial B's hold and
setup figures suggest that much of run 18's hold repair answers skew
between leaf clusters; this was not traced path by path.
