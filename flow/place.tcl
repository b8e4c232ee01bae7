# ============================================================================
# place.tcl  --  design repair, detailed placement and timing repair
# ============================================================================

read_db $::env(FLOW_BUILD)/3_place_global.odb
source flow/setup.tcl
read_flow_sdc

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------

# The clock controllers and the ring clock mux stay as written. Timing
# repair once cloned a controller's root gate, which split its clock net.
set_dont_touch [get_cells {u_link_clock.* u_host_clock.* u_ring_clock.*}]

repair_design

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0

# A repair buffer that the global placer leaves inside a trace fence has its
# nearest legal site above or below the fence, 42 um away beside the data
# macros, beyond the default search of 100 rows.
set max_move {60 60}
detailed_placement -max_displacement $max_move
optimize_mirroring
check_placement

# ----------------------------------------------------------------------------
# Timing repair at SS
# ----------------------------------------------------------------------------

# Both corners are loaded; setup repair reads the slow one. Hold waits for
# the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 70

detailed_placement -max_displacement $max_move
check_placement
unset_dont_touch [get_cells {u_link_clock.* u_host_clock.* u_ring_clock.*}]

write_db $::env(FLOW_BUILD)/3_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
report_design_area
report_cell_usage
