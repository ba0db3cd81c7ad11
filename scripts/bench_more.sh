#!/usr/bin/env bash
# Bench runs beyond sign-off's twelve
#
# Usage: scripts/bench_more.sh   (THREADS; DUT_FILES replaces the design files and models, as for tb/run.sh;
#                                 BUILD replaces the build folder build/tb_more)
# design.json holds the twelve runs that sign-off's bench takes at most, so the bench's other runs are run here,
# with the dictionary port pacing bench (tests/bench/dict_pace_tb.sv).

set -u
cd "$(dirname "$0")/.."

# bench top, then the runs of that bench; a run without +period_ns is run at 920 MHz
dje_runs=("+test=scan_shift +verilator+rand+reset+2 +verilator+seed+11"
          "+test=scan_shift +scan_at_speed +verilator+rand+reset+2 +verilator+seed+2")
pace_runs=("+seed=1"
           "+seed=2"
           "+seed=3 +period_ns=1.0417")
period_ns=1.0869
build=${BUILD:-build/tb_more}
mkdir -p "$build/logs"

design_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
design_files=${DUT_FILES:-"$design_files $(ls models/*.sv | tr '\n' ' ')"}
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# Build one bench without optimization
# These runs take a few seconds. Verilator's -O0 alone still left a 15-minute C++ build of the whole block, so the
# C++ compiler runs without optimization too.
build_bench() {
  local top=$1
  shift
  echo "bench_more: building $top in $build/$top"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -O0 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "${THREADS:-4}" \
      --top-module "$top" -Mdir "$build/$top" -o "$top" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      $design_files "$@" > "$build/logs/build_$top.log" 2>&1; then
    tail -30 "$build/logs/build_$top.log"
    echo "bench_more: BUILD FAILED ($top)"
    return 1
  fi
}

# Run each entry and judge it as tb/run.sh does
passed=0
failed=0
expected=0
run_bench() {
  local top=$1
  shift
  local entry name log status last period
  for entry in "$@"; do
    expected=$((expected + 1))
    name="$top,$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')"
    log="$build/logs/more_$(echo "$name" | tr ',=+.' '____').log"
    period=""
    case "$entry" in
      *period_ns=*) ;;
      *) period="+period_ns=$period_ns" ;;
    esac
    # shellcheck disable=SC2086
    timeout 300 "$build/$top/$top" $entry $period > "$log" 2>&1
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
}

# shellcheck disable=SC2086
if build_bench dje_tb $bench_files; then
  run_bench dje_tb "${dje_runs[@]}"
else
  expected=$((expected + ${#dje_runs[@]}))
  failed=$((failed + ${#dje_runs[@]}))
fi
if build_bench dje_dict_pace_tb tests/bench/dict_pace_tb.sv; then
  run_bench dje_dict_pace_tb "${pace_runs[@]}"
else
  expected=$((expected + ${#pace_runs[@]}))
  failed=$((failed + ${#pace_runs[@]}))
fi
echo "bench_more: $passed passed, $failed failed"
[ $passed -eq $expected ] && [ $failed -eq 0 ]
