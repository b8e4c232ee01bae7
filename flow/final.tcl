# ============================================================================
# final.tcl  --  fill, supplies and the final database
# ============================================================================

# The eco stage's database, or the routed one where the run leaves the eco
# out (ECO=0 in flow/backend.mk)
read_db $::env(FINAL_INPUT)
source flow/setup.tcl

# ----------------------------------------------------------------------------
# Power grid drawn again
# ----------------------------------------------------------------------------

# The grid is drawn again from its definition in flow/grid.tcl, so that a
# change to the mesh on M8 and M9, which no signal uses, needs no new
# placement or routing. The layers below come out as the grid stage drew
# them: on run 12c's routed database every layer and cut layer of the
# redrawn grid held the same number of shapes as before.
source flow/grid.tcl
pdngen -ripup
pdngen -reset
define_grid
pdngen

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decaps first, so the widest gaps hold capacitance, then plain fillers.
# Gaps beside SLVT cells need fillers of that implant (DPL-0050).
set fill {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill
check_placement

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

write_db      $::env(FLOW_BUILD)/6_final.odb
write_def     $::env(FLOW_BUILD)/6_final.def

# Taps, fillers and decaps have no function, so the netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(FLOW_BUILD)/6_final.v

report_design_area
