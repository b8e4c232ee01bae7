# ============================================================================
# place_global.tcl  --  checks, port buffers and global placement
# ============================================================================

read_db $::env(FLOW_BUILD)/2_5_scan.odb
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every name in the SDC must match an object
tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]
foreach line [split $sdc_messages \n] {
    if {[regexp {WARNING STA-\d+.*not found} $line]} {
        lappend failures "sdc: $line"
    }
}

# Every endpoint must be constrained. Two warnings are read item by item:
# the asynchronous inputs have a bound and no input delay by design, and
# the multiple clock count includes clk_test at every register behind a
# controller although case analysis stops it at the controller's test gate.
set asynchronous {rst_link_n rst_host_n rst_ring_n test_capture_host}
tee -variable setup_messages {check_setup -verbose}
set section ""
foreach line [split $setup_messages \n] {
    if {[regexp {^Warning: (.*)} $line -> section]} {
        if {![regexp {missing set_input_delay|multiple clocks} $section]} {
            lappend failures "check_setup: $section"
        }
    } elseif {[regexp {^\s+(\S+)} $line -> item] && [regexp {missing set_input_delay} $section]} {
        if {$item ni $asynchronous} {
            lappend failures "check_setup: $item has no input delay"
        }
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Fixed, inside the core, unrotated or mirrored about Y, and apart
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is oriented [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "FAIL $failure"
    }
    error "place_global: [llength $failures] check(s) failed"
}
puts "place_global: constraints, macros and supplies checked"

# ----------------------------------------------------------------------------
# Ties and port buffers
# ----------------------------------------------------------------------------

repair_tie_fanout -separation 4 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 4 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# Synthesis buffers go, and repair buffers for the placed wires instead
remove_buffers

# buffer_ports passes over inputs under case analysis, so the test controls
# get their buffers by name.
buffer_ports
foreach port {test_mode scan_enable} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name ${port}_input -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# Trace fences
# ----------------------------------------------------------------------------

# The port buffers of the trace bus and the buffers and inverters right at
# the fenced registers stand where only fence members may go, so they join
# the fence of their stage.
proc join_fence {group inst} {
    if {[$inst getGroup] eq "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        $group addInst $inst
    }
}

foreach {fence ports} {trace_stage1 trace_in_* trace_stage2 trace_out_*} {
    set group [$block findGroup $fence]
    foreach bterm [$block getBTerms] {
        if {[string match $ports [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            foreach iterm [[$bterm getNet] getITerms] {
                join_fence $group [$iterm getInst]
            }
        }
    }
    foreach member [$group getInsts] {
        foreach pin {D QN} {
            set iterm [$member findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach other [[$iterm getNet] getITerms] {
                join_fence $group [$other getInst]
            }
        }
    }
    puts "place_global: fence $fence holds [llength [$group getInsts]] instances"
}

# ----------------------------------------------------------------------------
# Clock controllers beside their ports
# ----------------------------------------------------------------------------

# Each fast clock's controller is the root of its tree, so its cells are set
# down in the rows next to its clock port (north centre for clk_link, south
# centre for clk_host) and fixed there through global placement. A small
# region fence in their place made the global placer diverge (GPL-0304).
proc place_controller {prefix port} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set pin   [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set x_start [expr {([$pin xMin] + [$pin xMax]) / 2 - 4000}]
    set rows [lsort -command [list row_distance [$pin yMin]] [$block getRows]]

    set cells {}
    foreach inst [$block getInsts] {
        if {[string match $prefix.* [$inst getName]]} {
            lappend cells $inst
        }
    }

    set placed 0
    foreach row $rows {
        set site_width [[$row getSite] getWidth]
        set row_box [$row getBBox]
        set y [$row_box yMin]
        set x [expr {[$row_box xMin] + (($x_start - [$row_box xMin]) / $site_width) * $site_width}]
        set taken {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$inst isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > $y} {
                lappend taken [list [$box xMin] [$box xMax]]
            }
        }
        while {[llength $cells] > 0 && $x < [$row_box xMax] - 8000} {
            set inst [lindex $cells 0]
            set width [[$inst getMaster] getWidth]
            set clear 1
            foreach span $taken {
                if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
                    set clear 0
                    set x [expr {[$row_box xMin] + (([lindex $span 1] - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
                    break
                }
            }
            if {!$clear} {
                continue
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend taken [list $x [expr {$x + $width}]]
            set x [expr {$x + $width}]
            set cells [lrange $cells 1 end]
            incr placed
        }
        if {[llength $cells] == 0} {
            break
        }
    }
    puts "place_global: $placed cells of $prefix set beside $port"
}

proc row_distance {pin_y a b} {
    set da [expr {abs([[$a getBBox] yMin] - $pin_y)}]
    set db [expr {abs([[$b getBBox] yMin] - $pin_y)}]
    return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
}

place_controller u_link_clock clk_link
place_controller u_host_clock clk_host

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement \
    -timing_driven \
    -routability_driven \
    -density 0.60 \
    -pad_left 1 \
    -pad_right 1

# The controllers may move again in legalisation and repair
foreach inst [$block getInsts] {
    if {[string match u_link_clock.* [$inst getName]] || [string match u_host_clock.* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_BUILD)/3_place_global.odb
