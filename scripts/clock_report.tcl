# ============================================================================
# clock_report.tcl  --  insertion delay, skew, SLVT share and utilisation
# ============================================================================

# Run as 'openroad -exit scripts/clock_report.tcl' from the project's root,
# with CLOCK_REPORT_ODB naming the database. Each mode is timed in a session
# of its own, at SS. Any miss, or anything that cannot be measured, exits 1.
# CLOCK_REPORT_DOMAINS (default "link host") names the fast domains judged.

set limits [dict create \
    insertion_ps    [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350}] \
    skew_ps         [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80}] \
    slvt_pct        [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25}] \
    utilisation_pct [expr {[info exists ::env(UTILISATION_LIMIT_PCT)] ? $::env(UTILISATION_LIMIT_PCT) : 70}]]

set domains [expr {[info exists ::env(CLOCK_REPORT_DOMAINS)] ? $::env(CLOCK_REPORT_DOMAINS) : "link host"}]
foreach domain $domains {
    if {$domain ni {link host}} {
        puts "FAIL unknown domain $domain in CLOCK_REPORT_DOMAINS"
        exit 1
    }
}
if {![llength $domains]} {
    puts "FAIL CLOCK_REPORT_DOMAINS names no domain"
    exit 1
}

set failures 0

proc verdict {figure value limit unit} {
    global failures
    if {$value eq "" || $value > $limit} {
        incr failures
        set result FAIL
    } else {
        set result PASS
    }
    puts [format "%-4s %-32s %10s %s (limit %s)" $result $figure $value $unit $limit]
}

# ----------------------------------------------------------------------------
# One session for each mode
# ----------------------------------------------------------------------------

if {![info exists ::env(CLOCK_REPORT_MODE)]} {
    set status 0
    foreach mode {func capture} {
        set ::env(CLOCK_REPORT_MODE) $mode
        if {[catch {exec openroad -no_init -no_splash -threads $::env(THREADS) -exit [info script] >@ stdout 2>@ stderr}]} {
            set status 1
        }
    }
    puts [expr {$status ? "clock_report: FAIL" : "clock_report: PASS"}]
    exit $status
}
set mode $::env(CLOCK_REPORT_MODE)

if {![file exists $::env(CLOCK_REPORT_ODB)]} {
    puts "FAIL $mode: database $::env(CLOCK_REPORT_ODB) is missing"
    exit 1
}
read_db $::env(CLOCK_REPORT_ODB)
source flow/setup.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef $::env(FLOW_BUILD)/clock_report_$mode.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
report_worst_slack -max

# ----------------------------------------------------------------------------
# Clock arrival at every sink
# ----------------------------------------------------------------------------

# Sinks are the clock pins of flops, latches and macros. Each is given the
# domain of the controller or mux that its clock passes, so the clock
# controllers' own registers count for insertion but not for skew.
proc domain_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        return [expr {[llength $bterms] ? "port_[[lindex $bterms 0] getName]" : ""}]
    }
    set inst [$driver getInst]
    foreach {prefix domain} {u_link_clock link u_host_clock host u_ring_clock ring} {
        if {[string match *$prefix.* [$inst getName]]} {
            return $domain
        }
    }
    foreach input {A CLK} {
        set iterm [$inst findITerm $input]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [domain_of [$iterm getNet]]
        }
    }
    return ""
}

# Latest slow-corner arrival of the sink's active edge, over clock paths
# only. OpenSTA also reaches each pin behind the pulse gate through the
# enable register, which is data, not clock.
proc latency {pin edge} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark] &&
            $mark eq [expr {$edge eq "rise" ? "^" : "v"}]} {
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
            set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
        }
    }
    $paths finish
    return $latest
}

set arrivals [dict create link {} host {} port_clk_link {} port_clk_host {}]
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin_name clk
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set pin_name CLK
    } else {
        continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    set domain [expr {$net eq "NULL" ? "" : [domain_of $net]}]
    if {$domain in {ring port_clk_ring port_clk_test}} {
        continue
    }
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    if {$domain eq "" || $pin eq ""} {
        lappend missing [$inst getName]
        continue
    }
    set time [latency $pin [expr {[regexp {^(DFFL|SDFL)} [$master getName]] ? "fall" : "rise"}]]
    if {$time eq ""} {
        lappend missing [$inst getName]
        continue
    }
    dict lappend arrivals $domain [list $time [$inst getName]]
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

if {[llength $missing]} {
    puts "FAIL $mode: [llength $missing] clock pins without a clock arrival, [lindex $missing 0] first"
    incr failures
}

foreach domain $domains {
    set sorted [lsort -real -index 0 [dict get $arrivals $domain]]
    set controller [dict get $arrivals port_clk_$domain]
    if {![llength $sorted]} {
        verdict "$mode clk_$domain sinks" "" "" 0
        continue
    }
    set latest [lindex [lsort -real -index 0 [concat $sorted $controller]] end]
    puts [format "     %s clk_%s: %d sinks from %.1f to %.1f ps, latest %s" $mode $domain [llength $sorted] \
        [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $latest 1]]
    verdict "$mode clk_$domain insertion" [format %.1f [lindex $latest 0]] [dict get $limits insertion_ps] ps
    verdict "$mode clk_$domain skew" [format %.1f [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]] [dict get $limits skew_ps] ps
}

# Cell mix and utilisation, once
if {$mode eq "func"} {
    set cells 0
    set slvt 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    verdict "SLVT share of $cells cells" [format %.1f [expr {100.0 * $slvt / $cells}]] [dict get $limits slvt_pct] %
    verdict "utilisation" [format %.1f [expr {100.0 * $area / $core_area}]] [dict get $limits utilisation_pct] %
}

exit [expr {$failures > 0}]
