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
# u_link_up_sync takes u_link_reset_host's output, which test mode takes
# straight from rst_link_n, so no register reaches its SI in shift mode and
# the tester holds the port through every shift. It is left out of the
# list while it has no shift-mode path.
set held_first_stages {u_host_port.u_link_up_sync.meta*}

set out [open $::env(SHIFT_PROBE_OUT) w]
foreach pin $pins {
    set name [get_full_name $pin]
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack eq "inf" || $slack > 1e20} {
        set slack inf
    }
    if {$slack eq "inf" && [string match $held_first_stages $name]} {
        puts "shift_hold_probe: $name has no shift-mode path (held reset input)"
        continue
    }
    puts $out "$name $slack"
}
close $out
puts "shift_hold_probe: [llength $pins] first-stage SI pins"
