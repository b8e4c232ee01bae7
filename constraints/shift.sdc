# ============================================================================
# shift.sdc  --  scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds test_mode and scan_enable high. Every scan flop takes SI and
# the ring clock mux selects clk_test.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

# After the last capture window each controller's pulse gate enable falls
# and its clk_test select latch rises, and both hold while scan_enable stays
# high. Holding them here leaves clk_test alone on every chain, while the
# fast clocks still time the capture sequencers at the fast period.
set_case_analysis 0 [get_pins {u_link_clock.u_fast_enable/QN u_host_clock.u_fast_enable/QN}]
set_case_analysis 1 [get_pins {u_link_clock.u_test_latch/Q u_host_clock.u_test_latch/Q}]

set port_clock(link) clk_test
set port_clock(host) clk_test
set port_clock(ring) clk_test

source [file join [file dirname [info script]] muang_cxl.sdc]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In test mode each reset bypasses its synchroniser and reaches every flop
# of its domain directly. The tester changes it only while the clocks are
# stopped, with the scan inputs' 4 ns budget, and holds it through every
# shift and capture, so its bound is the rest of the 10 ns test clock
# period rather than one fast period.
set_max_delay 6000 -ignore_clock_latency -from [get_ports {rst_link_n rst_host_n rst_ring_n}]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every scan flop takes SI while scan_enable is high. The kit's scan flops
# carry an unconditional D check beside those conditioned on SE, which case
# analysis does not turn off, so the D checks are disabled in this mode.
set_disable_timing -from CLK -to D [get_lib_cells {*/SDFHx*_ASAP7_75t_*}]

# A synchroniser's first stage stays off the chains, with SI on its own D
# net or behind delay cells from it. What it takes at the last shift edge
# reaches the logic behind its second stage at the capture pulses, so hold
# at its SI is timed here like any other; the flow repairs it with delay
# cells on the SI leg (delay_sync_first_stages in flow/repair.tcl).
