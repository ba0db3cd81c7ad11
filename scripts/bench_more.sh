#!/usr/bin/env bash
# Bench runs beyond sign-off's twelve
#
# Usage: scripts/bench_more.sh   (THREADS and DUT_FILES as for tb/run.sh)
# design.json holds the twelve runs that sign-off's bench takes at most, so the bench's other runs are run here,
# on the build that tb/run.sh makes.

set -u
cd "$(dirname "$0")/.."

runs=("+test=scan_shift +verilator+rand+reset+2 +verilator+seed+11"
      "+test=scan_shift +scan_at_speed +verilator+rand+reset+2 +verilator+seed+2")
period_ns=1.0869
build=build/tb

# Build the bench with one of its own runs
echo "bench_more: building through tb/run.sh"
if ! bash tb/run.sh workload; then
  echo "bench_more: the build or its workload run failed"
  exit 1
fi

# Run each entry and judge it as tb/run.sh does
passed=0
failed=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/logs/more_$(echo "$name" | tr ',=+' '___').log"
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/dje_tb" $entry +period_ns=$period_ns > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status)"
    grep -m1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
done
echo "bench_more: $passed passed, $failed failed"
[ $passed -eq ${#runs[@]} ]
