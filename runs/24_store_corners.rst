===============================================
Run 24: global route at the store's top corners
===============================================

.. sectnum::

Purpose
=======

Run 23's netlist (the pick's age mask, commit 50654b5) did not get through
global routing: with 50 congestion passes the overflow was still there
after 26, and with 15 passes 71 overflow remained on 64 gcells, 46 of them
in the column x = 177 to 179 um at the east completion store macro's top
corner. Run 24 takes run 23's clock-tree database (``4_cts.odb``, not run
again) through global routing with changes to ``flow/route.tcl`` only.

Cause
=====

The completion store pair stands at the south centre with its pins east,
and the data field starts 11.5 um above it. Where a store macro's top
corner meets a data macro's bottom corner, that gap is the only way on
every layer from the core's centre to its south-east and south-west. Over
the macros only M6 runs horizontally (M1 to M4 are blocked), so every
horizontal net there changes layer at the macro edges. Run 23's placement
put 492 cells (84 um2, ``u_flit_rx`` logic among them) in the 18 um of that
gap at the east store's corner, where run 18 had few.

.. code-block:: text

   run 23, 15 passes, congested gcells by 10 um square (x, y in um)
   (180, 50) 17   (180, 60) 14   (180, 70) 14   (100, 50 to 70) 6
   others: (190, 110 to 160) 6, (100, 110 to 160) 3, (170, 50) 1, (180, 110) 3

Trials
======

Each trial is a change to the global-route stage ahead of global routing,
read on the stage's own report.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells moved
     - Global route
   * - a
     - cells moved out of the gap at both corners (x +-9 um, y 55.44 to
       66.96 um), by a placement blockage and the legaliser
     - 460 and 422
     - 50 passes: overflow not removed after 21 (about 50 minutes),
       stopped
   * - b
     - windows from 10 um under the store's top to 9 um over the field's
       bottom
     - 975 and 766, largest move 16.4 um
     - 15 passes: 34 overflow on 30 gcells, all horizontal and one or two
       tracks over (M4 14, M6 14, M2 5, M3 1), at macro edges: the east
       store's pin edge (11), the retry pair's pin edge and the gap over the
       data field (14), others (5)
   * - c
     - trial b, and M4 and M6 layer adjustments 0.10 and 0.00 in place of
       0.15 and 0.05
     - as b
     - 50 passes: no overflow after 11 (14 min 41 s)

Trial c is the stage as committed. Its congestion report:

.. code-block:: text

   Layer   Resource  Demand    Usage   Overflow
   M2       929358   439360   47.28%   0
   M3      1452156   683368   47.06%   0
   M4      1226056   506276   41.29%   0
   M5      1419591   378276   26.65%   0
   M6      1420885   556908   39.19%   0
   M7      1366046   128643    9.42%   0
   Total   7814092  2692831   34.46%   0

Trial b was not run with 50 passes, so whether the windows alone would
have converged is not known. The lower reserve on M4 and M6 leaves the
detailed router less room at the macro edges; run 18's detailed routing
ended with no violation at the old settings.

Repair on global-route parasitics
=================================

After global routing without overflow, the stage's design repair did not
finish either at first: a stack sample found each new repeater routed
again with the full 50 congestion passes (``updateDirtyRoutes``,
``FastRouteCore::getOverflow2Dmaze``), as in run 23, and the stage was
stopped after 12 minutes of repair. The stage now sets two passes for the
repeaters' own incremental routes and gives the incremental routes after
repair the whole count (``grt::set_congestion_iterations``). With that,
the second run of the stage (the same placement and global route, 11
passes, 12.5 minutes) gave:

.. code-block:: text

   design repair   773 slew and 8 capacitance violations (20% and 10% in hand)
                   1,351 buffers in 751 nets, 66 cells resized, +0.8% area
   scan inputs     48 delay cells on 16 scan inputs
   sync stages     63 delay cells on 31 of 45 first-stage SI pins; 2 left
                   short, u_config_ring.u_count_request_sync and
                   u_window_request_sync (shift hold -180.1 and -186.6 ps,
                   8 cells needed, 6 fit their functional setup slack)
   setup repair    901 endpoints, from -163.4 ps (TNS -43.0 ns), the worst
                   into u_tracker.pick_line_q

The setup repair ended after 55 minutes at -85.1 ps with 184 endpoints
still failing (RSZ-0062), where run 20's stage had repaired from -155.7 ps
on 567 endpoints to +0.002 ps. After the last incremental route the
stage's own report, on global-route parasitics, reads:

.. code-block:: text

   route: 0 congested gcells after repair
   worst slack max -147.84    tns max  -5141.88     (ps)
   worst slack min  -87.23    tns min -21341.92

Timing path
===========

The worst setup path runs from ``u_tracker.entry_valid_q[10]`` through 18
cells to ``u_tracker.pick_line_q[6]``. Its cells lie far apart: from
(56, 22) um to a group at (91 to 114, 60 to 65) um, back west to (14, 58)
and (22, 57), then east to (134, 69) and (151, 72). The middle group sits
in the west store corner's window, and clearing it moved those cells 4 to
10 um. Three long nets alone cost 129, 61 and 82 ps of cell delay at their
loads. The launching flop is clocked at 385.1 ps and the capturing one at
324.6 ps, so 60 ps of the miss is skew between their leaf clusters.

.. code-block:: text

   u_tracker.entry_valid_q[10]/CLK     385.1   (clkbuf_leaf_1311)
   u_tracker.pick_line_q[6]/CLK       1324.6   (clkbuf_leaf_125)
   data arrival                       1430.9
   data required                      1283.1
   slack                              -147.8

All 34 ``pick_line_q`` flops fail setup on their inputs (-43.1 to
-147.8 ps), and every path out of them has room: read on the same
database and parasitics, the worst setup slack from any of them is
+184.3 ps (``pick_line_q[0]``), and 26 of them have more than +580 ps.
Their hold slack out of the flops is -11.0 to +44.7 ps, which a later
clock on these flops would raise. Hold into them was not read.

Hold at this stage is not repaired (the eco stage repairs it on routed
parasitics); the worst, -87.2 ps, is at ``u_host_port.u_w_fifo.g_slot[7]``.

Findings
========

- Clearing the corner windows and giving M4 and M6 more capacity removed
  the overflow (trial c). Repair needs few congestion passes per repeater,
  or it does not finish.
- The netlist's pick path is 148 ps short at global route, against
  -36.6 ps at the clock-tree stage on placement parasitics. The
  placement spreads its cells over 140 um, across the corner window, and
  its two flops sit 60 ps apart on the tree. Detailed routing was not
  started, since timing is far from met. Next: give the 34
  ``pick_line_q`` flops a later clock after the tree (useful skew, up to
  about 150 ps, which their output paths can take once hold into them is
  read), and keep the tracker's pick cells together at placement (a region
  for the pick logic, or the corner windows kept free already at global
  placement).
- Detailed routing, the eco stage and sign-off of this netlist have not
  run.
