# ============================================================================
# setup.tcl  --  libraries, cells and wire models for every stage
# ============================================================================

source flow/libraries.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The platform's list, and the flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

source $platform/setRC.tcl

# The platform's clock wire estimate is 51 ohm/um; the tree runs on M4 to M7
# and M5 has 19, so clock nets are estimated on M5 in every stage.
set_wire_rc -clock -layer M5

# Signals stay on M2 to M7, the clock tree on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform gives M8 and M9 no resistance, which stops drop analysis on
# the mesh. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The stages after global placement read the functional constraints with
# scan_enable freed from its case analysis. Held at 0, its net is a constant
# that design repair leaves unbuffered (one driver for every scan flop), and
# the shift paths from each flop to the next one in its chain get no hold
# repair. Freed, they are timed on the functional clocks, which share the
# trees that shift mode uses. Sign-off times each mode with its own case
# analysis.
proc read_flow_sdc {} {
    read_sdc $::env(FLOW_SDC)
    unset_case_analysis [get_ports scan_enable]
}
