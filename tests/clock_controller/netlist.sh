#!/bin/sh
# ============================================================================
# netlist.sh  --  clock controllers of the final netlist, with delays
# ============================================================================
#
# Usage: tests/clock_controller/netlist.sh NETLIST ODB SPEF   (from the project root)
#        SCAN_ENABLE_LEAD_PS sets the latest scan_enable change before a
#        rising edge of clk_test (default 3000, from the integration notes)

set -u

netlist=${1:-build/flow/6_final.v}
odb=${2:-build/flow/6_final.odb}
spef=${3:-build/views/muang_cxl.spef}
here=$(dirname "$0")
out=build/clock_controller_netlist
lead=${SCAN_ENABLE_LEAD_PS:-3000}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "CLOCK CONTROLLER NETLIST FAIL: $1"
    exit 1
}

for tool in iverilog vvp openroad python3; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
for file in "$netlist" "$odb" "$spef" "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
    [ -f "$file" ] || fail "$file missing"
done

find "$out" -maxdepth 1 -type f -delete 2>/dev/null
mkdir -p "$out/full"

# ----------------------------------------------------------------------------
# Delays at SS and FF
# ----------------------------------------------------------------------------

# Each corner's delays are written again only when the database, the
# parasitics or the script are newer
for corner in ss ff; do
    sdf=$out/full/muang_cxl_$corner.sdf
    if [ -f "$sdf" ] && [ "$sdf" -nt "$odb" ] && [ "$sdf" -nt "$spef" ] && [ "$sdf" -nt "$here/sdf.tcl" ]; then
        continue
    fi
    rm -f "$sdf"
    SDF_CORNER=$corner SDF_ODB=$odb SDF_SPEF=$spef SDF_OUT=$sdf \
        nice -n 10 openroad -no_init -no_splash -threads 1 -exit "$here/sdf.tcl" \
        > "$out/full/sdf_$corner.log" 2>&1 || { tail -20 "$out/full/sdf_$corner.log"; fail "SDF at $corner"; }
done

# ----------------------------------------------------------------------------
# Cut and compile
# ----------------------------------------------------------------------------

python3 "$here/cut_netlist.py" "$netlist" "$models" "$out" "$out/full/muang_cxl_ss.sdf" "$out/full/muang_cxl_ff.sdf" \
    || fail "cut"

# The slow corner runs on the late delays, the fast corner on the early ones
for corner in ss ff; do
    select=$([ $corner = ss ] && echo max || echo min)
    if ! iverilog -g2012 -gspecify -ginterconnect -T$select -DNETLIST -s clock_controller_tb -o "$out/sim_$corner.vvp" \
            "$here/clock_controller_tb.sv" "$here/clock_edge_monitor.sv" "$here/clock_leaf_monitor.sv" \
            "$out/controllers.v" "$out/cells.v" >"$out/compile_$corner.log" 2>&1; then
        cat "$out/compile_$corner.log"
        fail "compile"
    fi
done

# ----------------------------------------------------------------------------
# One run for each corner
# ----------------------------------------------------------------------------

status=0
for corner in ss ff; do
    log=$out/sim_$corner.log
    timeout 600 vvp -n "$out/sim_$corner.vvp" +sdf="$out/muang_cxl_$corner.sdf" +scan_enable_lead_ps="$lead" \
        >"$log" 2>&1
    code=$?
    grep -E '^(scan_enable|capture|  |root delays|power-up|select|functional|FAIL|CLOCK)' "$log" | sed "s/^/$corner: /"
    if [ $code -ne 0 ]; then
        echo "$corner: simulator exit $code"
        status=1
    fi

    # Icarus supports no timing checks, and says so; anything else it
    # could not annotate fails the run
    if grep -v 'TIMINGCHECK not supported' "$log" | grep -qiE 'sdf (error|warning)|could not find'; then
        grep -v 'TIMINGCHECK not supported' "$log" | grep -iE 'sdf (error|warning)|could not find' | head -5
        echo "$corner: the delays were not all annotated"
        status=1
    fi
    if [ "$(grep -c '^CLOCK CONTROLLER PASS' "$log")" -ne 1 ] || grep -q 'FAIL' "$log"; then
        status=1
    fi

    # The learnt root delays must equal the timer's within 2 ps. The cut
    # keeps only the plain arc of each conditional pair, which is the
    # worst of them.
    python3 - "$log" "$out/full/sdf_$corner.log" <<'EOF' || status=1
import re, sys
simulated = re.search(r"root delays: link from clk_link ([\d.]+) ns, from clk_test ([\d.]+) ns; "
                      r"host from clk_host ([\d.]+) ns, from clk_test ([\d.]+) ns", open(sys.argv[1]).read())
timed = dict(((domain, source), float(ps)) for domain, source, ps in
             re.findall(r"sdf: (\w+) root from (\w+) ([\d.]+) ps", open(sys.argv[2]).read()))
if not simulated or len(timed) != 4:
    print("root delays: missing from the simulation or the timer")
    sys.exit(1)
pairs = zip([("link", "clk_link"), ("link", "clk_test"), ("host", "clk_host"), ("host", "clk_test")],
            simulated.groups())
bad = 0
for key, value in pairs:
    ps = float(value) * 1000
    if abs(ps - timed[key]) > 2.0:
        print(f"root delays: {key[0]} from {key[1]} simulated {ps:.0f} ps, timed {timed[key]:.1f} ps")
        bad = 1
sys.exit(bad)
EOF
done

if [ $status -ne 0 ]; then
    fail "see $out"
fi
echo "CLOCK CONTROLLER NETLIST PASS (SS and FF)"
