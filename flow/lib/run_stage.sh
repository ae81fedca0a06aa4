#!/usr/bin/env bash
# Run one OpenROAD stage

# Usage: run_stage.sh STAGE SCRIPT
# The log goes to $FLOW_BUILD/logs/STAGE.log. A constraint that names an
# object that does not exist is only a warning in OpenSTA, so the log is
# searched for one and the stage fails on it.
set -euo pipefail

stage=$1
script=$2
log=$FLOW_BUILD/logs/$stage.log
mkdir -p "$FLOW_BUILD/logs"
echo "run_stage: $stage from $script, $FLOW_THREADS threads, log $log"
start=$SECONDS
/usr/bin/time -f "run_stage: $stage peak memory %M kB" \
    openroad -threads "$FLOW_THREADS" -exit -no_init "$script" > "$log" 2>&1 || {
    grep -E '^(\[ERROR|Error)' "$log" >&2 || tail -20 "$log" >&2
    echo "run_stage: $stage failed" >&2
    exit 1
}
grep -E '^flow:' "$log" || true
grep -E '^run_stage: .* peak memory' "$log" || { echo "run_stage: $stage: no peak memory in $log" >&2; exit 1; }
if grep -E '^\[WARNING STA-[0-9]+\] .*not found' "$log" >&2; then
    echo "run_stage: $stage: a constraint names an object that does not exist" >&2
    exit 1
fi
echo "run_stage: $stage done in $((SECONDS - start)) s"
