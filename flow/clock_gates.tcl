# ============================================================================
# clock_gates.tcl  --  clock gates cloned by location before the tree
# ============================================================================

# Each RTL clock gate of the fast domains gates between 69 and 514 flops
# that placement spreads over up to a third of the die. The tree builder
# treats a gate as a macro sink and builds a subtree of three or four
# levels below it, and then delays the whole register tree to match that
# branch. Here each gate is cloned, so that every copy gates one cluster of
# nearby flops: all copies share the gate's clock, enable and test enable,
# so the gated clock of every flop is the same function as before. The
# copies sit at their clusters, and each gated net is then small enough to
# be a leaf of the tree.

# Sinks {iterm x y} split into $parts groups of near-equal size by
# recursive bisection across the wider spread.
proc clock_gate_split {sinks parts} {
    if {$parts <= 1 || [llength $sinks] <= 1} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $index $sinks]
    set low_parts [expr {$parts / 2}]
    set cut [expr {int(round([llength $sorted] * double($low_parts) / $parts))}]
    return [concat \
        [clock_gate_split [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
        [clock_gate_split [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# Clones every clock gate whose gated net has more than $max_sinks sinks.
# Returns the number of copies made.
# A group wider than max_span (width plus height, in DBU) is halved again
# across its wider spread, so that each copy drives its flops over short
# wires: groups of equal size alone left one copy with sinks over
# 108 x 86 um, 60 ps later than the rest of the tree.
proc clock_gate_compact {group max_span} {
    set xs {}
    set ys {}
    foreach sink $group {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {$span <= $max_span || [llength $group] <= 1} {
        return [list $group]
    }
    set halves [clock_gate_split $group 2]
    return [concat [clock_gate_compact [lindex $halves 0] $max_span] \
                   [clock_gate_compact [lindex $halves 1] $max_span]]
}

proc clone_clock_gates {max_sinks master_name {max_span_um 0}} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "clock_gates: no master $master_name"
    }
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set made 0
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm $x $y]
            }
        }
        set parts [expr {([llength $sinks] + $max_sinks - 1) / $max_sinks}]
        set name [$gate getName]
        set groups [clock_gate_split $sinks $parts]
        if {$max_span_um > 0} {
            set max_span [expr {$max_span_um * [$block getDbUnitsPerMicron]}]
            set compact {}
            foreach group $groups {
                lappend compact {*}[clock_gate_compact $group $max_span]
            }
            set groups $compact
        }
        set index 0
        foreach group $groups {
            set sx 0.0
            set sy 0.0
            foreach sink $group {
                set sx [expr {$sx + [lindex $sink 1]}]
                set sy [expr {$sy + [lindex $sink 2]}]
            }
            set cx [expr {int($sx / [llength $group])}]
            set cy [expr {int($sy / [llength $group])}]
            if {$index == 0} {
                # The RTL's gate keeps the first cluster
                set copy $gate
                $gate swapMaster $master
            } else {
                set copy [odb::dbInst_create $block $master ${name}_clone_$index]
                foreach pin {CLK ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block [$gated getName]_clone_$index]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                foreach sink $group {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr made
            }
            $copy setLocation [expr {$cx - [$master getWidth] / 2}] $cy
            $copy setPlacementStatus PLACED
            incr index
        }
    }
    puts "clock_gates: [llength $gates] gates, $made copies of at most $max_sinks sinks each ($master_name)"
    return $made
}
