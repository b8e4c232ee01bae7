=====================================================
Run 15: the tracker's pick chosen late, and the trace
=====================================================

.. sectnum::

Purpose
=======

Run 14's worst paths all ended at the tracker's pick registers. Run 15a
rebuilt the block from an empty build folder with the RTL change that
follows from that (commit 2e2b97d) and the flow of run 14, up to global
route, with the same settings (eight threads,
``ROUTE_ALLOW_OVERFLOW=1 ROUTE_CONGESTION_ITERATIONS=5``). Run 15b did the
same, five threads, with one floorplan change as a measurement of the
congestion's cause: the trace pins and both trace fences moved from the
height of the data field to the band north of it, so that the trace bus
no longer crosses over the data macros. The requirements have the trace
bus run through the macro field, so run 15b's floorplan is not one the
block can take; it only shows how much of the overflow the bus makes.

Run 15b's floorplan differs from run 15a's in five lines, from a
checkout of commit cfaa178 with run 15a's RTL; the ring pins moved out of
the band that the trace pins took:

.. code-block:: text

   flow/pins.tcl
     place_group $trace_in  west [expr {$field_top + 4.0}] [expr {$die_height - 4.0}]
     place_group $trace_out east [expr {$field_top + 4.0}] [expr {$die_height - 4.0}]
     place_group $ring east [expr {$field_bottom - 34.0}] [expr {$field_bottom - 44.0}]
   flow/macros.tcl
     set fence_bottom [expr {$core_bottom + $row_height * ceil(($field_top + $halo - $core_bottom) / $row_height - 1e-6)}]
     set fence_top    [expr {$core_bottom + $row_height * floor(($core_top - $core_bottom) / $row_height + 1e-6)}]

Diagnosis
=========

Run 14's worst path at global route began at ``u_tracker.in_valid_q``: a
new request's allocation sets the completion store's ``issue_ready``,
which gates ``engine_start``, which masked the picked entry out of the
oldest-first search over 24 entries at the start of the pick. The pick
then chose between the engine and lookup candidates and read the chosen
entry's line through a 24-way AND-OR, 27 cells in all. The RTL now forms
the whole pick for ``engine_start`` = 0 and = 1 side by side, and
``engine_start`` selects between the two results just ahead of the pick
registers. It is the same function; the bench passed its twelve runs and
sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
checks passed on the new RTL.

For the congestion, the nets of run 14's global-route database were
counted whose pins all lie within the data field's height (y 62.6 to
146.6 um) and on both sides of a vertical line:

.. code-block:: text

   cut x=50: 800    x=80: 1209   x=94: 1131   x=117: 1222   x=140: 1127
   x=163: 1291      x=187: 1212  x=200: 1345  x=214: 908    x=236: 908

Over a macro only M6 runs horizontally, and the field's 84 um hold about
1,310 M6 tracks, 12% of them under the grid's straps. At x = 187 um (over
a data macro) the crossing nets are the trace bus (509 counted by their
registers, more as repair buffers split them), 265 line-cache nets,
43 completion-store nets and 346 nets between logic cells. The plan
expected the trace bus to be the only wide bus across the field.

Results
=======

From synthesis to global route, each stage on its own build folder:

.. code-block:: text

                      run 14            run 15a           run 15b (trace north)
   placement WNS      -0.111 ns         -0.016 ns         -0.009 ns
   placement TNS      -2.72 ns          -0.10 ns          -0.02 ns
   clock tree WNS     -0.143 ns         -0.049 ns         -0.005 ns
   clock tree TNS     -13.99 ns         -1.98 ns          -0.02 ns
   hold buffers       7,668             7,432             7,110
   design area        35,370 um2        35,409 um2        35,183 um2
   GR overflow        502 (312 gcells)  336 (225 gcells)  214 (133 gcells)
   GR wirelength      1,770,117 um      1,757,055 um      1,595,077 um
   GR WNS after repair -0.282 ns        -0.097 ns         -0.035 ns
   GR hold            -0.019 ns         -0.018 ns         -0.019 ns

Run 15a's repair on global-route parasitics took setup from -0.156 to
-0.104 ns (``u_tracker.pick_line_q[16]``, 186 endpoints left), where run
14's had made it worse. The pick path is now about 0.1 ns short at global
route, against 0.28 ns.

.. code-block:: text

   run 15a  M4  127   M6  134   Total 336   route: global route leaves 225 congested gcells
   run 15b  M4   69   M6   66   Total 214   route: global route leaves 133 congested gcells

Overflow by 20 um square (x, y of the lower left corner, um):

.. code-block:: text

   run 15a  (100,60) 116  (100,40) 89  (160,60) 40  (160,40) 40  (80,100) 26
   run 15b  (160,60)  95  (160,40) 85  (180,60) 25  (180,160) 9

With the bus off the field, M6 demand fell by 17% and the overflow by a
third, and the gcells at the west corner of the completion store pair
cleared; those at its east corner, where the store's pins face the host
read path, stayed. The trace bus is thus one cause of the congestion, and
the completion store's east side is another, with no bus across the field.

Run 15a's clock-tree database was also routed globally as run 12c had
been, with ten congestion passes and no repair
(``ROUTE_CONGESTION_ITERATIONS=10 ROUTE_REPAIR=0``, six threads):

.. code-block:: text

   M4  66   M6  71   Total 190   route: global route leaves 99 congested gcells
   Total wirelength: 1859241 um
   worst slack max -448.88   worst slack min -67.64   (no repair, global-route parasitics)

That is close to run 12c's 156 on 83 gcells at ten passes. The five more
passes traded overflow for detours: 6% more wire than with five passes,
and setup read 0.45 ns short before any repair.

Clock trees (``make clock-report``, clock-tree databases, SS, func and
capture alike):

.. code-block:: text

   run 15a  clk_link 294.7 to 392.6 ps (skew 97.9)   clk_host 217.9 to 396.1 ps (skew 178.2)
   run 15b  clk_link 287.5 to 372.6 ps (skew 85.1)   clk_host 216.6 to 372.2 ps (skew 155.6)

The clk_host trees spread twice as wide as run 14's (97.4 ps) from the
same script: the trees on the root nets do not balance the clock-gate
copies of the host FIFOs against the free registers, and the spread
changes from one placement to the next.

Outline
=======

The floorplan stage sized the core from each synthesis, so run 15a's
larger netlist (cells and macros 30,957 um2 against run 14's) gave a core
of 279.34 x 209.52 um instead of the 278.64 x 208.98 um fixed at RTL
freeze, 0.6% more area. Runs 15a and 15b were placed in that larger
outline. The floorplan stage now keeps the frozen outline and prints the
size that the synthesis alone would give; on run 15a's netlist that is a
utilisation of 0.532, within the floorplan check's 0.53 +- 0.01.

Not done
========

Neither run was routed in detail. Run 15b's floorplan is not taken,
since the requirements have the trace bus run through the macro field.
What the two runs leave for the next:

- the completion store's east corner (in run 15a's congestion report, the
  named nets through x 160 to 185 um, y 35 to 80 um are mostly the
  store's own pins, 149 of them, and the host write data
  ``u_host_port.wr_req_data``, 73; 642 more join unnamed logic cells) and
  the line cache's traffic across
  the field (265 nets at x = 187 um in run 14) are the overflow that a
  floorplan within the requirements must remove before detailed routing;
- the pick path, 0.1 ns short at global route, and the host write-data
  outputs;
- the host tree's spread, which the root-net trees leave to chance.

The placed layout of run 15a is ``runs/layout.png``, drawn by
``flow/layout_image.py`` from the stage's DEF (the same command as
``make layout-image``, run on that build folder).
