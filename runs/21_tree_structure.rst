=============================================
Run 21: trials of the clk_link tree structure
=============================================

.. sectnum::

Purpose
=======

Run 18 misses the clk_link limits on its extracted final database
(insertion 411.4 ps against 350, skew 108.4 ps against 80), and run 19
showed that the tree builder's clustering settings do not reach them. This
run tried three changes of the tree's structure on run 18's placed and
stitched database (``3_scan_stitch.odb``, flow of commit 0b9696f), each a
trial copy of ``flow/cts.tcl`` run at three threads in a scratch folder and
judged at the clock-tree stage with ``make clock-report`` (func, SS,
placement parasitics) and the stage's own figures. No trial went past the
clock-tree stage, and the flow is unchanged.

Where the delay goes
====================

Stage by stage on run 18's clock-tree database, at SS:

.. code-block:: text

   earliest clk_link sink (317.8 ps)
     root gate u_link_clock.u_root output               70.4
     wire from the north edge to the first tree buffer  28.8
     9 buffer stages, 16.7 to 23.6 ps each, with
       0.4 to 6.6 ps of wire between stages            ~218
   latest clk_link sink (396.7 ps)
     gate-tree BUFx8 leaf 55 um from its driver          47.7 (wire)
     leaf driving 21 gate copies                         42.3
     gate copy ICGx4                                     43.8

About 90 to 100 ps pass before the first tree buffer, and each later stage
costs about 20 ps plus 5 ps of wire. With seven to nine stages, the median of
the free-running flops lies at 324 to 340 ps in every trial, while the stage
needs its latest sink at about 335 ps (the budget in the specification's
clock insertion delay section).

Trials
======

The table compares the trials with run 18's clock-tree stage. Hold buffers
are those that the stage's repair inserted.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - clk_link sinks (ps)
     - clk_link skew (ps)
     - clk_host sinks / skew (ps)
     - Balance bufs
     - Hold bufs
     - WNS / TNS (ns)
   * - 18
     - as committed
     - 317.8-396.7
     - 78.9
     - 291.8-338.5 / 46.6
     - 818
     - 3,631
     - -0.074 / -19.3
   * - t5
     - gate copies off the tree builder; each six copies fed by a BUFx12f
       from the net above the nearest leaf buffer
     - 302.2-410.9
     - 108.7
     - 264.7-381.7 / 117.1
     - 114
     - 7,672
     - -0.114 / -28.1
   * - t7
     - t5 with a trunk placed by the script: a BUFx16f at the centre,
       8 BUFx16f branches, 64 BUFx12f taps; the tree builder given the tap
       nets
     - 292.3-384.4
     - 92.1
     - 265.0-381.7 / 116.7
     - 200
     - 6,579
     - -0.069 / -15.9
   * - t9
     - t7 with each feed's copies within 30 um
     - 292.3-388.4
     - 96.0
     - 265.0-381.7 / 116.7
     - 177
     - 6,549
     - -0.069 / -15.7
   * - t10
     - t5 with 30 um groups, each feed driven from the nearest of the three
       tree levels above the leaf buffers
     - 302.2-425.1
     - 123.0
     - 264.7-378.3 / 113.7
     - 297
     - 8,001
     - -0.111 / -24.8

Trials that hung each gate copy directly on the net above its nearest leaf
buffer (with and without larger sink clusters) were stopped before the
clock report: hold before repair fell to between -0.22 and -0.69 ns, and in
one of them 829 copies landed on 33 nets. A 6 x 6 trunk of BUFx12f gave
clk_link latencies up to 541.8 ps.

Findings
========

- Taking the gate copies off the tree builder removes their separate tree
  and its split buffer: balance buffers fall from 818 to 114 to 297 and the
  free-running flops' median from 339.6 to about 325 ps.
- The host port's FIFOs are gated flops almost throughout, so the tree has
  few leaf buffers there, and their feeds end 80 to 100 um from the net
  that drives them (96 ps of wire on one). Those FIFO flops become the
  latest sinks, clk_host misses both limits, and hold buffers about
  double. Driving the feeds from higher levels made them early instead.
- The scripted trunk takes 10 ps off the earliest sinks but leaves the
  median at 324 ps, since its straight wires from the centre are long and
  wire repair adds buffers on them.
- Clock slew on the trace pipe's first stage: in run 18 all but two of the
  first-stage leaf buffers joined the ``trace_stage1`` fence, and the two
  others (``clkbuf_leaf_97`` outside it, ``clkbuf_leaf_185`` inside it) each
  drive flops inside the fence together with flops up to 36 um away outside
  it. No trial changed that.

Three different changes of structure missed the limits, after run 19's
four clustering trials. The clock limits stay open in ``signoff/pending``
with run 18's figures. Not tried: letting the tree builder take the gate
copies as ordinary flop sinks, an H-shaped trunk in place of straight wires
from the centre, and a shorter root wire from the north edge.
