======================================================
Run 18's database: hand-off views and the controllers
======================================================

.. sectnum::

Purpose
=======

The hand-off needs GDS, LEF, timing views at SS, TT and FF for each mode,
the netlist, SPEF, an SDC for each mode, and a simulation of both clock
controllers showing exactly two pulses one period apart per capture. The
views target wrote Liberty at two corners from the functional SDC only.
This record covers the new ``make views`` and ``make controller-netlist``
on run 18's final database (flow of 0b9696f, RTL 2e2b97d) with the
constraints of commit 50654b5, which time shift hold at the synchronisers'
first stages. The release views will be written by the
same target from the release run's database.

Views
=====

``make -o build/flow/6_final.odb -o build/flow/6_final.gds views
VIEW_SESSIONS=2``, with run 18's final database, netlist, DEF and GDS
copied into the build and taken as built, beside flow runs of other work
on the same machine. The abstract and extraction session took 2 min 18 s
and 0.85 GB, each SDC session about 3 min and 2.0 GB, each Liberty session about 3.5 min
and 1.7 GB, all on one thread.

Every session reports the slack of its mode at its corner. At SS they give
sign-off's figures for run 18, and shift shows the hold miss at the
synchronisers' first stages that the present constraints time:

.. code-block:: text

   sdc_func.log:     worst slack max -62.71   worst slack min -26.02
   sdc_capture.log:  worst slack max -62.71   worst slack min -26.02
   sdc_shift.log:    worst slack max 619.33   worst slack min -173.23

The integration SDCs name the registers that sign-off's ``at_mean_arrival``
chose on this layout, and each Liberty session read its SDC back without an
error. The mean arrivals are sign-off's figures for run 18 in func and
capture. In shift it is 428.6 ps against sign-off's 435.5 ps, a difference
that is not explained yet.

.. code-block:: text

   views: clk_link  reference u_host_port.u_ar_fifo.g_slot[5].slot_data[18]$_DFF_P_/CLK    mean arrival   308.4 ps
   views: clk_host  reference u_host_port.u_r_fifo.g_slot[1].slot_data[177]$_DFF_P_/CLK    mean arrival   290.0 ps
   views: clk_ring  reference u_config_ring.window_hi[29]$_SDFFE_PN0P_/CLK                 mean arrival   268.4 ps
   views: clk_test  reference u_trace_pipe.out_data[396]$_DFF_P_/CLK                       mean arrival   428.6 ps   (shift)

The nine models were compared arc by arc. Capture differs from func at the
ring ports (timed against ``clk_test``), at ``test_capture_host`` (setup to
both fast clocks) and at the handshake outputs and the link and host
resets, whose reset synchronisers test mode bypasses. Shift keeps 1,502
arcs of func's 4,209, every output launched by ``clk_test``. All nine are
therefore kept. No port reaches a fakeram pin without a register between:
``find_timing_paths`` found no path from an input port to a macro input or
from a macro to an output port, and 5 and 20 paths on the same query to
registers.

The first models were written with the integration SDC's driving cell on
the data inputs, which write_timing_model counts into their data paths.
Without it, the hold arcs at the data inputs grow and the setup arcs shrink
by the driver's delay. The changes below compare the two functional
models, arc by arc:

.. table:: Data inputs' arcs without the driving cell, func

   ======  =========  ==================  ===================  ==================
   Corner  Hold arcs  Hold change (ps)    Setup change (ps)    Median hold change
   ======  =========  ==================  ===================  ==================
   SS      1,360      +2.8 to +39.8       -40.0 to -3.3        +4.1 ps
   FF      1,360      +1.6 to +14.2       -14.4 to -1.8        +1.9 ps
   ======  =========  ==================  ===================  ==================

The largest changes are on ``trace_in_data`` bits, whose port nets carry
the most load. Without the
drivers the Liberty sessions' own setup slack at TT and FF reads 72.77 and
112.43 ps, against sign-off's 64.7 and 103.7 ps, whose worst paths at those
corners start at a port; hold and SS setup equal sign-off's.

The LEF equals the earlier abstract of run 18's database apart from its
generator line. The GDS is run 18's, streamed by ``make gds``.

Controllers on the netlist
==========================

``make controller-netlist`` writes SDF at SS and FF from the final database
and the views' SPEF, cuts both controllers with one tree branch each from
the final netlist (63 and 65 cells, 9 and 7 tree cells) and runs the
controller bench in Icarus. The bench first learns each root's delay from
its sources, which must equal OpenSTA's within 2 ps:

.. code-block:: text

   ss: root delays: link from clk_link 0.0552 ns, from clk_test 0.1691 ns; host from clk_host 0.0614 ns, from clk_test 0.1566 ns
   sdf: link root from clk_link 55.9 ps, from clk_test 169.4 ps; host 61.5 and 157.2 ps
   ff: root delays: link from clk_link 0.0314 ns, from clk_test 0.1254 ns; host from clk_host 0.0337 ns, from clk_test 0.1096 ns

With ``scan_enable`` changed 1 ps before ``clk_test`` rises, as the RTL
bench does, the netlist failed at both corners. The clock controllers take
``scan_enable`` from the end of the tree that drives every scan flop, an
input buffer and 27 BUFx24 deep, and it reaches their select latches
2.56 ns (link) and 2.70 ns (host) after ``clk_test`` does at SS. A change later than that is taken only in the
next low phase of ``clk_test``: the edge right after the fall reaches the
chains, and the capture pulses meet a select that still holds
``clk_test``. The bench's latest change was then swept:

.. table:: Latest scan_enable change against the result

   ===============  ===========================================  ===========================================
   Before the edge  SS                                           FF
   ===============  ===========================================  ===========================================
   1 ps             fail: extra clk_test edge, lost edge         fail
   1.86 ns          fail                                         fail
   1.88 ns          fail                                         pass
   2.70 ns          fail: host 0 pulses, 2 clk_test edges        pass
   2.71 ns          fail                                         pass
   2.72 ns          pass                                         pass
   3.00 ns          pass: 48 captures, 2 pulses 1.000 and        pass: 48 captures
                    1.002 ns apart at root and flop
   ===============  ===========================================  ===========================================

The integration notes now ask for 3.0 ns, and the check runs with that.
The specification's rule, any time while ``clk_test`` is low, is not met,
and the miss stands in ``signoff/pending`` as ``scan_enable_lead``.

The check was seen to fail on a bad input: with
``tests/cases/clock_controller/short_window.awk`` applied to the netlist,
every link capture gave one pulse at both corners:

.. code-block:: text

   ss: FAIL capture, link pulses: 1, expected 2          (24 times)
   ff: FAIL capture, link pulses: 1, expected 2          (24 times)
   CLOCK CONTROLLER NETLIST FAIL: see build/clock_controller_netlist

Its first run also failed on its own comparison at FF, where the timer's
late arrivals were compared with the early delays simulated. The timer now
reports early arrivals at FF.

Not checked
===========

Icarus reads no timing checks from the SDF, so the controllers' setup and
hold are judged only by static timing, and the latches' setup is not in the
thresholds above. The cut drops conditional arcs, which Icarus cannot
parse, and keeps each pin pair's plain arc, the worst of them. Only one
branch of each tree is simulated. No top-level tool has read the views.
