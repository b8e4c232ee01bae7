#!/usr/bin/env bash
# ============================================================================
# run.sh  --  scripts/check_sync_first_stage.py on a good and two bad netlists
# ============================================================================
# The check must pass on good.v and fail on bad_chain.v (the first stage on
# a scan chain) and bad_fanout.v (its output reaching another flop's SI).
set -u
cd "$(dirname "$0")"
check=../../scripts/check_sync_first_stage.py
status=0
python3 "$check" good.v || { echo "FAIL good.v was refused"; status=1; }
for bad in bad_chain.v bad_fanout.v; do
    if python3 "$check" "$bad"; then
        echo "FAIL $bad passed"
        status=1
    else
        echo "ok: $bad refused"
    fi
done
exit $status
