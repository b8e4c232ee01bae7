# ============================================================================
# sdf.tcl  --  cell and wire delays of the final block for one corner
# ============================================================================

set corner   $::env(SDF_CORNER)
set tag      [string toupper $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(SDF_ODB)
read_spef $::env(SDF_SPEF)

# No constraints are read, so the ports switch with an ideal edge and no
# derate is applied
write_sdf -no_timestamp -digits 4 $::env(SDF_OUT)

# ----------------------------------------------------------------------------
# Delays through each controller
# ----------------------------------------------------------------------------

# The bench learns each root's delay from its sources and compares it with
# these, so a delay that the simulator did not annotate shows up. The slow
# corner is simulated on the late delays and the fast one on the early.
set side [expr {$corner eq "ff" ? "min" : "max"}]
create_clock -name clk_link -period 1000  [get_ports clk_link]
create_clock -name clk_host -period 1000  [get_ports clk_host]
create_clock -name clk_test -period 10000 [get_ports clk_test]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

foreach domain {link host} {
    set vertex [lindex [[get_pins u_${domain}_clock.u_root/Y] vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
            dict set found $clock [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
    foreach clock [list clk_$domain clk_test] {
        if {![dict exists $found $clock]} {
            error "sdf: $clock does not reach u_${domain}_clock.u_root/Y"
        }
        puts [format "sdf: %s root from %s %.1f ps" $domain $clock [dict get $found $clock]]
    }
}
