# ============================================================================
# capture.sdc  --  at-speed capture mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Capture holds test_mode high. Each fast domain gets its launch and
# capture pulses through the pulse gate of its controller. scan_enable is
# left free, because it falls ahead of the pulses within the same pattern
# (section Scan enable below).
set_case_analysis 1 [get_ports test_mode]

# scan_enable falls while clk_test is low, so the clk_test select latch of
# each controller loads 0 before the next clk_test edge and keeps it through
# the capture, and clk_test never reaches a fast domain in this mode.
set_case_analysis 0 [get_pins {u_link_clock.u_test_latch/Q u_host_clock.u_test_latch/Q}]

# test_capture_host is left free. It only chooses which sequencer opens its
# pulse gate, and both pulse gates stay live in timing, so one run times
# the link and the host domain together at the fast period, each against
# its own launch and capture pair. The crossings between the two keep the
# bound that they have in functional mode.

set port_clock(link) clk_link
set port_clock(host) clk_host
set port_clock(ring) clk_test

source [file join [file dirname [info script]] muang_cxl.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# With scan_enable low every scan flop takes D, so scan_in reaches only the
# unselected leg of the first flop of each chain and scan_out is not
# observed. The paths from scan_in cross from clk_test into the chains'
# own clocks, so they keep a bound rather than a period: the tester's
# 4000 ps input delay plus 1000 ps of wire to the first flop, the same
# wire that shift mode times against clk_test. Hold stays. Until the
# chains are stitched scan_in reaches nothing, so the exceptions are only
# set once it does.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[0]}]]]} {
    set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_in[*]}] ;# tester input delay plus one fast period of wire
    set_false_path -setup -to   [get_ports {scan_out[*]}] ;# scan_out unobserved with scan_enable low
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set select_latches [get_pins {u_link_clock.u_test_latch/D u_host_clock.u_test_latch/D}]
set synchronisers  [get_pins {u_link_clock.u_scan_sync.meta*/D u_host_clock.u_scan_sync.meta*/D}]
set pulse_enables  [get_cells {u_link_clock.u_fast_enable u_host_clock.u_fast_enable}]

# scan_enable is lowered after the last shift edge and raised after the
# capture, each time in the low phase of clk_test and at least 3.0 ns before
# its rising edge. It has no phase to either fast clock, so it is timed as
# an asynchronous input. Each controller launches its first pulse at least
# three fast periods after the fall reaches its synchroniser, so the fall
# must reach every SE pin and clock gate within three periods of the port.
# The ring registers take it at the next clk_test edge, 3.0 ns or more after
# the port, so the same bound serves them. Clock latency is left out, which
# is pessimistic, since every fast-domain register is clocked through its
# controller's root gates, after the synchroniser.
set_max_delay 3000 -ignore_clock_latency -from [get_ports scan_enable]

# Each controller's clk_test select must clear before its pulse gate's
# enable flop samples on the falling fast edge, two and a half periods after
# the synchroniser's edge. The select latch gets two periods, and half a
# period is left for the select gates and the flop's setup. The
# synchronisers get the same bound, so that the capture pulse, at most five
# periods after the fall reaches them, comes before the tester raises
# scan_enable again, at least 8 ns after the fall.
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_enable] -to [concat $select_latches $synchronisers]

# The fall comes at least 5 ns after the last shift edge, and no fast edge
# reaches a scan flop or clock gate until the launch pulse. The rise comes
# after the capture pulse, again 5 ns or more after a clk_test edge.
set_false_path -hold -from [get_ports scan_enable] ;# moves only while no edge samples it

# With scan_enable free, each pulse gate's enable reaches its clk_test
# select latch through the AND with scan_enable. The two selects hand over
# without a common clock, so this crossing keeps the one fast period bound
# of the other crossings, with no hold.
set_max_delay 1000 -ignore_clock_latency -from $pulse_enables -to $select_latches
set_false_path -hold -from $pulse_enables -to $select_latches ;# asynchronous clocks, no hold

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In test mode each reset bypasses its synchroniser and reaches every flop
# of its domain directly. The tester changes it only while the clocks are
# stopped, with the scan inputs' 4 ns budget, and holds it through every
# shift and capture, so its bound is the rest of the 10 ns test clock
# period rather than one fast period.
set_max_delay 6000 -ignore_clock_latency -from [get_ports {rst_link_n rst_host_n rst_ring_n}]
