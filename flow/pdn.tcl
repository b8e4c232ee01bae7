# ============================================================================
# pdn.tcl  --  taps, supplies and power grid
# ============================================================================

read_db $::env(FLOW_BUILD)/2_3_pins.odb
source flow/setup.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
    -distance          25 \
    -tapcell_master    TAPCELL_ASAP7_75t_L \
    -endcap_master     TAPCELL_ASAP7_75t_L \
    -halo_width_x      2 \
    -halo_width_y      2

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

source flow/grid.tcl
define_grid
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_BUILD)/2_4_pdn.odb
