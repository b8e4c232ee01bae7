=================================================================
Run 29: the port's defect mends through the flow
=================================================================

.. sectnum::

Purpose
=======

Nine defects were found at the block's ports: two host reads of one line
after a read's wait ends, cached lines that still hit after the window
base changes, a transmit credit count that wraps at 128, a link deadlock
after two link errors under load, a lost ACK that is never sent again,
replays of flits already acknowledged, a tracker that fails above 32
entries, host and link reset levels used as data in the other domain
without a synchroniser, and ``scan_enable``'s fall left untimed against
the capture launch. This run takes the mended RTL and constraints through
a new synthesis and layout (the routed databases of earlier runs were not
kept on this machine, so no eco on a routed database could carry the
change), with the completion store moved as run 28 found.

Tests and mends
===============

Each defect has a test that failed on the RTL of 40e7c88 and passes on the
merged RTL. The main bench keeps its twelve runs; the tests were added to
them, and two own tests in ``tests/`` cover what the main bench may not do
(override a parameter, reach inside the design).

.. code-block:: text

   defect                              test (failure on 40e7c88)                          mend
   two host reads of one line          ordering run, read race and the host model's      be4b48a
                                       check of two reads of one line outstanding:
                                       "AR ID 16 reads line 00002d3ac while ID 17
                                       still reads it" at R2 delay 19
   stale lines after a base change     ring run: "line 22327491b read under two window   e4f7b3e, 25cc336
                                       bases gave 1 host reads, two are due"
   transmit credits wrap at 128        backpressure run, "transmit credits 128 and        6d18e0f
                                       300": "read unanswered after 300 cycles, with
                                       128 transmit credits given to the idle port"
   deadlock after two link errors      every run's last-credit check and the             c009235, 69d0fbf
                                       backpressure run's "two link errors": "port sent
                                       sequenced flit 54 (kind 8) on its last transmit
                                       credit"
   lost ACK never sent again           retry run, "lost ACK": "after 4 RETRY flits in     765bb6e
                                       768 cycles the port still acknowledges 63"
   replay of acknowledged flits        retry run, "RETRY under scarce credit": "port      13b7c96
                                       replayed flit 57 16 cycles after the emulator
                                       acknowledged it"
   tracker above 32 entries            tests/tracker_entries at 48: "tracker: the pick    8a80ef2
                                       is written for 17 to 32 entries, not 48", and
                                       "63 requests unanswered"
   reset levels used as data           tests/reset_domains: host_down changed 36 times   18ec859, 58e51ff
                                       off clk_link's edges with the tracker out of
                                       reset, link_up_host 30 times off clk_host's
   scan_enable's fall untimed          tests/clock_controller's lag check, and the       3ead048, 7744f51
                                       capture constraints' bounds (no check timed it)

The link deadlock is mended in the protocol: neither end spends its last
credit on a sequenced flit, so an ACK or a RETRY always finds a credit
(specification, section "Credit loop"). With the emulator keeping one of
the 8 receive credits, a stream of REQ flits with write slots left gaps
(48 flits in 55 cycles); the receive side now loads a freed credit into the
``rx_credit`` register one cycle sooner, which takes the loop to 6 cycles
and the stream back to one flit a cycle with the pool of 8. The Murphi
message model takes the same rule at both ends and passes (20.0 M states,
191 s on two threads); at its committed size it cannot reach the deadlock,
which a larger scratch copy of it found with the old rule and not with the
new one.

Sign-off's crossing entry for the host side's holding state named "the
other domain's FIFO ends" as its endpoints but took every register behind
them. With its ``to`` list narrowed to the other domain's reset
synchronisers, ``signoff run --only crossings`` on a placed database of
40e7c88 failed with 866 unlisted crossings from ``u_host_port.holding``
into the tracker, the line cache and completion store and the link-side
FIFO ends, in capture mode. On this run's scan-stitched database
(``3_scan_stitch.odb`` copied as the final database into a scratch
checkout) it passes, 14 of 14 items.

Function checks on the merged RTL (``signoff run --only
lock,design,bench,mutants,coverage -j 3``): bench 18 of 18 items, lines
100.0% and branches 99.4%, mutants 30 of 30 and 19 of 20 in control. The
survivor is ``u_tracker.sweep[5]`` stuck at 1, the valid bit of the pick of
the oldest entry whose write was lost when the host side went down. The
read-hit stream stays at 1000 flits per 1000 cycles and the read-hit
latency at 13 cycles. ``tests/tracker_pick`` proves the tracker equal to
its one-hot reference (17,175 points) after the same read-probe hold and
cache flush port were put into the reference; ``tests/tracker_entries``
passes at 48 and 32 entries (about 6 minutes), ``tests/reset_domains``
passes its three runs, and ``tests/clock_controller`` passes with 68
captures, the shortest lag 3.001 ns (link) and 3.007 ns (host).

Flow
====

``make global-route THREADS=8`` on this checkout (synthesis of the merged
RTL, 91,060 cells and 30,961 um2 against 90,658 and 30,925 for 1233998).

.. code-block:: text

                                  run 28 (40e7c88)     run 29
   synthesis cells                90,658               91,060
   gpl weighted congestion        1.620                1.581
   gpl inflation                  +29%                 +72%
   placement WNS / TNS            -1.3 / -2.3 ps       -3.5 / -10.4 ps
   trial route (flow reserves)    5 overflow, 1.587 m  8 overflow, 1.630 m
     cells over  M2 / M3          3,880 / 2,334        4,363 / 3,128
                 M4 / M6          840 / 425            926 / 686
   clock tree setup WNS / TNS     -34.3 ps / -2.14 ns  -15.6 ps / -0.49 ns
   clock tree hold                +4.3 ps              +4.1 ps
   extra global-route passes      11                   13
   global-route wire              1.764 m              1.804 m
   setup before timing repair     -146.0 ps (647)      -224.8 ps (373)
   setup after repair             -11.9 ps             -6.3 ps (2 endpoints)
   setup, closing report          -11.9 ps / -0.04 ns  -118.8 ps / -5.73 ns
   hold, closing report           -37.7 ps             -42.5 ps

The placement of this netlist inflated its cells for routability more than
run 28's did (+72% against +29%) and its quick global route shows more
cells over their tracks on M3 (3,128 against 2,334, run 18's routed layout
2,386), so run 28's detailed-routing trial is a guide for this layout, not
a measure of it.

The global-route stage first stopped after its design repair (about 75
minutes in): the probe of the synchronisers' first stages found no
shift-mode hold check at ``u_host_port.u_link_up_sync.meta/SI``. That
synchroniser (18ec859) takes ``u_link_reset_host``'s output, which test
mode takes straight from ``rst_link_n``, a port that shift mode bounds by
``set_max_delay`` alone and that the tester holds through every shift.
The probe now leaves that pin out while it has no shift-mode path
(e2037d0), and any other first stage without a check still stops the
stage. A first restart also ran the clock-tree stage again, because the
change was first made in ``flow/repair.tcl``, which that stage reads too;
it was stopped, the change moved into ``flow/shift_hold_probe.tcl``, and
the clock-tree stamp written back as it had been (the same content hash
of the same inputs), so the clock-tree database of 01:01 stands.

Setup repair on global-route parasitics started from -224.8 ps on 373
endpoints (the worst at ``u_tracker.entry_write_wait_q[14]``) and ended at
-6.3 ps on 2, but the stage's closing report, read after the last
incremental global route, gives -118.8 ps and a TNS of -5.73 ns (run 28:
-11.9 ps on both). Which paths the last route made slower was not read
before the first version of this record was written. The worst path
(``u_tracker.late_hit_q[11]`` to ``entry_write_wait_q[14]``, read on the
stage's database with its own global-route parasitics) spends 163.5 ps on
its last wire (32 fF), 130.9 ps at an AND3x4 output and 170.9 ps at an
OAI22x1, and its capture clock is 56.6 ps earlier than its launch clock.
The guides of this database put the most cells over their tracks in the
same squares as run 28's (x 140 to 180 um, y 40 to 80 um: 1,091, 1,078 and
996 cells), where the corridor clearing moved 1,445 cells.

On the second pass the probe listed 46 first stages and the stage put 78
delay cells on 23 of them; the two config-ring synchronisers stay short in
shift mode (-184.7 and -183.6 ps need eight cells, six fit their
functional setup slack), as in earlier runs.

The placed layout (``make layout-image``, ``runs/29_placed.png``) shows the
completion store pair under the west half of the data field's middle
opening.

Trial: global route without the corridor clearing
=================================================

Run 28's guides put the global-route databases' worst squares where the
corridor clearing had moved its cells, so the global-route stage was run
again on this run's clock-tree database with the ``clear_corridors`` call
left out (a scratch checkout of e2037d0, the stage script run directly at
8 threads, beside run 28's routing):

.. code-block:: text

                                      with clearing     without
   extra global-route passes          13                10
   global-route wire                  1.804 m           1.772 m
   buffers from design repair         1,657             1,420
   setup before timing repair         -224.8 ps (373)   -163.4 ps (259)
   setup after repair (closing)       -118.8 ps, -5.73  -28.8 ps, -0.17 ns
   hold (for the eco stage)           -42.5 ps          -47.4 ps
   cells over, die M2 / M3            7,401 / 5,582     6,769 / 4,443
                   M4 / M6            2,857 / 1,217     1,772 / 836
   worst 20 um square                 1,091             586

A quick global route of the clock-tree database as it stands (no
clearing, no repair) already shows the hot squares: x 160 to 180 um, y 60
to 80 um with 835 cells over their tracks, x 180 to 200 um, y 140 to 160 um
(west of the retry pair) with 711, and x 180 to 200 um, y 40 to 80 um with
526 each, against the placed database's lighter figures, because the clock
trees' wires and the stage's repair come in after placement. The traffic
between the middle of the core and its south-east quarter, under the east
half of the data field, crosses there; the store's move took it off the
macro corners but not out of that 67 um band.

Without the clearing the stage needs fewer passes and less wire, repair
adds fewer buffers, the closing setup figure is 90 ps better, and the cells
over their tracks fall by 10 to 40% on M2 to M6, the hot squares by about
half. The flow leaves the clearing out from the commit that adds this
paragraph, so run 29's global-route stage must be run again; its detailed
routing is the next step, judged against run 28's trial (1,905 violations
after its ninth pass, 05:30, still falling by 8 to 25% a pass).

Not done
========

Detailed routing, the eco stage, the final stage and a whole sign-off run
of this layout have not been run, so its routing, slack, hold, clock and
electrical figures are not known. Run 28's detailed-routing trial held the
memory that a second router would need. The capture-mode bounds on
``scan_enable`` were measured at placement only (worst 330 ps of slack at
``u_host_clock.u_test_latch/D``, 714 ps at a clk_link SE pin).
