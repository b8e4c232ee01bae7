===================================================================
Run 27: detailed routing of the tree pick, and where it is congested
===================================================================

.. sectnum::

Purpose
=======

Run 26 took the tracker's tree pick (1233998; be90ddd keeps its logic)
through global route without overflow and with -20.1 ps setup after
repair. This run routes that database in detail (``make route
THREADS=14``), for the eco stage and a whole sign-off run after it.

The database is run 26's ``5_1_global_route.odb``. Its synthesis is that
of 1233998; the checkout was be90ddd, so the synthesis stamp was written
again for be90ddd's sources without synthesising (``make -o
build/flow/1_synth.v build/flow/synth.hash``) and the later stamps and
databases touched in stage order, so that make took run 26's databases
as current. A rebuild from be90ddd gives the same cells under other net
names, not this database.

Detailed routing
================

The router ran from 04:09 at 14 threads and was stopped at 07:54 in its
ninth pass, since it was not converging. Violations after each pass,
against run 18 (run 20's clean rebuild of it, the last layout that
routed):

.. code-block:: text

   pass   run 27 violations   time      run 18 violations
   0      64,251              29 min    46,884
   1      15,293              34 min     6,568
   2      12,778              27 min     4,487
   3       5,465              26 min       116
   4       4,925              21 min         8
   5       4,646              19 min         4
   6       4,413              20 min         4
   7       4,035              19 min         0 (done)
   8       3,786 at 80%       --        --

From the fourth pass on, each took about 20 minutes to remove 5 to 8% of
what was left, on 2.5 cores of the 14: the violations lay in few routing
windows, which the router works one after another. At that rate the
64 passes that the stage allows would not have ended within a session.
After the eighth pass the violations were shorts and end-of-line
spacing on M2 to M4, and cut spacing on V3 and V4:

.. code-block:: text

   after pass 7    M2     V2     M3     V3     M4     V4     M5     V5     M6
   short           604     33    255      7    267      4     42      2     32
   eolKeepOut      573      0    424      0    542      0    141      0     65
   EOL             140      0    126      0     96      0     27      0     13
   metal spacing    93      0    146      0     55      0     26      0     18
   cut spacing       0      0      0    147      0    121      0     13      0

Routed wire length after the first pass was 1.635 m, against 1.490 m in
run 18 (+10%).

Where the guides ask for more than the tracks
=============================================

``scripts/guide_demand.tcl`` writes every guide of a database, and
``scripts/guide_demand.py`` counts, in each global-routing cell
(0.57 um), the guides on each layer against the tracks that cross the
cell (its width over the layer's pitch, without the power grid's share).
The figures compare runs and places; they are not the global router's
capacities, which take off the grid and the layer reserve. On run 26's
global-route database and run 18's (run 20's rebuild), mean guides per
track and the number of cells whose guides outnumber their tracks:

.. code-block:: text

   window (um)                          run 18                  run 27
   die              guides          1,201,693               1,323,724
                    M2              0.32 (4,680 over)       0.34 (7,072 over)
                    M3              0.32 (2,386 over)       0.35 (6,247 over)
                    M4              0.25 (1,120 over)       0.28 (3,072 over)
                    M5              0.19 (478 over)         0.23 (983 over)
                    M6              0.32 (636 over)         0.34 (3,620 over)
   host corner      M2              0.57 (183)              0.74 (539)
   x 240-280,       M3              0.49 (54)               0.77 (793)
   y 0-20           M4              0.29 (13)               0.68 (495)
   store east top   M3              0.35 (151)              0.45 (541)
   x 160-200,       M4              0.41 (181)              0.47 (609)
   y 40-80          M6              0.56 (185)              0.68 (910)
   store west top   M4              0.31 (70)               0.41 (309)
   x 80-120, y 40-80  M6            0.51 (46)               0.60 (485)
   retry west       M3              0.37 (65)               0.50 (378)
   x 160-200,       M6              0.51 (70)               0.59 (539)
   y 140-180

Counted in 20 um squares over all layers, the cells over their tracks
gather in the south-east corner (x 240 to 280 um, y 0 to 20 um: 949 and
965 against 117 and 135 in run 18), at the completion store's top
corners and in the gap under the data field (x 160 to 200 um, y 40 to
80 um: up to 1,100 against 388), and west of the retry pair (x 160 to
200 um, y 140 to 180 um: up to 438 against 154).

The south-east corner holds the host port's AXI registers and read FIFO.
On the global-route database, cells (without taps and fillers) take 81%
of its area (4,341 cells, 661 of 816 um2) against 66% in run 18 (3,302
cells): 193 tracker cells stand there that run 18 did not have, 691
more unnamed gates, and 678 hold buffers against 488. In the gap over
the store's east top corner (x 178 to 200 um, y 50 to 67 um), 2,091
nets have guides: 125 reach the east store macro's pins, 342 connect
tracker registers, 39 the receive queue's payload flops
(``u_flit_rx.g_queue_place``, which stand between y = 20 and 108 um
beside the store and the data field), and 107 are trace-bus nets
whose pins lie at y = 90 to 92 um and whose guides come down through the
window on their way across the field (counted by their
first six pins, in a script in a scratch folder on the same database).

Global placement saw the same: its final weighted congestion was 1.864
against 1.717 in run 18, and it inflated cells by 78% for routability
against 32%. The layer reserves of global route (5 points less on M4 and
M6 since run 24) let it finish without overflow where the detailed router
then met more wires than fit; the violations that remained are on M2 to
M4, whose reserves are 0.30, 0.20 and 0.10.

Reading
=======

The tree pick adds about 4,400 synthesised cells (90,658 against 86,293
for 50654b5) and 5.6% of cell pins (300,045 against 284,101 connections
in the two synthesis netlists of run 26's comparison) and 10% of routed
wire, and the placement puts tracker logic into the host port's corner,
which its own registers, FIFO and hold buffers already fill. The design as placed in run 26 does not route in detail
within a session. What comes next, each to be judged at global placement
(its weighted congestion) and on the guides (``scripts/guide_demand``)
before routing:

- keep the tracker's logic out of the south-east corner (a region or a
  partial blockage), and give the host port's hold buffers room there;
- check what in the tree pick the extra wire comes from, and whether
  carrying fewer bits up the trees keeps the setup gain. Read in the RTL:
  each of the three picks (the lookup's and the engine's for either start)
  runs two trees, one over the entries at or after the release base and
  one over all, and every node carries 46 bits (valid, index, and the
  entry's 40 data bits: write flag, previous index, line), so six trees of
  23 two-way choices move the data where the one-hot pick had three
  24-way AND-OR selects;
- take the layer reserves back to run 18's (M4 0.15, M6 0.05), so that
  global route reports the congestion that detailed routing meets.

Trial: fewer cells in the south-east corner
===========================================

The first of these was tried at global placement, in a scratch checkout
of 16fdae7 at two threads, beside the routing below: before
``global_placement``, eight soft placement blockages 1.5 um wide every
5 um over the corner (x 241 to 279.5 um, y 1.08 to 20 um; 30% of its
area), which the global placer counts as filled. Each placement was then
routed globally as it stood (the flow's layer reserves, five passes, no
repair, one thread; a script in a scratch folder) and read with
``scripts/guide_demand``:

.. code-block:: text

                                run 26 placement        trial
   corner cell area (global)    530 um2, 65%            318 um2, 39%
   tracker cells in the corner  191                     0
   weighted congestion (gpl)    1.864                   1.481
   worst slack (gpl, ideal)     -119 ps, TNS -19.3 ns   -215 ps, TNS -10.3 ns
   global route, 5 passes       overflow 141            overflow 132
                                1.617 m                 1.674 m
   cells over, die              M2 5,814  M6 2,997      M2 5,512  M6 3,741
   host corner                  M2 215  M3 93           M2 74  M3 40
   host port, y 20-60 um        M2 216  M3 52           M2 296  M3 128
   store west top               M6 454                  M6 762
   store east top               M6 678                  M6 467

The corner empties as intended, but the congestion moves north of it and
to the west store corner, the die as a whole gains 3.5% of wire and 25%
more full M6 cells, and the worst placement slack grows by 96 ps. The
trial is not taken into the flow: the corner is one of several full
places, and moving its cells elsewhere does not lower the demand.

A second routing of the same database, ending after its fourth pass
(``DROUTE_END_ITER=3``, passes 0 to 3), followed at 14 threads, to write
the router's violation report with locations and a database whose wires
give timing on routed parasitics. Its first three passes gave the same
counts as the first routing (64,251, 15,293 and 12,778), and the fourth
ended at 5,465 as before (09:59, 2 h 4 min; no antenna violation).

Where the violations lie
========================

``scripts/drc_map.py`` reads the router's report (``5_route_drc.rpt``)
and counts its violations in 20 um squares:

.. code-block:: text

   y (um)     x:  80    100    120  ...  160    180    200
   60             52    379      5       716  1,327      0
   40            164     62      0       129  2,342      1

   east store corner (x 160 to 200, y 40 to 80 um)    4,514   83%
   west store corner (x 80 to 120, y 40 to 80 um)       657   12%
   host port corner (x 240 to 280, y 0 to 20 um)         71    1%
   elsewhere                                            223    4%

By type: end-of-line keep-out on M2 (795), M4 (745) and M3 (607), shorts
on M2 (694), M4 (344) and M3 (295), then spacing and cut spacing on V3
and V4; 24 name a store macro. So the router fails almost only at the
completion store's two top corners, in the 11.5 um gap under the data
field, where run 23 overflowed global routing and run 24 moved cells
out of windows and lowered the reserves of M4 and M6. The south-east
corner, where the guides outnumber the tracks in most cells, routes.
The guide counts above therefore find where demand grew, not where the
router stops; the corners' demand is what the next run has to lower or
give room: a wider gap under the field, fewer nets through the east
corner, or reserves that let global route see the corner as full.
