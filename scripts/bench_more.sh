#!/usr/bin/env bash
# Bench runs beyond sign-off's twelve
#
# Usage: scripts/bench_more.sh   (THREADS; DUT_FILES replaces the design files and models, as for tb/run.sh)
# design.json holds the twelve runs that sign-off's bench takes at most, so the bench's other runs are run here.

set -u
cd "$(dirname "$0")/.."

runs=("+test=scan_shift +verilator+rand+reset+2 +verilator+seed+11"
      "+test=scan_shift +scan_at_speed +verilator+rand+reset+2 +verilator+seed+2")
period_ns=1.0869
build=build/tb_more
mkdir -p "$build/logs"

# Build the bench without optimization
# These runs take under a second. Verilator's -O0 alone still left a 15-minute C++ build of the whole block, so the
# C++ compiler runs without optimization too.
design_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
design_files=${DUT_FILES:-"$design_files $(ls models/*.sv | tr '\n' ' ')"}
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
echo "bench_more: building the bench in $build"
# shellcheck disable=SC2086
if ! verilator --binary --timing -O0 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "${THREADS:-4}" \
    --top-module dje_tb -Mdir "$build/obj" -o dje_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    $design_files $bench_files > "$build/logs/build.log" 2>&1; then
  tail -30 "$build/logs/build.log"
  echo "bench_more: BUILD FAILED"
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
