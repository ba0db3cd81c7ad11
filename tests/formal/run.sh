#!/usr/bin/env bash
# Proofs of the mutant survivors that change no output
#
# Usage: tests/formal/run.sh [OUT]   from the project's root, OUT build/formal by default
# Each job's SymbiYosys folder and log go under OUT.

set -u
out=$(realpath -m "${1:-build/formal}")
cd "$(dirname "$0")"
mkdir -p "$out"
passed=0
failed=0

# run one task of one job, and count it by the verdict that sby prints last
job() {
  local name=$1 task=$2 start=$SECONDS
  echo "formal: $name $task started"
  timeout 1800 sby -f "$name.sby" -d "$out/${name}_$task" "$task" > "$out/${name}_$task.log" 2>&1
  local last
  last=$(grep -o 'DONE ([A-Z]*' "$out/${name}_$task.log" | tail -1)
  last=${last:-DONE (no verdict}
  if [ "$last" = "DONE (PASS" ]; then
    passed=$((passed + 1))
    echo "formal: $name $task passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "formal: $name $task FAILED (${last#DONE (}) in $((SECONDS - start)) s, see $out/${name}_$task.log"
  fi
}

job load_bus_reset cover
job load_bus_reset prove
job dispatch_stale_slot cover
job dispatch_stale_slot prove
job result_landing cover
job result_landing prove
job merge_issue_allow cover
job merge_issue_allow prove
job cdc_first_cycle cover
job cdc_first_cycle prove

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
