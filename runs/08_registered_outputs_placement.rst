=============================================
Run 08: placement with registered AXI outputs
=============================================

.. sectnum::

Result
======

The RTL of commit 216be0a was synthesised and placed with the stage
scripts of the commit that adds this record, in its own build folder on
eight threads. It meets the trial placement's bar of WNS no worse than
-0.050 ns at SS in functional mode.

.. code-block:: text

   86140 3.04E+04 cells
   worst slack max -217.28          (after global placement)
   worst slack max -4.02            (after repair_design and repair_timing)
   tns max -48.47
   Design area 33812 um^2 58% utilization.

.. table:: Placement before and after

   ==========================  ===================  ===================
   Figure                      Run 05 (ed40d5d)     Run 08 (216be0a)
   ==========================  ===================  ===================
   Synthesised cells           86,239               86,140
   WNS after global placement  -0.409 ns            -0.217 ns
   WNS after repair            -0.149 ns            -0.004 ns
   TNS after repair            -44.0 ns             -0.048 ns
   Placed cells (with taps)    103,584              103,931
   Cell area with macros       33,849 um2           33,812 um2
   ==========================  ===================  ===================

Changes
=======

Run 05's two groups of failing paths were taken out in the RTL.

* The W, AW and AR channels drive their pins from an output register with
  a skid word behind it. The 2:1 slot mux and its select, which fanned out
  to 257 loads, are gone from the path to the pins.
* The tracker compares the next request's line with every entry one cycle
  ahead, so the wait decision starts from a register. An assertion in the
  tracker holds the registered match equal to the direct compare for every
  valid entry, and the bench builds with assertions on.

In the flow, each fast clock's controller is set down beside its clock
port and fixed through global placement, and clock nets are estimated on
M5 in every stage. The first attempt held the controllers in small region
fences (ten rows of 10 um), which made the global placer diverge:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

The controllers' cells are now placed by script in the rows next to the
port instead.

Not checked
===========

The scan-enable net was freed from case analysis from this run on, so that
design repair builds its buffer tree. In run 07 it had one driver for
22,991 pins, which reached global routing unbuffered. The effect on
placed timing was not measured apart.
