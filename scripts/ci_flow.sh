#!/bin/bash
# Flow check through global placement
set -euo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
build=build/flow
placed=$build/stitch.odb

echo "== synthesis through scan stitching"
make place THREADS="$THREADS"

echo "== constraints, macros and supplies on the placed design"
status=0
for mode in func shift; do
    log=$build/logs/ci_checks_$mode.log
    if ! CHECK_STAGE=stitch CHECK_MODE=$mode FLOW_BUILD=$build THREADS="$THREADS" \
        openroad -no_init -exit -threads "$THREADS" flow/ci_checks.tcl > "$log" 2>&1; then
        status=1
    fi
    grep '^CHECK' "$log" || true

    # Fail on any constraint that names nothing
    if grep -E 'STA-0(349|351|35[0-9]|36[0-9]|471)\b' "$log"; then
        echo "CHECK FAIL: constraints/$mode.sdc names objects that do not exist"
        status=1
    fi
    if ! grep -q "CHECK: reading constraints/$mode.sdc" "$log"; then
        echo "CHECK FAIL: the $mode checks did not run"
        status=1
    fi
done
if [ $status -ne 0 ]; then
    echo "FAIL: flow checks"
    exit 1
fi

echo "== signoff early checks"
signoff run signoff/queenfish_hre.toml --early "$placed" | tee $build/logs/signoff_early.log
if ! tail -1 $build/logs/signoff_early.log | grep -q 'SIGNOFF PARTIAL'; then
    echo "FAIL: signoff early checks"
    exit 1
fi

echo "== floorplan and scan targets"
python3 scripts/check_floorplan.py "$placed"

echo "PASS: flow through global placement"
