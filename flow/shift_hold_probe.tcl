# ============================================================================
# shift_hold_probe.tcl  --  shift-mode hold slack at the first stages' SI
# ============================================================================

# Run by delay_sync_first_stages (flow/repair.tcl) in a session of its own,
# on a probe copy of the database: the shift constraints, placement
# parasitics, both corners. Writes one line per first-stage SI pin, its
# name and its worst hold slack in ps.

read_db $::env(SHIFT_PROBE_ODB)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
estimate_parasitics -placement

set pins [get_pins -quiet {*sync.meta*/SI}]
if {[llength $pins] == 0} {
    puts "shift_hold_probe: FAIL no first-stage SI pin"
    exit 1
}
set out [open $::env(SHIFT_PROBE_OUT) w]
foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack eq "inf" || $slack > 1e20} {
        set slack inf
    }
    puts $out "[get_full_name $pin] $slack"
}
close $out
puts "shift_hold_probe: [llength $pins] first-stage SI pins"
