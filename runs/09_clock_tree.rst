=============================
Run 09: clock trees of run 08
=============================

.. sectnum::

Result
======

Run 08's placement was stitched into 16 chains and taken through the
clock tree twice, both times with each macro hung through its own buffer
and a hold-buffer budget of 20%. The first tree (eight threads) lacked the
controller, root and clustering changes below; the second (four threads)
is the tree script of commit e991dfb. Figures are the stage's own at SS
and FF with placement parasitics. The latencies include the controllers'
own flops, which sit at 3.5 ps.

.. code-block:: text

   first tree                              second tree
   [INFO RSZ-0032] Inserted 16338 hold     [INFO RSZ-0032] Inserted 16296 hold
                   buffers.                                buffers.
   worst slack max -59.68                  worst slack max -51.52
   worst slack min -164.77                 worst slack min -123.01
   clk_link latest sink 541.25 ps          clk_link latest sink 500.58 ps
   clk_host latest sink 437.66 ps          clk_host latest sink 402.37 ps

.. table:: Clock tree before and after

   ===============================  ==========  ===========
   Figure                           First tree  Second tree
   ===============================  ==========  ===========
   Setup WNS (ns)                   -0.060      -0.052
   Hold WNS (ns)                    -0.165      -0.123
   Hold buffers                     16,338      16,296
   clk_link latest sink (ps)        541         501
   clk_host latest sink (ps)        438         402
   ===============================  ==========  ===========

Diagnosis
=========

The latest clk_link sink's clock path, from the first tree:

.. code-block:: text

     8.3    8.3 ^ clk_link (in)
    28.3   36.6 ^ u_link_clock.u_fast_gate/Y (AND2x2_ASAP7_75t_SL)
    28.8   65.4 ^ wire29288/Y (BUFx12f_ASAP7_75t_L)
    65.8  131.2 ^ u_link_clock.u_root/Y (OR2x2_ASAP7_75t_SL)
    25.2  156.5 ^ delaybuf_15_clk_link/Y (BUFx12f_ASAP7_75t_SL)
          ...     (seven delay buffers in all)
    14.8  263.2 ^ clkbuf_regs_1_clk_link/Y (BUFx12f_ASAP7_75t_SL)
          ...     (eight tree levels)
    28.8  467.8 ^ clkbuf_leaf_1231_link_clock_regs/Y (BUFx8_ASAP7_75t_SL)

Three causes were read from it.

* Design repair had put a buffer inside the controller, between the pulse
  gate and the root OR2, and the OR2x2 root drove the tree with a slew of
  77 ps.
* The tree builder treats the 35 clock gates of clk_link as macro sinks and
  builds them a tree of their own, in clusters of up to four gates across
  up to 168 um. To balance that tree and the gated subtrees below it, it
  delays the whole register tree by seven buffers (105 ps).
* The leaves of the register tree differ by up to 130 ps, because some
  lowest-level buffers drive clusters across long wires (80 ps on one
  leaf).

The second tree keeps the controllers' nets free of repair buffers, uses
OR2x6 at each root and clusters the clock gates in pairs within 30 um.
That gained 40 ps of insertion and 42 ps of hold. The register tree's
spread and the delay chain remain, and hold repair again inserted about
16,000 buffers, mostly on the shift paths between neighbouring flops of
different gated branches.

Open
====

Insertion delay (limit 350 ps) and skew (limit 80 ps) are not met. The
next step is the register tree's leaf clustering (smaller diameter, so
that no leaf drives across a long wire) and the gated branches' depth, so
that the balancing chain at the root can go.
