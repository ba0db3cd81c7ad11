#!/usr/bin/env bash
# Testbench runner
#
# Usage: tb/run.sh [run ...]   e.g. tb/run.sh workload mode
# The design files come from design.json, with the simulation models in
# models/ added. DUT_FILES replaces both. The runs are design.json's bench
# plusargs, or the list below with RUNS=own.

set -u
cd "$(dirname "$0")/.."

build=build/tb
threads=${THREADS:-4}
period_ns=1.0869
mkdir -p "$build/logs"

# read the design and bench file lists from design.json when it exists
read_design() {
  python3 - "$1" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design.get("bench") or {}
if sys.argv[1] == "files":
    print(" ".join(design.get("files", [])))
elif sys.argv[1] == "bench":
    print(" ".join(bench.get("files", [])))
else:
    for entry in bench.get("plusargs", []):
        print(entry)
EOF
}

plusargs=(+test=workload +test=streams +test=repeat +test=fill_timing +test=miss_flood
          "+test=big_dictionary +verilator+rand+reset+2 +verilator+seed+3"
          +test=backpressure "+test=mode +verilator+rand+reset+2 +verilator+seed+5"
          +test=registers "+test=reset_clk +verilator+rand+reset+2 +verilator+seed+7"
          +test=reset_hclk +test=admission)
bench_files="tb/dje_tb.sv"
if [ -f design.json ]; then
  design_files="$(read_design files) $(ls models/*.sv 2>/dev/null | tr '\n' ' ')"
  bench_files=$(read_design bench)
  if [ "${RUNS:-}" != own ]; then
    mapfile -t plusargs < <(read_design plusargs)
  fi
else
  design_files="$(ls rtl/*.sv models/*.sv 2>/dev/null | tr '\n' ' ')"
fi
design_files=${DUT_FILES:-$design_files}

# build once
echo "building the bench in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -j "$threads" --top-module dje_tb -Mdir "$build/obj" -o dje_tb \
    $design_files $bench_files > "$build/logs/build.log" 2>&1; then
  tail -30 "$build/logs/build.log"
  echo "BUILD FAILED"
  exit 1
fi

# run every entry, or the ones named on the command line
failed=0
passed=0
total_start=$(date +%s.%N)
for entry in "${plusargs[@]}"; do
  name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
  test=$(echo "$entry" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  if [ $# -gt 0 ]; then
    case " $* " in
      *" $test "*) ;;
      *) continue ;;
    esac
  fi
  log="$build/logs/${test}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/dje_tb" $entry +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-60s %6.2f s\n' "$verdict" "$name" "$seconds"
  grep -e '^FIGURE' "$log" | sed 's/^/     /'
  if [ $verdict = FAIL ]; then
    grep -m1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" | sed 's/^/     /'
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
