# ============================================================================
# extract.tcl  --  parasitics from the routed wires, and the eco reports
# ============================================================================

# Sourced by eco.tcl and eco_route.tcl after setup.tcl.

# The technology LEF gives the cuts no resistance. Each via layer gets the
# extraction rules' figure per cut, in ohms.
proc extract_routed {spef} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [$tech findLayer $layer] setResistance $ohms
    }
    if {![info exists ::eco_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::eco_corner X
    }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

proc report_eco {when} {
    puts "eco: $when"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
