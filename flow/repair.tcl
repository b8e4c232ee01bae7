# ============================================================================
# repair.tcl  --  helpers that the repair stages share
# ============================================================================

# Sourced by cts.tcl, route.tcl and eco.tcl after setup.tcl.

# Buffers that repair puts inside a trace fence join no group, so the
# legaliser would push them out of the fence. They join its group instead.
proc join_fences {} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            # A fence takes new cells only up to 80% of its area, so that
            # the legaliser can still place it (DPL-0036 when full); the rest
            # is legalised just outside it.
            set room [expr {0.8 * double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
            foreach inst [$group getInsts] {
                set master [$inst getMaster]
                set room [expr {$room - double([$master getWidth]) * [$master getHeight]}]
            }
            lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax] $room]
        }
    }
    set joined 0
    set left_out 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set index 0
        foreach fence $fences {
            lassign $fence group x0 y0 x1 y1 room
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set master [$inst getMaster]
                set area [expr {double([$master getWidth]) * [$master getHeight]}]
                if {$area <= $room} {
                    $group addInst $inst
                    lset fences $index 5 [expr {$room - $area}]
                    incr joined
                } else {
                    incr left_out
                }
                break
            }
            incr index
        }
    }
    puts "join_fences: $joined new cells joined a trace fence, $left_out left outside a full one"
}

# The functional constraints hold test_mode at 0, so repair takes its nets
# for constants and leaves them as they are. In run 12c one inverter drove
# test_mode's logic across the die, with a slew of 1.3 ns at sign-off. Slew,
# capacitance and fanout are repaired with test_mode free, and its case
# analysis is set again afterwards.
proc repair_design_all {args} {
    unset_case_analysis [get_ports test_mode]
    repair_design {*}$args
    set_case_analysis 0 [get_ports test_mode]
}

# scan_in is given with a minimum input delay of 0 against the mean arrival
# of clk_test at the flops, and in shift mode the first flop of a chain may
# be clocked up to 70 ps after that mean (run 17, hold -0.077 ns at SS from
# scan_in[9]). The flow's constraints are the functional ones, where that
# hold check does not exist, so repair never sees it. Each scan input gets
# a fixed string of delay cells in front of its first flop instead: three
# HB4xp67 gave about 240 ps at SS on run 17's clock-tree database, against
# a shift period of 10 ns and the 1000 ps that the functional constraints
# leave after the tester's input delay (worst slack there +367 ps).
proc delay_scan_inputs {cell count} {
    set block [ord::get_db_block]
    set added 0
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in\[*\]} [$bterm getName]]} {
            continue
        }
        set index [string trim [string range [$bterm getName] 7 end] {[]}]
        # Follow the port through its input buffer to the first flop's SI
        set net [$bterm getNet]
        set loads {}
        for {set hop 0} {$hop < 12 && [llength $loads] == 0} {incr hop} {
            set next ""
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend loads $iterm
                } else {
                    set out [[$iterm getInst] getFirstOutput]
                    if {$out ne "NULL"} {
                        set next [$out getNet]
                    }
                }
            }
            if {[llength $loads] == 0} {
                if {$next eq ""} {
                    break
                }
                set net $next
            }
        }
        if {[llength $loads] != 1} {
            puts "delay_scan_inputs: FAIL [$bterm getName] reaches [llength $loads] SI pins"
            exit 1
        }
        set si [lindex $loads 0]
        set inst [$si getInst]
        set pin [get_pins [$inst getName]/SI]
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name scan_in_${index}_delay_$i -net_name scan_in_${index}_delay_$i
            incr added
        }
    }
    if {$added != 16 * $count} {
        puts "delay_scan_inputs: FAIL $added delay cells for 16 scan inputs"
        exit 1
    }
    puts "delay_scan_inputs: $added delay cells ($cell) on 16 scan inputs"
}

# The synchronisers' first stages are off the chains, with SI on their own
# D net. In shift mode every domain runs on clk_test through its own tree,
# and the paths into a first stage come from another domain's tree: on run
# 18's final database, 23 of the 45 first-stage SI pins missed hold in
# shift, by up to 0.173 ns (the ring tree into the link tree). The flow's
# constraints are the functional ones, where these paths are asynchronous
# crossings without a hold check, so repair never sees them. Each SI pin
# whose shift-mode hold slack is short gets its own net, behind a string
# of delay cells from the D net; the D leg, which carries the crossing in
# function, keeps its timing.
#
# The slack is read in a session of its own (flow/shift_hold_probe.tcl)
# with the shift constraints, on placement parasitics, from a probe copy of
# the database. A pin gets one cell per 28 ps short of a 20 ps margin (the
# cell's delay at FF, light load, early derate), at most eight, and each
# only while the functional setup slack at SI, read again after every cell,
# keeps 90 ps (a cell at SS, late derate) and the margin in hand: sign-off
# times SI in func too, and the reset gate in front of each first stage
# brings paths from its own domain to it. A pin left short is printed, and
# sign-off's shift-mode hold shows it.
proc delay_sync_first_stages {cell} {
    set probe_db $::env(FLOW_BUILD)/shift_hold_probe.odb
    set probe_out $::env(FLOW_BUILD)/shift_hold_probe.txt
    write_db $probe_db
    file delete -force $probe_out
    if {[catch {exec env SHIFT_PROBE_ODB=$probe_db SHIFT_PROBE_OUT=$probe_out \
            openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/shift_hold_probe.tcl \
            >@ stdout 2>@ stderr} message]} {
        puts "delay_sync_first_stages: FAIL the shift-mode probe stopped: $message"
        exit 1
    }
    if {![file exists $probe_out]} {
        puts "delay_sync_first_stages: FAIL the shift-mode probe wrote no $probe_out"
        exit 1
    }
    set margin_ps 20.0
    set cell_ps 28.0
    set cell_slow_ps 90.0
    set short 0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins 0
    set delayed 0
    set added 0
    set handle [open $probe_out]
    foreach line [split [read $handle] "\n"] {
        if {$line eq ""} {
            continue
        }
        if {![regexp {^(\S+) (-?[0-9.]+|inf)$} $line -> name slack]} {
            puts "delay_sync_first_stages: FAIL unread probe line '$line'"
            exit 1
        }
        incr pins
        if {$slack eq "inf"} {
            puts "delay_sync_first_stages: FAIL $name has no shift-mode hold check"
            exit 1
        }
        if {$slack >= $margin_ps} {
            continue
        }
        # OpenSTA's names carry plain brackets, which its patterns read as
        # a character class
        set pattern [string map {[ \\[ ] \\]} $name]
        set pin [get_pins -quiet $pattern]
        if {[llength $pin] != 1} {
            puts "delay_sync_first_stages: FAIL no single pin $name"
            exit 1
        }
        # The functional constraints time SI too, on the paths through the
        # synchroniser's reset gate within its own domain: a cell goes in
        # only while the functional setup slack at SI, read again after
        # each one, keeps a cell's delay and the margin in hand
        set needed [expr {int(ceil(($margin_ps - $slack) / $cell_ps))}]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        set tag sync_si_[incr delayed]
        set count 0
        while {$count < min($needed, 8)} {
            set setup [get_property [get_pins $pattern] slack_max]
            if {$setup < $margin_ps + $cell_slow_ps} {
                break
            }
            insert_buffer -buffer_cell $cell -load_pins [get_pins $pattern] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name ${tag}_delay_$count -net_name ${tag}_delay_$count
            incr count
            incr added
        }
        if {$count < $needed} {
            incr short
            puts [format "delay_sync_first_stages: %s needs %d cells; %d fit its functional setup slack (%.1f ps left)" \
                $name $needed $count [get_property [get_pins $pattern] slack_max]]
        }
        puts [format "delay_sync_first_stages: %s shift hold %.1f ps, %d delay cells" $name $slack $count]
    }
    close $handle
    file delete -force $probe_db
    if {$pins == 0} {
        puts "delay_sync_first_stages: FAIL the probe found no first-stage SI pin"
        exit 1
    }
    puts "delay_sync_first_stages: $added delay cells ($cell) on $delayed of $pins first-stage SI pins, $short left short"
}
