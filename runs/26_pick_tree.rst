======================================================
Run 26: the tracker's pick as a tree, through the flow
======================================================

.. sectnum::

Purpose
=======

Setup into ``u_tracker.pick_line_q`` was sign-off's worst path in run 18
(-0.063 ns at SS on 217 endpoints) and read -148 ps on run 24's global-route
parasitics. On run 24's database the path launched at
``u_tracker.entry_valid_q[10]`` and spent 570 ps working out the one-hot
oldest-first pick and 394 ps in the 32-way AND-OR select of the picked
entry's line after it (a chain of four OA211/OA21 gates and an OAI22x1
whose output slew was 170 ps), on cells spread from x = 14 to 151 um.

Useful skew on the 34 ``pick_line_q`` flops was weighed first and left
aside: hold from ``entry_line_q`` into them had +9 ps at FF on the same
database, so any later capture clock needs hold buffers on those D pins,
which give back most of the gain, and a capture clock later than the
latest sinks would widen clk_link's skew, which is already at its 80 ps
limit at the clock-tree stage.

RTL
===

Commit e5b2b0f writes the pick as trees of two-way choices that carry
each entry's line, previous index and write flag up with the choice; the
tracker's function is unchanged. ``tests/tracker_pick/run.sh`` (in
``make ci``) proves with Yosys that the tracker equals the tracker of
50654b5 at the top's 24 entries (17,149 equivalence points) and refuses a
copy whose trees prefer the upper half's data. A first version, which
chose between the engine's and a lookup's candidates ahead of the trees,
was taken through placement and the clock tree: the pick stayed the worst
clk_link path (-27.5 ps at placement with ideal clocks, -57.8 ps after the
clock-tree stage's repair), since that choice lay in series with the
trees. Commit 1233998 chooses after the trees, as the one-hot pick did.
Setup slack into ``pick_line_q`` at synthesis (ideal clocks, no wires,
SS; a script in a scratch folder reading ``1_synth.v`` with the functional
constraints):

.. code-block:: text

   tracker                     pick_line_q   pick_index_q   cell area (um2)   cells
   50654b5, one-hot pick         +241.6 ps      +279.1 ps          30,538      86,293
   e5b2b0f, choice ahead         +318.4 ps      +336.1 ps          31,042      91,948
   1233998, choice after         +386.8 ps      +413.8 ps          30,925      90,658

Bench (12 runs, read-hit latency 13 cycles), coverage (lines 99.8%,
branches 99.4%) and mutants pass on 1233998 (``signoff run --only
lock,design,bench,mutants,coverage``).

Flow
====

``make global-route THREADS=8`` on 1233998, beside run 25's sign-off and
the eco route trial of ``runs/25_eco_signoff.rst``. Its synthesis netlist
is that of a scratch synthesis of 1233998's code (the file then lacked
the last lines of its comment), checked byte for byte and stamped as
current; everything after it ran in the build folder.

.. code-block:: text

   stage            clk_link worst   clk_host worst   pick_line_q          notes
   placement         -1.4 ps          -47.8 ps         not among the        ideal clocks
                                                       reported paths
   clock tree       -67.2 ps (all)   (see right)      -12.9 ps, 3 flops    placement parasitics;
                                                                           167 of 210 failing
                                                                           endpoints are
                                                                           u_host_port.u_w_out.out_data

At the clock-tree stage the worst paths are the AXI W output register
behind ``host_wready`` (-60.4 ps), which the global-route stage's repair
took to -0.0007 ns in run 18. The clock-tree stage repaired hold with
2,048 buffers (run 18: 3,631) to +2.9 ps.

Global route
============

The global-route stage (flow of b7ef562, run 24's) ran from 01:05 to 02:42
at eight threads, 1 h 37 min:

.. code-block:: text

   corner windows        631 and 849 cells moved out
   global route          no overflow after 22 extra passes (30 min; run 24: 11)
   design repair         1,123 slew and 15 capacitance violations; 2,078 buffers
                         on 1,098 nets, 115 cells resized
   scan inputs           48 delay cells on 16 scan inputs
   first-stage SI        60 delay cells on 23 of 45 pins; 14 left one cell short
                         of the 20 ps margin (u_config_ring count and window
                         request synchronisers: 8 needed, 7 fit; twelve host
                         port FIFO read-pointer bits: 3 needed, 2 fit)
   setup repair          -197.3 ps, 760 endpoints -> -23.0 ps, 28 endpoints
                         (14 min; 134 buffers, 636 resized, 8 cloned)
   after repair          0 congested gcells
   final report          setup -20.13 ps, TNS -0.47 ns; hold -36.76 ps,
                         TNS -4.50 ns (hold is the eco stage's)

Against run 24 on the old pick (-147.8 ps, TNS -5.14 ns, hold -87.2 ps),
read the same way. On the saved database, with global-route parasitics
(SS, functional constraints with scan_enable free), 68 endpoints fail:

.. code-block:: text

   register                               failing   worst
   u_tracker.entry_phase_q                  24      -20.1 ps
   u_host_port.u_w_out.out_data             15      -17.0 ps (clk_host)
   u_tracker.entry_valid_q                  13      -19.9 ps
   u_tracker.entry_root_index_q              6
   u_tracker.u_line_cache.slice_q            3
   u_tracker.pick_line_q                     1       -2.5 ps (34 flops)
   u_tracker.pick_index_q                    1       -6.2 ps
   u_tracker.pick_prev_q                     1       -3.0 ps
   six other registers                     1 each

The pick is no longer the block's worst path. Hold misses at this stage
lie on scan SI paths (worst -36.8 ps, ``u_flit_rx.check_flit[470]/SI``),
which the eco stage repairs on routed parasitics.

Detailed routing was not started: it takes about 1 h 40 min at 14 threads,
longer than was left before this record was landed. The database
(``build/flow/5_1_global_route.odb``) is that of 1233998's synthesis, whose
logic be90ddd keeps with other net names, so a rebuild from be90ddd gives
a netlist of the same cells under other names and not this database.
