=====================================================================
Run 28: the completion store off the data field's corners
=====================================================================

.. sectnum::

Purpose
=======

Run 27 found that run 26's layout does not route in detail: 95% of the
router's violations lay at the completion store's two top corners, in the
11.5 um gap under the data field, 83% of them at the east corner. Centred,
the store pair (76.6 um) is exactly as wide as the opening in the middle of
the data field (x = 102.0 to 178.7 um), so each top corner of the pair
meets the bottom corner of a data macro across the gap, and every net
between the middle of the core and its south-east or south-west turns
there. This run moves the pair west and judges the result at placement,
on a quick global route and through the flow's global-route stage, on the
synthesis of 40e7c88 (90,658 cells, the same count as run 26's).

Placement
=========

Each placement ran ``make place`` from the same synthesis and floorplan
stages, with the pair centred (``lay``, 8 threads), 10.8 um west (3
threads) and 21.6 um west (3 threads); the store's origin is
``flow/macros.tcl``'s centred origin minus the shift. Each placed database
was then routed globally as it stood by ``scripts/trial_route.tcl`` (the
flow's layer reserves, five passes, no repair and no corridor clearing,
one thread), and its guides read by ``scripts/guide_demand.py``:

.. code-block:: text

                                 centred          10.8 um west     21.6 um west
   gpl weighted congestion       1.864            1.600            1.620
   gpl inflation                 +78%             +51%             +29%
   gpl worst slack (ideal)       -119 ps          -350 ps          -167 ps
   placement WNS / TNS (repair)  -47.8 / -388 ps  -2.6 / -5.3 ps   -1.3 / -2.3 ps
   trial route overflow          164              26               0
   trial route wire              1.660 m          1.593 m          1.566 m
   cells over, die   M2          4,156            4,661            4,026
                     M3          3,265            3,196            2,046
                     M4          1,208            1,130            695
                     M6          2,705            2,188            1,399

The centred placement repeats run 26's (its first weighted congestion of
1.8641 and TNS of -19,347.63 ps at global placement are the same figures).
Global placement's slack with ideal clocks reads worse for the moved
stores, but after the placement stage's repair both are within 3 ps of
met, where the centred one is 48 ps short.

With run 18's reserves on M4 and M6 (0.15 and 0.05 against 0.10 and 0.00),
the trial route of the 21.6 um placement (a copy of the script with those
two values) left 5 overflow after five passes, on 1.587 m of wire, and its
cells over their tracks were M2 3,880, M3 2,334, M4 840 and M6 425. Run
18's routed layout, the last that routed in detail, had 4,680, 2,386,
1,120 and 636 on its global-route database. The flow takes both: the store
21.6 um west of centre and run 18's reserves (28305fd).

Clock tree and global route
===========================

The 21.6 um placement went on through ``make global-route THREADS=6``
with those reserves (the trial checkout, 40e7c88 with the two changes
of 28305fd):

.. code-block:: text

                                 run 26 (centred)     run 28 (21.6 um west)
   clock tree, setup WNS / TNS   -67 ps / -4.0 ns     -34.3 ps / -2.14 ns
   clock tree, hold              +3 ps                +4.3 ps
   corridor cells moved          --                   803 west, 1,323 east
   extra global-route passes     22                   11
   overflow after the stage      0                    0
   global-route wire             --                   1.764 m
   setup after repair            -20.1 ps, -0.47 ns   -11.9 ps, -0.037 ns
   hold (repaired by eco stage)  -36.8 ps             -37.7 ps

The corridor clearing of ``flow/route.tcl`` now moves cells out of windows
that lie under the field's opening and under a way pair's channel, where
the pinch it was written for no longer exists; the run kept it, so that
the flow is the one that was measured.

Detailed routing
================

The trial's global-route database was routed in detail (``make route
THREADS=7``, from 00:28, beside run 29's stages; run 27 and run 18 had 14
threads). Violations after each pass:

.. code-block:: text

   pass   run 28      run 27      run 18
   0      56,381      64,251      46,884
   1      13,722      15,293       6,568
   2      11,038      12,778       4,487
   3       4,393       5,465         116
   4       3,558       4,925           8

The counts fall no faster than run 27's did: the store's move relieves the
corners that stopped run 27 by about a fifth, not down to run 18's
routability. The router writes where its violations lie only when it
ends, so they were read instead from the guides of the global-route
database, counted in 20 um squares over all layers
(``scripts/guide_demand.py``'s reader, a script in a scratch folder):

.. code-block:: text

   square (um)              cells over their tracks
   x 140-160, y 60-80       838
   x 160-180, y 40-60       764
   x 160-180, y 60-80       737
   x  60- 80, y 40-60       736
   x 180-200, y 40-60       404

The worst squares are now those around the store's new east corner
(x = 157 um) and east of it under the field's opening, and at its new west
corner. On the placed database the same squares were far lighter (the
quick global route's east corner window x 137 to 177 um, y 40 to 80 um:
M3 122 and M4 14 cells over, against 735 and 483 on the global-route
database). Between the two, the global-route stage's corridor clearing
moved 1,323 cells out of an 18 by 30 um window at the east corner and 803
at the west one, into the squares beside them, and repair added 1,532
buffers. The clearing was written for the pinch where a store corner met a
data macro corner, which the move has removed; a global-route stage
without it is the next trial (run 29's record: the hot squares halve).

The routing went on: 3,073, 2,334, 2,078 and 1,905 violations after
passes 5 to 8 (run 27: 4,646, 4,413, 4,035 and 3,786 at 80% of pass 8),
each pass taking about 20 minutes at 7 threads. It had not ended when the
session closed, so its report and database are not part of this record.
