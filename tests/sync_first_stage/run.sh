#!/usr/bin/env bash
# ============================================================================
# run.sh  --  synchroniser first-stage check on good and bad netlists
# ============================================================================
# The check must pass on good.v and good_delayed.v (SI behind two delay
# cells from D) and fail on bad_chain.v (the first stage on a scan chain),
# bad_delayed.v (the delay cells fed from the scan input) and bad_fanout.v
# (its output reaching another flop's SI). The netlists are in
# tests/cases/sync_first_stage.
set -u
cd "$(dirname "$0")/../cases/sync_first_stage"
check=../../../scripts/check_sync_first_stage.py
status=0

for netlist in good.v good_delayed.v bad_chain.v bad_delayed.v bad_fanout.v; do
    if [ ! -f "$netlist" ]; then
        echo "FAIL $netlist missing"
        exit 1
    fi
done

for good in good.v good_delayed.v; do
    python3 "$check" "$good" || { echo "FAIL $good was refused"; status=1; }
done
for bad in bad_chain.v bad_delayed.v bad_fanout.v; do
    if python3 "$check" "$bad"; then
        echo "FAIL $bad passed"
        status=1
    else
        echo "ok: $bad refused"
    fi
done
exit $status
