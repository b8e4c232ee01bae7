==================================
Run 10: first routing of this RTL
==================================

.. sectnum::

Result
======

Run 09's second clock tree was routed with the route stage of commit
a02e4b9 and the detailed route stage of commit 7466318, on twelve
threads. This is a first look at the layout, not a sign-off route: global
routing did not clear its overflow, and the run went on with the settings
below. Detailed routing was stopped during its eleventh pass, with 1,690
violations left, because its passes had slowed to ten minutes each while
the count fell by under 3% a pass. No routed database, GDS or whole
sign-off run came of it.

.. code-block:: text

   ROUTE_ALLOW_OVERFLOW=1 ROUTE_CONGESTION_ITERATIONS=10 ROUTE_REPAIR=0 DROUTE_END_ITER=24

Global route, after ten passes beyond the first:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              931199        467467           50.20%             3 /  0 / 120
   M3             1449228        724067           49.96%             0 /  5 / 41
   M4             1213878        566641           46.68%             7 /  1 / 267
   M5             1418396        452355           31.89%             0 /  4 / 51
   M6             1246959        494695           39.67%             6 /  0 / 310
   M7             1365746        119264            8.73%             0 /  6 / 52
   Total          7625406       2824489           37.04%            16 / 16 / 841
   route: global route leaves 434 congested gcells; detailed route goes on (ROUTE_ALLOW_OVERFLOW)
   worst slack max -217.37
   worst slack min -116.46

Detailed route, violations and time of each pass:

.. table:: Detailed routing passes

   ====  ==========  =============
   Pass  Violations  Time (min)
   ====  ==========  =============
   0     45,623      10.6
   1     9,603       10.1
   2     7,650       6.5
   3     2,408       4.8
   4     2,102       3.7
   5     2,036       4.1
   6     1,829       3.9
   7     1,767       3.9
   8     1,736       5.3
   9     1,690       10.3
   10    stopped     --
   ====  ==========  =============

Diagnosis
=========

The overflow lies on the horizontal layers and gathers in two places: over
and beside the completion store macros in the south (x 100 to 200 um, y 20
to 80 um) and at the lower left corner of the retry buffer in the north
east. The macros block M1 to M4, so M6 is the only horizontal layer over
them, while M7 carries under 9% of its capacity. Of the nets named in the
congested gcells of a trial global route on run 08's first tree, most were
hold buffers' nets (unnamed nets from repair) and logic nets; the
completion store's write and read data and the host port's write data
follow.

Three tool problems cost time before this run, each now mended in the
flow:

* With the trunk rule on every inner net of the trees, global routing gave
  up the rule one net at a time, with ten more passes for each
  (GRT-0273), and never finished. The rule now covers the first three
  levels of the two fast trees, and global routing runs without it;
  detailed routing has it back.
* Hold repair on global-route parasitics ran for over 20 minutes on 9,513
  endpoints without ending a pass. ROUTE_REPAIR=0 skipped it here, so the
  clock-tree stage's repair stands.
* detailed_route stopped on its own layer options (DRT-0509), after global
  routing. Detailed routing is now a stage of its own that starts from the
  saved global route.

For this run the trunk rules were restored on the saved global route by a
one-off script, because the route stage that made it (a02e4b9) put them
back only just before detailed routing.

Open
====

The violations that remained were not read by layer or place before the
run was stopped; they are expected where global routing overflowed. Global
routing must end without overflow before a sign-off route. The
hold buffers are the largest single demand, and they follow from the
clock tree's spread (run 09), so the tree comes first. Then the channel
between the completion store macros and the space above them need less
horizontal traffic, by moving the host port's write path away from them
or by a wider channel.
