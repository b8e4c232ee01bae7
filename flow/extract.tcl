# ============================================================================
# extract.tcl  --  parasitics from the routed wires, and the eco reports
# ============================================================================

# Sourced by eco.tcl and eco_route.tcl after setup.tcl.

# Extraction runs in a session of its own, on the database as it is on
# disk, and the session that asks for it reads the SPEF. Extracting in the
# session that then saved the database for routing left zero-length wire
# segments behind ("Error2: bp.y() >= ep.y()" in detailed routing), and the
# detailed router then reported millions of violations and stopped
# (run 13a's eco). The technology LEF gives the cuts no resistance: each via
# layer gets the extraction rules' figure per cut, in ohms.
proc extract_routed {odb spef} {
    set script [file rootname $spef].tcl
    set out [open $script w]
    puts $out [format {
read_db %s
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file %s
write_spef %s
} $odb $::platform/rcx_patterns.rules $spef]
    close $out
    exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $script \
        > [file rootname $spef].log 2>@1
    if {![file exists $spef]} {
        error "extraction of $odb wrote no $spef"
    }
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

# Signal nets with two or more pins and no wire. The eco route of run 22
# reported no violation and left 1,959 nets that repair had added without
# wires, since they had no guides (run 25's lvs and parasitics checks).
proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} {
            continue
        }
        set type [$net getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend names [$net getName]
        }
    }
    return $names
}
