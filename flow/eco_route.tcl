# ============================================================================
# eco_route.tcl  --  the nets that the eco stage changed, routed again
# ============================================================================

# The eco stage left the nets whose pins it changed or moved without wires,
# each with guides from its incremental global route. Here every wire is
# taken off and the whole design is routed again on the guides, as in the
# detailed-route stage (below). The router leaves a net without guides
# alone and reports nothing, so the stage counts the nets still without
# wires at its end.

# ECO_ROUTE_ATTEMPT numbers the sessions that a pin without access point
# starts (below); the first reads the eco stage's database.
set attempt [expr {[info exists ::env(ECO_ROUTE_ATTEMPT)] ? $::env(ECO_ROUTE_ATTEMPT) : 1}]
if {$attempt == 1} {
    read_db $::env(FLOW_BUILD)/5_3_eco_repaired.odb
} else {
    read_db $::env(FLOW_BUILD)/5_4_eco_retry$attempt.odb
}
source flow/setup.tcl
source flow/repair.tcl
source flow/extract.tcl
set ::clock_tree_built 1
read_flow_sdc

# ----------------------------------------------------------------------------
# Every wire off
# ----------------------------------------------------------------------------

# Routed beside the kept wires of the other nets (the router's incremental
# mode), the eco route stopped on DRT-1231 at an SE pin of an unchanged flop
# in every run that tried it: run 18's eco stage, twice in run 22, and twice
# in the trial of the eco stage's guides on run 18's database (u_flit_rx
# CRC and u_flit_tx entry flops, 41 and 43 minutes into the first pass).
# Neither flop nor its neighbours had moved, and pin access had found
# access points for every pin. The message comes from the router's set-up
# of one routing window, when a pin of a net in that window has none of
# its access points inside it (FlexDRWorker::initNet_term_helper in
# OpenROAD's source); which kept wire puts the pin in the window was not
# found. No run of the detailed-route stage has met it. So every
# wire is taken off and the router works from the guides of every net,
# which the global-route stage and the eco stage's incremental global route
# left in the database; the time is that of the detailed-route stage.
set block [ord::get_db_block]
if {$attempt == 1} {
    set destroyed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: wires of $destroyed nets taken off; every net routed again on its guides"
    set unguided 0
    foreach name [unrouted_nets] {
        if {[llength [[$block findNet $name] getGuides]] == 0} {
            incr unguided
        }
    }
    if {$unguided > 0} {
        error "eco: $unguided nets to route have no guides"
    }
}


# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A pin that the router finds without an access point (DRT-1231) stops
# detailed routing. The wires of every net on that cell and on the cells
# beside it in its row are taken off, and the session ends with status 3,
# so that the stage starts routing again from global routing in a new
# session (flow/backend.mk), at most four times. In run 22 a second attempt
# in the same session kept the first one's unfinished routes, and its
# violations grew from 3,136 to 36,294 over the first pass; a session
# started from inside the first one kept both in memory (46 GB).
proc row_neighbours {inst} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set reach [expr {2 * [[$inst getMaster] getHeight]}]
    set found {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box yMin] == [$box yMin]
            && [$other_box xMax] >= [$box xMin] - $reach
            && [$other_box xMin] <= [$box xMax] + $reach} {
            lappend found $other
        }
    }
    return $found
}

set last_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
set transcript $::env(FLOW_BUILD)/5_4_eco_route_attempt$attempt.txt
set route [list detailed_route \
    -output_drc      $::env(FLOW_BUILD)/5_4_eco_drc.rpt \
    -droute_end_iter $last_iteration \
    -verbose         1]
if {[catch {tee -file $transcript $route} message]} {
    set channel [open $transcript]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$pins eq "" || $attempt == 5} {
        error "eco: detailed routing stopped on attempt $attempt: $message"
    }
    set cleared 0
    foreach {line pin} $pins {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error "eco: no cell $name for the pin $pin that DRT-1231 names"
        }
        foreach cell [row_neighbours $inst] {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
        puts "eco: $pin has no access point; wires of $cleared nets around [$inst getName] taken off"
    }
    set next [expr {$attempt + 1}]
    write_db $::env(FLOW_BUILD)/5_4_eco_retry$next.odb
    puts "eco: detailed routing again in a new session, attempt $next"
    exit 3
}
puts "eco: detailed routing done on attempt $attempt"
set open_nets [unrouted_nets]
if {[llength $open_nets] > 0} {
    error "eco: [llength $open_nets] nets are still without wires after detailed routing, for example [lrange $open_nets 0 4]"
}
check_antennas -report_file $::env(FLOW_BUILD)/5_4_eco_antenna.rpt

write_db $::env(FLOW_BUILD)/5_eco.odb

# ----------------------------------------------------------------------------
# Routed timing after repair
# ----------------------------------------------------------------------------

extract_routed $::env(FLOW_BUILD)/5_eco.odb $::env(FLOW_BUILD)/5_4_eco_after.spef
report_eco "routed, after repair"
