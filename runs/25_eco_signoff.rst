================================================================
Run 25: sign-off of the eco stage's database on run 18's netlist
================================================================

.. sectnum::

Purpose
=======

Run 22's eco stage finished on run 18's routed database with no routing
violation, and its own routed report read setup -68.8 ps, hold -1.7 ps and
15 slew misses. This run takes that database (``5_eco.odb``) through the
final stage, GDS, views and a whole sign-off run, so that each class is
read by sign-off and not by the stage alone.

The database holds run 18's netlist, whose tracker predates commit 50654b5.
The run therefore ran on a side branch, ``run25`` (commit 4e6fd78: the
flow and checks of 6d2d61c with ``rtl/cxl_tracker.sv`` as of 50654b5's
parent), with run 18's build files (synthesis to routing, from run 20's
clean checkout) and run 22's ``5_eco.odb`` put in its build folder:
``make signoff THREADS=6 -o build/flow/5_eco.odb``, signoff 1.6d at six
jobs, beside other work on the machine.

Result
======

SIGNOFF FAIL. The checks as sign-off gave them (times from the start of
the run):

.. code-block:: text

   PASS  lock, size, structure, placement, design, grid, equiv, bench,
         crossings, coverage, corners, macros, rtl, power, ir, gatesim,
         drc (128 of 638 windows), mutants
   FAIL  lvs          6 of 7: 1959 of 112898 nets open: net37807 (hold37808/Y
                      on M1 at 39.809 41.274 um does not reach _078423_/A) ...
   FAIL  routing      4 of 5: opens, the same 1,959 nets
   FAIL  parasitics   0 of 3: SS, TT, FF: 1959 of 112881 loaded nets have no
                      or partial parasitics
   FAIL  rebuilt      1 of 10: the committed views are run 18's (before the
                      eco stage), so 9 Liberty files differ from these
   OPEN  slack        68 of 78
   OPEN  electrical   10 of 19

Slack (each figure leaves out the wires of the 1,959 open nets, so it is
optimistic wherever one of them lies on the path):

.. code-block:: text

   setup/func/SS         -68.8 ps  u_tracker.release_q[4] to pick_line_q[3]; 68 of 48,977 endpoints, TNS -1.769 ns
   setup/capture/SS      -68.8 ps  the same path; 68 endpoints
   output_setup/SS        -1.3 ps  u_host_port.u_w_out.out_data[206] to host_wdata[205]
   hold/func/FF           -1.7 ps  u_tracker.rsp_data[398] to u_flit_tx.g_entry[2].entry[398]; 4 endpoints, -4.3 ps in all
   hold/capture/FF        -1.7 ps  the same; 4 endpoints
   hold/shift/SS        -173.6 ps  u_config_ring.count_request to u_count_request_sync.meta/SI; 20 endpoints
   hold/shift/TT        -157.0 ps  the same; 22 endpoints
   hold/shift/FF        -149.5 ps  the same; 23 endpoints
   removal/shift/FF       -9.9 ps  u_host_port.holding to u_host_reset_link.meta_n/RESETN; 2 endpoints

Against run 18's whole sign-off run: functional hold from -37 ps (602
endpoints at FF) to -1.7 ps (4), setup TNS from the 217 pick endpoints to
68, and the slew misses from 62 to 15 at SS (10 at TT, 34 at FF; worst
``u_host_port.u_r_fifo.g_slot[6].u_gate.u_gate_clone_2/SE``, 0.328 ns at
SS and 0.350 ns at FF). Shift hold at the synchronisers' first stages is
run 18's netlist's (the delay cells of ``delay_sync_first_stages`` came
later and are not in it).

The open nets
=============

Every one of the 1,959 open nets is a net that the eco stage's repair
created: the output of a new hold, slew or setup buffer. In run 22's
databases none of them has wires or guides, from the repaired database
(``5_3_eco_repaired.odb``) through both retry databases to ``5_eco.odb``.
The eco route's incremental global route ran in a session of its own,
which had no record of the changes made in the repair session, so it gave
no net new guides; the detailed router routed only the nets that still
had guides (the 2,628 nets whose wires the repair session had taken off),
passed over the others without a message, and reported no violation. Run
22's own routed report therefore also timed those nets without wires.

Since commit c618b18 the repair session itself starts incremental global
routing once the cells are legalised, makes each net to route known to it
as changed (a net that it has not seen created is built again under its
own name with the same pins, since the global router follows only nets
that it has seen created), and stops if a net without wires has no guides.
Starting incremental global routing before repair instead stopped with
GRT-0703 in the first setup repair move. The eco route now also counts
the nets left without wires and fails on any. That count reads 1,959 on
run 22's ``5_eco.odb`` and 0 on run 18's routed database.

On run 18's routed database the changed repair session ended with 4,588
nets to route, 1,959 of them new to global routing, each with guides.  Its
eco route (five threads, beside run 26) stopped on DRT-1231 in both of its
first two attempts, at the same two SE pins of unchanged flops as in run
22 (``u_flit_rx.u_crc.g_bit[10].g_group[5].sum`` after 41 minutes, 70% into
the first pass, and ``u_flit_tx.g_entry[0].entry[131]`` after 43 minutes);
a third attempt was not started, since it could not finish before this
record was landed, so the new count of nets without wires has not yet run
at the end of a completed eco route.

Own checks
==========

``make signoff`` ran the own checks after the sign-off run (2 h 37 min at
six jobs, most of it the constraint audit):

.. code-block:: text

   clock report    FAIL  clk_link insertion 411.4 ps (350), skew 108.3 ps (80);
                         clk_host 344.8 ps and 63.2 ps pass; SLVT 7.3%,
                         utilisation 61.0% pass (run 18's tree, unchanged by the eco)
   scan shift      PASS  16 chains, 214,160 bits
   sync check      PASS  45 first stages
   floorplan       PASS  16 chains, 22,912 flops, 45 first stages off the chains
   test modes      PASS  seeds 1 and 2
   four-state      PASS  (run again by hand: make signoff discards its output)
   controllers     PASS  48 captures, on the RTL (run again by hand, as above)
   controllers' netlist   not run

``make controller-netlist`` names the final database as a prerequisite,
and the recursive make, which does not inherit ``-o``, started the flow
again from global placement in the branch's build folder (its stage
scripts had changed since run 18); it was stopped at the clock-tree stage,
so the check did not run. In a ``make signoff`` without ``-o`` every stage
is current by then and nothing is rebuilt. The rebuild overwrote the
branch folder's placement databases and scan chain list, after the scan
shift check had read the list.

Sign-off's ``record`` check failed because the figures differ from run 18's
recorded ones (hold -0.174 ns against -0.037 ns, and 28 exceptions against
29 since the shift-mode exception on the first stages' SI went); the run
was not recorded with ``--record``, since its database has open nets.
