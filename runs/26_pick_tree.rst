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

The global-route stage started at 01:05 and was still in its design
repair when this record was first written.
