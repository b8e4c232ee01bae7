=================================================
Run 23: the pick's age mask through global route
=================================================

.. sectnum::

Purpose
=======

Run 23 takes the tracker change of commit 50654b5 (the pick's age mask
kept as a register, for run 18's setup miss from ``u_tracker.release_q`` to
``pick_line_q``) through the flow, with the other changes since run 18:
the shift constraints without the false path on the synchronisers'
first-stage SI pins and ``delay_sync_first_stages`` at global route
(58ef95b), layer capacitance fitted to run 18's extraction for the
global-route estimates (d4ce5c5), and the eco stage's padding and
restarts (86fe246, c2b4873). It was started as ``make scan-stitch
THREADS=14`` and then ``make signoff THREADS=14`` from run 18's build, so
every stage ran again from synthesis. Other runs shared the machine: the
clock-tree trials of run 21, the eco stage on run 18's routed database
(run 22) and two helpers' builds, so stage times are longer than run 20's.

The run stopped at global route. Detailed routing, the eco stage and
sign-off did not run.

Stages
======

The table compares each stage with run 18 (or run 20, the same layout).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Run 18 / 20
     - Run 23
   * - synthesis
     - cells
     - 86,859
     - 86,293
   * - global placement
     - routability inflation
     - +32.0%
     - +49.3%
   * - global placement
     - WNS, ideal clocks (ps)
     - -127.1
     - -207.2
   * - placement
     - WNS / TNS (ns)
     - -0.017 / -0.062
     - -0.027 / -0.10
   * - clock tree
     - clk_link sinks, skew (ps)
     - 317.8-396.7, 78.9
     - 299.0-378.5, 79.5
   * - clock tree
     - clk_host sinks, skew (ps)
     - 291.8-338.5, 46.6
     - 284.1-362.6, 78.6
   * - clock tree
     - balance buffers, HB cells in the database
     - 818, 8,063
     - 1,023, 8,023
   * - clock tree
     - WNS / TNS (ns), hold (ps)
     - -0.074 / -19.3, +4.4
     - -0.037 / -4.5, +3.5
   * - clock tree
     - worst path into ``pick_line_q`` (ps)
     - -48.3, from ``pick_index_q``
     - -36.6, from ``entry_phase_q``
   * - global route, 50 passes
     - overflow
     - none after 11 passes
     - not removed after 26 passes (66 min), stopped
   * - global route, 15 passes
     - overflow
     - --
     - 71 on 64 gcells

Clock-tree figures are ``make clock-report`` on ``4_cts.odb`` (func, SS,
placement parasitics) and the stage's log. The stage's RSZ-0032 count of
hold buffers is that of its last pass only (3,631 in run 18), so the table
counts HB cells in the database.

Setup on the tracker's pick
===========================

At the clock-tree stage, every one of the 34 ``pick_line_q`` endpoints
improved, and ``release_q`` no longer starts the worst path:

.. code-block:: text

   run 18  u_tracker.pick_line_q[5]  -48.3 ps  from u_tracker.pick_index_q[2]
   run 23  u_tracker.pick_line_q[6]  -36.6 ps  from u_tracker.entry_phase_q[10][2]

The remaining path runs from an entry's phase through the lookup and
engine candidate vectors into the same oldest-first selection and the
34-bit AND-OR of the entry lines. In run 18 the sign-off slack on this path
was 15 ps below the clock-tree stage's, so about -0.05 ns is to be expected
at sign-off without further change.

Global route
============

With the Makefile's default of 50 congestion passes and no overflow
allowed, global routing had not removed the overflow after 26 extra passes
and 66 minutes, each pass slower than the last, and the run was stopped.
The same stage with 15 passes and overflow allowed (run 18's settings,
``ROUTE_ALLOW_OVERFLOW=1 ROUTE_CONGESTION_ITERATIONS=15``, in a scratch
folder) finished global routing in 27 minutes with this overflow:

.. code-block:: text

   Layer   Usage   Overflow (H / V / total)
   M2      49.4%   2 / 0 / 11
   M3      52.1%   0 / 1 /  3
   M4      46.8%   2 / 0 / 18
   M5      33.1%   0 / 1 /  1
   M6      37.6%   2 / 0 / 35
   M7       9.8%   0 / 1 /  3
   Total   37.4%   6 / 3 / 71   (64 congested gcells)

Of the 64 congested gcells, 46 lie at x = 177 to 179 um, y = 51 to 67 um,
the pin edge of the completion store's macros, where a gcell holds 8
horizontal tracks and the completion store's read and write data are among
the nets. The other 18 are one track over, at x = 101 to 103 um (another
macro edge) and along y = 107.7 and 162.5 um.

The stage's slew repair then ran for over 40 minutes without finishing its
first pass. A stack sample showed each repeater's parasitics being brought
up to date by an incremental global route (``updateDirtyRoutes``,
``FastRouteCore::getOverflow2Dmaze``), which checks the congestion again
every time; with no overflow (run 20) the same repair took a few minutes.
The run was stopped there.

Findings
========

- The mask register helps the pick's setup at the clock-tree stage
  (-48.3 to -36.6 ps), but does not remove the miss.
- Global placement of the new netlist predicted more congestion (its
  routability inflation rose from 32% to 49%), and global routing did not
  converge where run 20's did after 11 passes. The hold cells are no more
  numerous than in run 18; the overflow sits at the completion store's pin
  edge, where run 16 also found it.
- In the window x = 170 to 186 um, y = 45 to 75 um at the store's pin
  edge, run 23's placement holds 114.9 um2 of cells (697 cells, 111 of
  them from ``u_flit_rx`` and 35 from ``u_host_port``), against 73.4 um2 in
  run 18's (723 cells, none from ``u_flit_rx`` among the most numerous), so
  the placer moved receive logic into the store's pin channel.
- Global-route repair must start without overflow: with overflow left,
  every repeater costs an incremental congestion pass.

Placement trial at the store's corners
======================================

A trial of ``flow/macros.tcl`` (not merged) added soft blockages from the
completion store's top corners up to the data field, to keep the corridor
at the store's pin edge light. At 8 um either side of each corner, global
placement stopped on GPL-0301: the placer counts every blockage against
each trace fence as well, and trace_stage1 came to 109.7%. At 4 um either
side it ran, but its routability passes found the same weighted congestion
as run 23 (1.14 to 1.15 after 24 passes, against 1.14 after 21 in run 23
and 1.19 after 9 in run 20), and it was stopped at iteration 5,490 for
time, before the routability loop ended and before global routing. The
trial does not show whether the corners' blockages remove the overflow.

Not run: detailed routing, the eco stage, final database, views and
sign-off of this netlist, so none of the figures above is a sign-off
figure, and run 18 remains the last whole sign-off run.
