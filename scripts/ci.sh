#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

log=build/ci
mkdir -p "$log"
passed=0
failed=0
failures=()

# Run one named step and count its verdict
step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "ci: $name started"
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED ($(( $(date +%s) - start )) s), last lines of $log/$name.log:"
    tail -25 "$log/$name.log"
  fi
}

# Require a signoff verdict line, since its exit code is 0 for PARTIAL and OPEN too
signoff_partial() {
  signoff run "$@" | tee /dev/stderr | grep -q '^SIGNOFF \(PARTIAL\|PASS\|OPEN\)'
}

# Check the tools first
for tool in signoff verilator yosys openroad python3 make; do
  if ! command -v "$tool" > /dev/null; then
    echo "ci: $tool is not installed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Start the slice flow in the background, since it takes longest
slice_flow() {
  make -f flow/flow.mk NUM_CORES=6 ci-slice &&
  make -f flow/flow.mk NUM_CORES=6 ci-slice-selftest
}
slice_flow > "$log/slice_flow.log" 2>&1 &
flow_pid=$!

# Function and model
step model_self_test python3 model/dje_model.py --self-test
step reset_sim bash scripts/reset_sim.sh
step top_bench signoff_partial signoff/malaga_dje.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_top
step slice_bench signoff_partial signoff/dje_slice.toml --only lock,design,bench,coverage -j 4 --out build/signoff/ci_slice
# The bench's runs beyond sign-off's twelve and the dictionary port pacing bench, on the RTL with its assertions
step bench_more env THREADS=4 bash scripts/bench_more.sh
# The one-line faults of tests/hand_mutants.txt, each of which the benches above must catch
step hand_mutants env THREADS=4 bash scripts/hand_mutants.sh

# Slice through global placement, then its early sign-off run on that database
echo "ci: waiting for the slice flow"
if wait $flow_pid; then
  passed=$((passed + 1))
  echo "ci: slice_flow passed"
else
  failed=$((failed + 1))
  failures+=(slice_flow)
  echo "ci: slice_flow FAILED, last lines of $log/slice_flow.log:"
  tail -40 "$log/slice_flow.log"
fi
slice_gp=build/flow/ci_slice/results/asap7/dje_slice/base/3_3_place_gp.odb
step slice_early signoff_partial signoff/dje_slice.toml --early "$slice_gp" --out build/signoff/ci_slice_early

# Top synthesis on the slice's views from that database, then its early run on the netlist
top_synth() {
  make -f flow/top.mk NUM_CORES=8 SLICE_WORK=build/flow/ci_slice SLICE_ODB="$slice_gp" \
    SLICE_ABSTRACT=build/ci/abstract TOP_WORK=build/ci/malaga_dje top-abstract &&
  make -f flow/top.mk NUM_CORES=8 SLICE_ABSTRACT=build/ci/abstract TOP_WORK=build/ci/malaga_dje top-synth top-netlist
}
step top_synth top_synth
step top_floorplan make -f flow/top.mk NUM_CORES=8 SLICE_ABSTRACT=build/ci/abstract TOP_WORK=build/ci/malaga_dje top-floorplan
step floorplan_figures python3 scripts/floorplan_figures.py --slice "$slice_gp" \
  --top build/ci/malaga_dje/results/asap7/malaga_dje/base/2_floorplan.odb
step top_early signoff_partial signoff/malaga_dje.toml --early build/ci/malaga_dje/results/asap7/malaga_dje/base/1_synth.v \
  -D top_work=build/ci/malaga_dje -D slice_abstract=build/ci/abstract --out build/signoff/ci_top_early

if [ $failed -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
