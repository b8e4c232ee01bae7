=====================================
Run 03: mutants on the first full RTL
=====================================

.. sectnum::

Result
======

The first function run on the full RTL (commit 418f09a) passed lock,
design and bench, and failed mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 72 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for equivalence: the design has a loop or a
                 cell that the prover cannot model

Diagnosis
=========

Four survivors sat in the clock controllers, the ring clock mux and the
reset synchronisers' test bypass, which the bench never reached because it
holds ``test_mode`` low. Two sat in the tracker (a failed write to a cached
line landing on one entry only) and one in transmit (the ACK flit's
acknowledgement). Three more are equivalent, and the prover could not show
it because the design holds an inferred memory (``$mem_v2``):

* ``store_addr[5]`` stuck at 0. With 24 tracker entries every store access
  addresses a row below 32, and ``rd_rsp_id`` addresses the store only when
  a beat is expected, which needs an ID below 24.
* Bit 0 of the host side's synchronised W FIFO write pointer inverted. The
  count is used only in the test "count at least owed + 2". Every write is
  two beats, so count minus owed always has the parity of the pointer, and
  an error of one in either direction gives the same decision.
* ``entry_valid_q[22]`` stuck at 1 in the lookup vector. An invalid entry is
  always in the released phase, which a lookup never matches.

Fix
===

A second bench of the top (``muang_cxl_test_tb``) runs functional mode with
``clk_test`` stopped, shift, link and host capture and the reset bypass, all
observed at the ports. The main bench now checks that every ACK flit carries
an acknowledgement that the previous flit did not, and repeats the failed
write to a cached line over 32 rounds so that it lands on every entry.

.. table:: Mutants before and after

   ========  ===============  ===============
   Draw      Run 03 (before)  After the fix
   ========  ===============  ===============
   all       22 of 30         27 of 30
   control   19 of 20         20 of 20
   ========  ===============  ===============

Open
====

At a release only the main bench counts, and it caught 24 of 30 alone
(80%, bar 85%). The test-mode checks have since moved into the main bench's
ring run, and an LRU check into its ordering run. On the RTL of commit
216be0a, signoff run --only lock,design,bench,mutants,coverage (commit
32b3cc0) gives:

.. code-block:: text

   note: all: 96.7% by the design's own bench alone, which is what binds at a release
   note: survivor 13 (all): rtl/cxl_sync.sv:16: u_host_port.u_w_fifo.u_write_gray_sync.q[0] inverted (Yosys's $dff, pin Q, bit 0 of 4)
   note: control: 95.0% by the design's own bench alone, which is what binds at a release
   note: survivor 96 (control): rtl/cxl_tracker.sv:139: u_tracker.sweep[5] stuck at 1

Survivor 13 is the equivalent W FIFO pointer bit described above. Survivor
96 is not proven equivalent. From the RTL it ends a cut-off write in entry
0 one cycle earlier, and no test at the ports has been found that tells
the two apart, so it stays listed as a weakness of the bench.
