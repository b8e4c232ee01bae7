#!/usr/bin/env bash
# ============================================================================
# run.sh  --  testbench runs at other tracker sizes
# ============================================================================
# The main testbench keeps the top's default TRACKER_ENTRIES. Here the RTL is
# copied into the build folder with another default in rtl/muang_cxl.sv, and
# the testbench is built and run against each copy.
# Usage: tests/tracker_entries/run.sh [SIZE ...]   (default: 48 32)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${TRACKER_ENTRIES_WORK:-$root/build/tracker_entries}
cd "$root"

sizes=${*:-48 32}
runs="ordering completions workload backpressure reset_all"

for tool in verilator jq; do
    command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
rtl=$(jq -r '.files[]' design.json)
[ -n "$rtl" ] || { echo "FAIL no RTL files in design.json"; exit 1; }
bench=$(jq -r '.bench.files[]' design.json)
models="tb/kit_cells.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v"

# $1: log, $2...: arguments of the testbench; passes on BENCH PASS alone
bench_run() {
    local log=$1
    shift
    timeout 300 "$binary" "$@" +period_ns=1.0 > "$log" 2>&1
    [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"
}

status=0
for size in $sizes; do
    dir=$work/$size
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    for file in $rtl; do
        cp "$file" "$dir/rtl/" || { echo "FAIL $size: $file missing"; exit 1; }
    done

    # The top's default is the only size setting
    sed -i "s/^\( *parameter int TRACKER_ENTRIES *= *\)[0-9][0-9]*/\1$size/" "$dir/rtl/muang_cxl.sv"
    if ! grep -q "^ *parameter int TRACKER_ENTRIES *= *$size\b" "$dir/rtl/muang_cxl.sv"; then
        echo "FAIL $size: TRACKER_ENTRIES default not found in rtl/muang_cxl.sv"
        status=1
        continue
    fi

    sources=""
    for file in $rtl; do
        sources="$sources $dir/rtl/$(basename "$file")"
    done
    binary=$dir/obj/muang_cxl_tb
    if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --timescale 1ns/1ps --top-module muang_cxl_tb \
            -Mdir "$dir/obj" -o muang_cxl_tb \
            $sources $models $bench > "$dir/build.log" 2>&1; then
        echo "FAIL $size: the testbench does not build (see $dir/build.log)"
        grep -m3 '%Error' "$dir/build.log"
        status=1
        continue
    fi

    # An elaboration $error is only a warning here, but stops synthesis
    failed=""
    if grep -q '%Warning-USERERROR' "$dir/build.log"; then
        echo "FAIL $size entries, elaboration: $(grep -m1 '%Warning-USERERROR' "$dir/build.log" | sed 's/.*USERERROR: [^ ]* //')"
        failed=" elaboration"
    fi

    for run in $runs; do
        args=$(jq -r --arg run "+test=$run" '.bench.plusargs[] | select(. == $run or startswith($run + " "))' design.json)
        if [ -z "$args" ]; then
            echo "FAIL $size entries, $run is not a run of the testbench"
            failed="$failed $run"
        elif bench_run "$dir/$run.log" $args; then
            echo "ok: $size entries, $run"
        else
            echo "FAIL $size entries, $run: $(grep -m1 -E '^ERROR|watchdog' "$dir/$run.log")"
            failed="$failed $run"
        fi
    done

    # A lone write and a lone read of a fresh line, each the first request
    # after power-on, from all-ones and from random flop contents
    for start in write read; do
        for state in "1 1" "2 3" "2 11"; do
            read -r fill seed <<< "$state"
            name=first_${start}_${fill}_$seed
            if bench_run "$dir/$name.log" +test=first_access +first=$start \
                    +verilator+rand+reset+$fill +verilator+seed+$seed; then
                echo "ok: $size entries, lone first $start, start state $fill seed $seed"
            else
                echo "FAIL $size entries, lone first $start, start state $fill seed $seed: $(grep -m1 -E '^ERROR|watchdog' "$dir/$name.log")"
                failed="$failed $name"
            fi
        done
    done

    if [ -n "$failed" ]; then
        echo "FAIL $size entries:$failed"
        status=1
    else
        echo "PASS $size entries"
    fi
done
exit $status
