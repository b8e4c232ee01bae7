# ============================================================================
# short_window.awk  --  final netlist with a one-cycle link capture window
# ============================================================================

# Deliberate test bug: the link controller's window[0] register takes the D
# net of window[1], so its pulse gate opens for one fast cycle. Run it over
# the netlist twice: awk -f short_window.awk NETLIST NETLIST

FNR == NR {
    if (index($0, "\\u_link_clock.window[1]$_SDFF_PN0_ ")) {
        second = 1
    }
    if (second && match($0, /\.D\([^)]*\)/)) {
        window_one = substr($0, RSTART, RLENGTH)
        second = 0
    }
    next
}

index($0, "\\u_link_clock.window[0]$_SDFF_PN0_ ") {
    first = 1
}

first && /\.D\(/ {
    sub(/\.D\([^)]*\)/, window_one)
    first = 0
}

{
    print
}

END {
    if (window_one == "") {
        print "short_window: no window[1] register in the netlist" > "/dev/stderr"
        exit 1
    }
}
