# ============================================================================
# func.sdc  --  functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds both test controls low. test_mode low clears each
# controller's clk_test select through its AND gate and sets the ring clock
# mux to clk_ring, so every register sees only its functional clock.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

set port_clock(link) clk_link
set port_clock(host) clk_host
set port_clock(ring) clk_ring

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
