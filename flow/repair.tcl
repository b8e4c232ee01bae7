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
