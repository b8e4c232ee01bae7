# ============================================================================
# capture.sdc  --  at-speed capture mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Capture holds test_mode high and scan_enable low. Each fast domain gets
# its launch and capture pulses through the pulse gate of its controller.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# With scan_enable low the clk_test select latch of each controller loads 0
# while clk_test is low, and stays 0 for the whole capture, so clk_test
# never reaches a fast domain in this mode.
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
# Resets
# ----------------------------------------------------------------------------

# In test mode each reset bypasses its synchroniser and reaches every flop
# of its domain directly. The tester changes it only while the clocks are
# stopped, with the scan inputs' 4 ns budget, and holds it through every
# shift and capture, so its bound is the rest of the 10 ns test clock
# period rather than one fast period.
set_max_delay 6000 -ignore_clock_latency -from [get_ports {rst_link_n rst_host_n rst_ring_n}]
