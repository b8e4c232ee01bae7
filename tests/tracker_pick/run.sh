#!/usr/bin/env bash
# ============================================================================
# run.sh  --  the tracker's tree pick against the one-hot pick it replaced
# ============================================================================
# Proves with Yosys (equiv_make, equiv_simple -seq 2, equiv_induct), at the
# size that the top gives the tracker, that rtl/cxl_tracker.sv has the same
# outputs and registers as the reference in tests/cases/tracker_pick (the
# tracker of commit 50654b5, one-hot pick and AND-OR select, with the
# tracker's later wait hold), with the other RTL files as they stand. It
# must then fail on a bad copy of the tracker whose tree prefers the upper
# half's data.
# Every proof that is not complete counts as a failure.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${TRACKER_PICK_WORK:-$root/build/tracker_pick}
reference=$root/tests/cases/tracker_pick/cxl_tracker_onehot.sv
tracker=$root/rtl/cxl_tracker.sv
mkdir -p "$work"
cd "$root"

for f in "$reference" "$tracker"; do
    [ -f "$f" ] || { echo "FAIL $f missing"; exit 1; }
done
command -v yosys > /dev/null || { echo "FAIL yosys not found"; exit 1; }

others=$(jq -r '.files[]' design.json | grep -v 'rtl/cxl_tracker.sv' | tr '\n' ' ')
[ -n "$others" ] || { echo "FAIL no RTL files in design.json"; exit 1; }
# The tracker's size as the top sets it
entries=$(sed -n 's/^ *parameter int TRACKER_ENTRIES *= *\([0-9]*\).*/\1/p' rtl/muang_cxl.sv | head -1)
[ -n "$entries" ] || { echo "FAIL TRACKER_ENTRIES not found in rtl/muang_cxl.sv"; exit 1; }
macros="tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v"

# $1: name, $2: tracker file
elaborate() {
    yosys -q -p "read_verilog -lib $macros; read_slang --top cxl_tracker -G TRACKER_ENTRIES=$entries $others $2; \
        hierarchy -top cxl_tracker; proc; flatten; memory; opt_clean; \
        rename cxl_tracker $1; write_rtlil $work/$1.il" > "$work/$1.log" 2>&1
}

# $1: log name; passes only on a complete proof
prove() {
    yosys -p "read_rtlil $work/gold.il; read_rtlil $work/gate.il; \
        equiv_make gold gate equiv; hierarchy -top equiv; \
        equiv_simple -seq 2; equiv_induct; equiv_status -assert" > "$work/$1.log" 2>&1 \
        && grep -q "Equivalence successfully proven" "$work/$1.log"
}

elaborate gold "$reference" || { echo "FAIL reference does not elaborate (see $work/gold.log)"; exit 1; }

status=0
elaborate gate "$tracker" || { echo "FAIL tracker does not elaborate (see $work/gate.log)"; exit 1; }
if prove equiv_good; then
    echo "ok: $(grep -o '[0-9]* are proven' "$work/equiv_good.log") equivalence points, tracker equals the reference at $entries entries"
else
    echo "FAIL tracker differs from the reference or the proof is incomplete (see $work/equiv_good.log)"
    status=1
fi

# The bad copy: each tree node takes the upper half's data first
sed 's/data  = lower_valid ? lower\[PW-1:0\] : upper\[PW-1:0\];/data  = upper_valid ? upper[PW-1:0] : lower[PW-1:0];/' \
    "$tracker" > "$work/cxl_tracker_bad.sv"
if cmp -s "$tracker" "$work/cxl_tracker_bad.sv"; then
    echo "FAIL the bad copy could not be made (the tree's data choice was not found)"
    exit 1
fi
elaborate gate "$work/cxl_tracker_bad.sv" || { echo "FAIL bad copy does not elaborate (see $work/gate.log)"; exit 1; }
if prove equiv_bad; then
    echo "FAIL the bad copy was proven equal"
    status=1
else
    echo "ok: bad copy refused ($(grep -o '[0-9]* unproven' "$work/equiv_bad.log" | tail -1) points)"
fi
exit $status
