==========================================
Muang-CXL Design Review
==========================================

.. sectnum::

Findings
========

The plan was reviewed against the requirements by working concrete cases
through it, and then fixed. The findings DR-1 to DR-11 came from that
review, and SR-1 to SR-6 from a second review of the fixed plan. Bench runs
are runs of the top-level testbench, selected by ``+test=NAME``. The
findings are listed below.

.. table:: Review findings
   :widths: auto

   =====  ========  ==========================================================  ==========================================================  ==========================================
   Id     Severity  Failing case                                                Fix                                                         Covered by
   =====  ========  ==========================================================  ==========================================================  ==========================================
   DR-1   high      With 64 flits unacknowledged, an ack of 63 after flits 0    Transmit stops new responses at 63 unacknowledged flits.    ``+test=retry``, Murphi message model
                    to 63 also means none, so the window never frees or a                                                                   (window 4 of 4 fails, 3 of 4 passes)
                    later RETRY replays accepted flits.
   DR-2   high      A read in the first cycle after reset reads unknown tag     Valid and LRU bits in flops cleared by reset, only tags     ``+test=first_access``, four-state reset
                    valid bits from the macro, or hits tag 0x3FFFFFF from an    in the macro.                                               simulation
                    all-ones start.
   DR-3   high      A link reset between AW and W acceptance drops the beats,   AW issued only with both beats in the host-side W FIFO.     ``+test=reset_link``
                    so B never returns, or stale beats pair with the next AW.   A link reset alone finishes issued bursts, holds issued
                                                                                VALIDs, discards R and B, then restarts the pointers.
   DR-4   high      ``scan_enable`` rising while ``clk_test`` is high makes     Glitch-free root mux, selects retimed on each clock's       clock controller simulation
                    the root mux add an edge, so capture gets three edges.      falling edge, ``scan_enable`` changed only with
                                                                                ``clk_test`` low.
   DR-5   medium    Synchronous-reset handshake outputs stay active up to one   Every handshake output ANDed with the asynchronously        ``+test=reset_link``, ``+test=reset_host``,
                    cycle after assertion, so a port takes a transfer in        asserted reset synchroniser output.                         ``+test=reset_ring``
                    reset.
   DR-6   high      W(A) then R(A) in one flit: R waits at the queue head for   Every request takes an entry and waits in its state. The    ``+test=ordering``, Murphi tracker model
                    W's B while W's data flit sits behind it. Deadlock.         queue stalls only when the tracker is full. Write data
                                                                                wait in the entry's completion store row.
   DR-7   high      After a miss every waiting hit writes and reads the         A waiting hit reads the tag at lookup, holds its way and    ``+test=workload``, ``+test=completions``
                    single-port completion store, so hits fall to 0.5 flit a    reads the data at release. A fill meeting two held ways
                    cycle.                                                      is skipped.
   DR-8   high      Four credits against a six-cycle loop give 0.67 flit a      Pool of 8: a 6-cycle loop, one credit for a REQ flit        ``+test=workload``, ``+test=backpressure``
                    cycle.                                                      waiting for its WDATA, one kept for ACK and RETRY.
   DR-9   high      LVT tree, controller and port driver give 360 to 400 ps     SLVT clock buffers and controller cells, LVT flops,         insertion-delay script
                    of insertion delay, over 350 ps.                            split 60, 120 and 170 ps.
   DR-10  medium    Slot 3 of a four-read flit leaves three cycles after slot   Macro pins driven from the request register, no repeater    ``+test=workload``
                    0, and a macro address from a flop adds one more.           registers. Slot 3 takes 13 cycles (measured).
   DR-11  medium    R1(A), R2(A) back to back on a miss: R2 is matched before   Join decided at compare with the older read's result.       ``+test=ordering``, Murphi tracker model
                    R1's miss is known, issues a second host read, and the
                    fills put one tag in both ways.
   SR-1   high      Entry 0 reads A and misses, entry 1 reads B and misses,     The leader's entry and row are freed only after every       ``+test=ordering``, Murphi tracker model
                    entry 2 reads A and joins entry 0. Entry 0 is freed and     joined read has been released, no earlier than the cycle
                    reused for write C before entry 2 is released, which then   after its own release. A released leader is not joined.
                    returns C's line.
   SR-2   high      The root mux's ``clk_test``-side select is retimed on       That select is a latch transparent while ``clk_test`` is    clock controller simulation, four-state
                    ``clk_test`` edges, which are missing in the system, so     low, forced off with no clock when ``test_mode`` is 0.      reset simulation
                    it can stay selected.
   SR-3   high      After a link reset alone the link side restarts against     Link logic (tracker, receive, transmit, link side of the    ``+test=reset_link``, ``+test=reset_all``
                    host FIFO pointers that are still draining.                 FIFOs) held in reset with no ``rx_credit`` until the host
                                                                                side reports through a synchroniser that it has drained
                                                                                and restarted.
   SR-4   high      A waiting request acts on a tag lookup made before an       The lookup is repeated when the wait ends, and only that    ``+test=ordering``, Murphi tracker model
                    older fill, and fills its line into a second way or         result decides hit, miss and any cache update.
                    updates a way that no longer holds it.
   SR-5   high      A RETRY that is itself corrupted leaves the requester       RETRY flits are unsequenced and accepted at any time.       ``+test=retry``, Murphi message model
                    waiting and the other end idle. The link hangs.             Each end repeats its RETRY every 256 link cycles until      (without the timeout it deadlocks)
                                                                                the expected flit arrives. Duplicates are dropped.
   SR-6   high      Withholding ``rx_credit`` does not stop flits               ``rst_link_n`` also resets the emulator's link end to no    ``+test=reset_link``, ``+test=first_access``
                    that the emulator sends on credits it held                  credit and sequence 0. The port grants its whole pool by
                    across a link reset.                                        ``rx_credit`` pulses after reset.
   =====  ========  ==========================================================  ==========================================================  ==========================================

Open findings
=============

DR-9 is open. ``make clock-report`` on run 18's extracted final database
gives 344.9 ps of insertion on clk_host, within the limit, but 411.4 ps of
insertion and 108.4 ps of skew on clk_link against 350 and 80 ps, and
no tree structure tried in runs 19 and 21 meets the limits at the
clock-tree stage. The finding stays open until ``make clock-report`` passes
on an extracted final database. Its budget is now split by tree part in
the specification's clock insertion delay section.

Model findings
==============

Writing and running the Murphi models found two more faults in the tracker
rules. They were fixed before the tracker RTL, and each is a test in the
ordering run.

.. table:: Model counterexamples
   :widths: auto

   =====  ========  ==========================================================  ==========================================================  ==========================================
   Id     Severity  Failing case                                                Fix                                                         Covered by
   =====  ========  ==========================================================  ==========================================================  ==========================================
   T-1    high      R0(A) misses and gets its line. R1(A) is compared in the    A leader goes to KEEP at release and is freed in a later    ``+test=ordering`` with the host delay
                    cycle R0 is released. R0 sees no joined read and is freed   cycle once no joined read names it. A KEEP leader is        swept over R1's compare, Murphi tracker
                    while R1 joins it.                                          never joined.                                               model
   T-2    high      W0(A) gets its B in the cycle R1(A) is matched, so R1       A read waits for the youngest older entry of its line, a    ``+test=ordering`` with W0's B in R1's
                    waits. R2(A) is matched next cycle with no older write      write until its B, a read until it has looked up.           match cycle, Murphi tracker model
                    left and looks up before R1, so A is read from the host
                    twice.
   =====  ========  ==========================================================  ==========================================================  ==========================================

