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
