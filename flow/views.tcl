# ============================================================================
# views.tcl  --  integration SDC and Liberty for one corner and mode
# ============================================================================

# One corner is loaded per session. With several loaded, the fast view takes
# the slow clock-to-output, which would hide hold misses at the top.
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set output   $::env(VIEW_OUTPUT)
set views    $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set tag      [string toupper $corner]

set_thread_count $::env(THREADS)

foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]
    }
}

# The fakeram views are typical only and serve every corner
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(FLOW_BUILD)/6_final.odb
source $platform/setRC.tcl
read_spef $views/muang_cxl.spef

# ----------------------------------------------------------------------------
# Integration SDC
# ----------------------------------------------------------------------------

# The mode's constraints are copied with the port budgets' reference
# registers written out, as sign-off's at_mean_arrival chose them on this
# layout, so that the copy needs no sign-off helper. The clock ports lose
# their driving cell: write_timing_model would count its delay into every
# arc, and the top's own tree drives them.
proc copy_sdc {path out chosen} {
    set source [open $path]
    set lines [split [read -nonewline $source] \n]
    close $source

    # The file's banner and preamble are left out, and its trailing blank line
    set lines [lrange $lines [lsearch -regexp $lines {^# -{20}}] end]
    while {[lindex $lines end] eq ""} {
        set lines [lrange $lines 0 end-1]
    }

    set comments {}
    set skip 0
    set blank 0
    foreach line $lines {
        if {$blank && $line eq ""} {
            set blank 0
            continue
        }
        set blank 0
        if {$skip} {
            set skip [expr {![regexp {^\}} $line]}]
            continue
        }
        if {[regexp {^#} $line] && ![regexp {^# -{20}} $line]} {
            lappend comments $line
            continue
        }

        # The comment above the tree switch is replaced with the switch
        if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
            puts $out "# The trees are built, so every latency is the tree's own."
            puts $out {set_propagated_clock [all_clocks]}
            set comments {}
            set skip 1
            continue
        }

        foreach comment $comments {
            puts $out $comment
        }
        set comments {}

        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
            copy_sdc [file join [file dirname $path] $name] $out $chosen
        } elseif {[regexp {^source /opt/signoff/sdc\.tcl$} $line]} {
            set blank 1
            continue
        } elseif {[regexp {^set outside \[at_mean_arrival (\S+)\]$} $line -> clock]} {
            set clock [uplevel #0 [list subst $clock]]
            if {![dict exists $chosen $clock]} {
                error "copy_sdc: no reference register was chosen for $clock"
            }
            puts $out "# Budgets count from the clock's mean arrival at its registers, here"
            puts $out "# the arrival at the register nearest that mean on the final layout."
            puts $out "set outside \[list -clock $clock -reference_pin \[get_pins {[dict get $chosen $clock]}\]\]"
        } elseif {[regexp {^set_driving_cell (.*) \[all_inputs\]$} $line -> options]} {
            puts $out "set_driving_cell $options \[all_inputs -no_clocks\]"
        } elseif {[regexp {set_driving_cell|at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
            error "copy_sdc: $path has a line that the copy can't carry: $line"
        } else {
            if {[regexp {^set port_clock\((\w+)\) (\S+)$} $line -> group clock]} {
                set ::port_clock($group) $clock
            }
            puts $out $line
        }
    }
    foreach comment $comments {
        puts $out $comment
    }
}

if {$output eq "sdc"} {
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    report_worst_slack -max
    report_worst_slack -min

    set chosen {}
    foreach key [array names ::clock_arrival::chosen] {
        regexp {^([^,]+),(.*)$} $key -> clock label
        if {[dict exists $chosen $clock] && [dict get $chosen $clock] ne $label} {
            error "views: $clock has two reference registers"
        }
        dict set chosen $clock $label
        puts [format "views: %-9s reference %-60s mean arrival %7.1f ps" \
            $clock $label [mean_clock_arrival $clock]]
    }
    report_clock_latency -include_internal_latency

    set out [open $views/muang_cxl_$mode.sdc w]
    puts $out "# [string repeat = 76]"
    puts $out "# muang_cxl_$mode.sdc  --  $mode mode constraints for integration"
    puts $out "# [string repeat = 76]"
    puts $out ""
    puts $out "# Generated by flow/views.tcl (make views) from constraints/$mode.sdc on the"
    puts $out "# final database. Times are in ps, loads in fF."
    puts $out ""
    copy_sdc constraints/$mode.sdc $out $chosen
    close $out
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The data inputs' driving cell is left out as well. write_timing_model
# counts its delay into their setup and hold arcs, which the top would then
# count again with its own driver: hold at the inputs would read better
# than it is.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $views/muang_cxl_$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
report_worst_slack -max
report_worst_slack -min

set library muang_cxl_${corner}_$mode
write_timing_model -library_name $library -cell_name muang_cxl $views/$library.lib.new

set source [open $views/$library.lib.new]
set text [read $source]
close $source
set lib [open $views/$library.lib w]
puts $lib "/* Generated by flow/views.tcl (make views) from the final database, $tag corner, $mode mode; do not edit */"
puts -nonewline $lib $text
close $lib
file delete $views/$library.lib.new
