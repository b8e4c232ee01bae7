=================================================
Run 22: the eco stage on run 18's routed database
=================================================

.. sectnum::

Purpose
=======

The eco stage repairs slew, setup and hold on parasitics extracted from
the routed wires, and routes the changed nets again. On run 18's routed
database its routing had stopped 22 minutes in on DRT-1231, a pin without
an access point. This run took the stage again on that database
(``5_route.odb``, flow of 0b9696f) in a scratch folder, with the changes of
commits 86fe246 (padding for new and resized cells, a new attempt after
DRT-1231), c2b4873 and 53efe89 (each new attempt in a session of its own),
at five and then six threads beside run 23 and other work on the machine.
``DROUTE_END_ITER=20`` as in run 18.

Repair
======

``flow/eco.tcl`` repaired as on run 18's database before (the stage's own
reports, extracted parasitics, SS and FF loaded):

.. code-block:: text

   before repair   setup -62.71 ps, TNS -4.12 ns; hold -37.91 ps, TNS -5.13 ns
                   62 slew and 0 capacitance violations
   slew            29 nets repaired with 27 buffers
   setup           218 failing endpoints; 52 buffers inserted, 5 removed,
                   271 cells resized, 6 cloned; -24.38 ps left on 40 endpoints
   hold            2,511 failing endpoints, repaired to +5.0 ps (+0.5% area)
   legalisation    2,183 new or resized cells, each with a free site on
                   either side, unchanged cells locked; largest move 18.4 um
   to route        2,626 nets without wires

The setup that is left is on the host port's AXI W output register
(``u_host_port.u_w_out.out_data``) and the tracker's pick.

Routing
=======

Detailed routing stopped again on DRT-1231 at the same pin, 22 to 26
minutes into its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_flit_rx.u_crc.g_bit\[10\].g_group\[5\].sum$_DFFE_PP_/SE
                    does not have access point

That flop, its master, its place and both its neighbours are the same as
in the routed database, and its SE net still had its wires, so neither the
repair nor the new cells' padding touched it. The padding therefore did
not remove the cause, which lies in the router's pin access on a routed
database; the stage's answer is to take off the wires of every net on the
cell and on its row neighbours (five nets here) and route again.

A second attempt in the same session started from the first attempt's
unfinished state: its first pass began at the 3,136 violations where the
first had stopped and ended with 36,294. Since commit 53efe89 each new
attempt reads a database written after the wires were taken off, in a
session of its own.

The second attempt, in a session of its own, passed the point where the
first had stopped with the same counts (1,858 violations at 30% of its
first pass against 1,849; 3,147 at 70% against 3,136), and stopped on
DRT-1231 at another unchanged scan flop's SE pin, 85% through its first
pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_flit_tx.g_entry\[0\].entry\[131\]$_DFF_P_/SE
                    does not have access point
   eco: ... wires of 10 nets around u_flit_tx.g_entry\[0\].entry\[131\]$_DFF_P_ taken off
   eco: detailed routing again in a new session, attempt 3

That attempt was started from inside the second session, which still held
its 23 GB; the machine's 47 GB would not hold both at the router's peak,
so the run was stopped there. Since commit 3535250 the session ends with
status 3 and the stage's recipe starts the next attempt.

Findings
========

- Both failing pins are SE pins of flops that the repair did not touch,
  so DRT-1231 comes from the router's pin access on a routed database and
  not from the new cells. Padding the new cells did not prevent it.
- Taking off the wires around the failing pin lets the next attempt pass
  that pin, but each attempt finds at most one such pin and costs 25 to 35
  minutes at six threads. The stage needs the pins without access found
  before routing, or routing of every net from its guides (the closing
  notes of the sign-off tool give about 20 minutes for that on a smaller
  block).
- A retry in the same session inherits the aborted attempt's state.
- In a session of its own, the third attempt finished (section "Third
  attempt"): hold and slew came close to closing, and setup stayed on the
  old pick path.

Third attempt
=============

The third attempt read the database that the second had written with the
wires of the ten nets around ``u_flit_tx.g_entry[0].entry[131]`` taken
off (``5_4_eco_retry3.odb``), in a session of its own at six threads. It
passed both earlier stopping points, met no other pin without an access
point, and finished with no violation:

.. code-block:: text

   pin access           13.6 min
   pass 0               40.4 min   5,369 violations
   pass 1               49.5 min     182
   passes 2 to 4        37.2 min       6
   last pass             7.9 min       0
   detailed routing   2 h 15 min in all, 26.8 GB at the peak
   eco: detailed routing done on attempt 3

So the stage did complete on run 18's database, after two stops on
DRT-1231 and three sessions. Its own routed report, on parasitics
extracted from the new wires (SS and FF loaded, functional constraints):

.. code-block:: text

                         before repair        after repair and routing
   setup, worst          -62.71 ps            -68.81 ps
   setup, total          -4.12 ns             -1.77 ns
   hold, worst           -37.91 ps            -1.68 ps
   hold, total           -5.13 ns             -0.005 ns
   slew violations       62                   15
   capacitance            0                    0

Read on that database with the same parasitics, the worst setup paths are
the tracker's pick (``u_tracker.release_q[4]`` to ``pick_line_q[3]``,
-68.81 ps, and the next 14 endpoints all into ``pick_line_q``) and the
AXI W output register behind ``host_wready`` (-3.03 ps at
``u_host_port.u_w_out.out_data[177]``). Run 18's netlist still has the
pick logic from before commit 50654b5, which no repair on the routed
database can shorten enough; the repair had estimated -24.38 ps on it with
placement parasitics for the changed nets, and the routed wires gave 44 ps
more. Hold is within 2 ps of closing, and slew misses fell from 62 to 15.

The final database, views and sign-off were not run on this database.

Trial: every net of the cells on a rerouted net
===============================================

On the reading that a flop which keeps its place can find its pin's way in
closed by its own other wires, a trial of ``flow/eco.tcl`` (commit
a1c5529) also took off the wires of every other net of each cell on a net
routed again. It ran the whole stage again on run 18's routed database at
six threads, in a scratch folder, with the scan_enable feed of commit
51cc82b as well (the controllers' AND moved from depth 27 of the tree to
the port buffer's output):

.. code-block:: text

   eco: 2183 cells new, resized or moved; 2628 routed nets to route again
   eco: 16079 more nets to route again, on the cells of those nets
   pass 0     65.1 min   42,523 violations   (6 h 20 min of CPU, as much as
                                              run 18's first pass from scratch)
   pass 1                 3,008 violations
   pass 2     [ERROR DRT-1231] Pin u_flit_tx.g_entry\[0\].entry\[109\]$_DFF_P_/SI
              does not have access point

It passed both places where run 22 had stopped, but met another unchanged
flop's pin without an access point in its third pass, after 2 h 10 min,
and was stopped there. Taking off the cells' own wires therefore does not
remove the cause, and it makes the first pass as long as routing from
scratch, so the stage went back to routing only the nets whose pins
changed or moved, with the retry in a new session for each such pin.


Found by run 25: nets left without wires
========================================

Run 25 took this run's ``5_eco.odb`` through sign-off, whose lvs, routing
and parasitics checks found 1,959 open nets: every net that repair had
created (the new buffers' outputs) had neither wires nor guides. The eco
route's incremental global route ran in a session of its own and made no
guides for them, and the detailed router passed over them without a
message, so "no violation" above held for the 2,628 nets that it did
route, and the stage's routed report above timed the 1,959 without wires.
Its figures are therefore not a routed result for those nets. The cause
and the change to the stage (commit c618b18) are in
``runs/25_eco_signoff.rst``.
