# ============================================================================
# route.tcl  --  global route, repair and antennas
# ============================================================================

read_db $::env(FLOW_BUILD)/4_cts.odb
source flow/setup.tcl
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_flow_sdc

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Pin access crowds M2, so it keeps the most spare capacity. The macros
# block M1 to M4, which leaves M6 as the only horizontal layer over them.
# With less in reserve on M4 and M6, global route finished where the
# detailed router then met more wires than fit (run 27); with the
# completion store off the field's corners these reserves route globally
# with little overflow (run 28).
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

source flow/repair.tcl

# Global routing gives up a net's rule where it is crowded, one net at a
# time with ten more passes each (GRT-0273), which never finished here. The
# trunk's rules are taken off for global routing and put back for detailed
# routing, which spaces those few nets within their guides.
set trunk_rules {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend trunk_rules $net $rule
        $net setNonDefaultRule NULL
    }
}
puts "route: [expr {[llength $trunk_rules] / 2}] trunk nets routed globally without their rule"

pin_access
set congestion $::env(FLOW_BUILD)/5_1_congestion.rpt
file delete $congestion

# Detailed routing starts only without overflow. ROUTE_ALLOW_OVERFLOW=1
# lets a first look at a layout go on with the overflow that is left after
# ROUTE_CONGESTION_ITERATIONS passes; such a run is not a sign-off run.
set allow_overflow [expr {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW)}]
set iterations [expr {[info exists ::env(ROUTE_CONGESTION_ITERATIONS)] ? $::env(ROUTE_CONGESTION_ITERATIONS) : 50}]
global_route -congestion_iterations $iterations -allow_congestion \
    -congestion_report_file $congestion -verbose

set overflow_gcells 0
if {[file exists $congestion]} {
    set report [open $congestion]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} {
            incr overflow_gcells
        }
    }
    close $report
}
if {$overflow_gcells > 0} {
    write_db $::env(FLOW_BUILD)/5_1_global_route_overflow.odb
    if {!$allow_overflow} {
        puts "route: FAIL global route leaves $overflow_gcells congested gcells, see $congestion"
        exit 1
    }
    puts "route: global route leaves $overflow_gcells congested gcells; detailed route goes on (ROUTE_ALLOW_OVERFLOW)"
} else {
    puts "route: global route without overflow"
}


# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# ROUTE_REPAIR=0 leaves the clock-tree stage's repair as it is and goes
# straight on to detailed routing.
#
# Design repair keeps 20% of slew and 10% of capacitance in hand: run 17
# was repaired here to the limits, and its routed wires left 409 pins over
# the 0.32 ns slew limit at SS (worst 0.42 ns).
#
# Setup repair works on every failing endpoint (-repair_tns 100). The
# clock-gate balancing of the clock-tree stage moves clk_host's mean
# arrival, and with it the host inputs' delay, 45 ps later: run 18's
# clock-tree stage left 826 endpoints failing, 185 of them the AXI W
# output register behind host_wready, and its worst-path-only repair
# ended at -0.074 ns with 19.3 ns of TNS.
#
# The synchroniser first stages' SI pins get delay cells where shift-mode
# hold is short (delay_sync_first_stages, flow/repair.tcl), as the scan
# inputs do: the flow's functional constraints have no such check.
#
# Hold is not repaired here. On global-route parasitics hold repair ran
# for over an hour on run 18's 6,040 endpoints without finishing its first
# pass (run 12d: over 20 minutes on 2,534), while the setup repair above
# took ten minutes. Hold went from +0.005 ns at the clock-tree stage to
# -0.037 ns here in run 17 and -0.034 ns at sign-off (FF); the eco stage
# repairs it on the parasitics extracted from the routed wires.
set repair [expr {![info exists ::env(ROUTE_REPAIR)] || $::env(ROUTE_REPAIR)}]
if {$repair} {
    # Each repeater that repair adds is routed again at once, with the
    # congestion passes of the last global route. Stack samples in runs 23
    # and 24 found every repeater in those passes (getOverflow2Dmaze), and
    # repair did not finish its first pass in 40 and 12 minutes. Two
    # passes serve there; the incremental routes below get the whole count.
    grt::set_congestion_iterations 2
    estimate_parasitics -global_routing
    repair_design_all -slew_margin 20 -cap_margin 10
    delay_scan_inputs HB4xp67_ASAP7_75t_L 3
    delay_sync_first_stages HB4xp67_ASAP7_75t_L

    global_route -start_incremental
    join_fences
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_iterations $iterations \
        -congestion_report_file $congestion

    grt::set_congestion_iterations 2
    estimate_parasitics -global_routing
    repair_timing -setup -repair_tns 100 -max_utilization 75

    global_route -start_incremental
    join_fences
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_iterations $iterations \
        -congestion_report_file $congestion
}

set overflow_gcells 0
if {[file exists $congestion]} {
    set report [open $congestion]
    set overflow_gcells [regexp -all {violation type:} [read $report]]
    close $report
}
puts "route: $overflow_gcells congested gcells after repair"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The technology LEF gives no antenna rules, so this normally finds nothing
if {[check_antennas -report_file $::env(FLOW_BUILD)/5_antenna.rpt] > 0} {
    repair_antennas -iterations 5 -ratio_margin 20
}

# The trunk gets its rule back for detailed routing
foreach {net rule} $trunk_rules {
    $net setNonDefaultRule $rule
}

write_db $::env(FLOW_BUILD)/5_1_global_route.odb

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
