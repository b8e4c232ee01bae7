# ============================================================================
# eco_route.tcl  --  the nets that the eco stage changed, routed again
# ============================================================================

# The eco stage left the nets whose pins it changed or moved without wires.
# Global routing gives them guides incrementally, and detailed routing
# routes them beside the wires of every other net.

read_db $::env(FLOW_BUILD)/5_3_eco_repaired.odb
source flow/setup.tcl
source flow/repair.tcl
source flow/extract.tcl
set ::clock_tree_built 1
read_flow_sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Guides for the nets without wires
# ----------------------------------------------------------------------------

# The trunk's rules are off for global routing, as in the global-route stage
set trunk_rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend trunk_rules $net $rule
        $net setNonDefaultRule NULL
    }
}
global_route -start_incremental
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(FLOW_BUILD)/5_4_eco_congestion.rpt
foreach {net rule} $trunk_rules {
    $net setNonDefaultRule $rule
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set last_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route \
    -output_drc      $::env(FLOW_BUILD)/5_4_eco_drc.rpt \
    -droute_end_iter $last_iteration \
    -verbose         1
check_antennas -report_file $::env(FLOW_BUILD)/5_4_eco_antenna.rpt

write_db $::env(FLOW_BUILD)/5_eco.odb

# ----------------------------------------------------------------------------
# Routed timing after repair
# ----------------------------------------------------------------------------

extract_routed $::env(FLOW_BUILD)/5_eco.odb $::env(FLOW_BUILD)/5_4_eco_after.spef
report_eco "routed, after repair"
