#!/usr/bin/env bash
# Full sign-off build

set -u
cd "$(dirname "$0")/.."

log=build/signoff_logs
mkdir -p "$log"
threads=${NUM_CORES:-8}
passed=0
failed=0
failures=()
verdicts=()

# Run one named step and count its verdict
step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "signoff.sh: $name started $(date '+%H:%M')"
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff.sh: $name passed ($(( ($(date +%s) - start) / 60 )) min)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff.sh: $name FAILED ($(( ($(date +%s) - start) / 60 )) min), last lines of $log/$name.log:"
    tail -15 "$log/$name.log"
  fi
}

# Run sign-off on one level and keep its verdict
# Only SIGNOFF PASS passes. OPEN, whose misses all stand in signoff/pending, is still counted as a failure here.
level_signoff() {
  local name=$1
  signoff run "signoff/$name.toml" -j "$threads"
  local verdict
  verdict=$(signoff_verdict "$name")
  verdicts+=("$name: $verdict")
  [ "$verdict" = "SIGNOFF PASS" ]
}

# Read the verdict from the run's report
signoff_verdict() {
  python3 -c 'import json, sys; print("SIGNOFF " + json.load(open(sys.argv[1]))["verdict"])' \
    "build/signoff/$1/report.json" 2> /dev/null || echo "no verdict"
}

slice_odb=build/flow/dje_slice/results/asap7/dje_slice/base/6_final.odb
top_odb=build/topflow/malaga_dje/results/asap7/malaga_dje/base/6_final.odb

# Slice to GDS, then its sign-off
step slice_flow make -f flow/flow.mk NUM_CORES="$threads" slice-place slice-netlist slice-layout
step slice_signoff level_signoff dje_slice

# Slice views from the routed slice and sign-off's parasitics, then the top to GDS and its sign-off
step slice_views make -f flow/top.mk NUM_CORES="$threads" SLICE_SPEF_DIR=build/signoff/dje_slice/parasitics top-abstract
step top_flow make -f flow/top.mk NUM_CORES="$threads" top-place top-netlist top-layout
step top_signoff level_signoff malaga_dje

# Own checks on the final databases
step reset_sim make check-reset
step scan_shift make check-scan-top CHECK_SLICE_ODB="$slice_odb" CHECK_TOP_ODB="$top_odb" \
  SCAN_SLICE_NETLIST=build/checks/scan/dje_slice_6_final/netlist.v
step slvt_share make check-slvt CHECK_SLICE_ODB="$slice_odb" CHECK_TOP_ODB="$top_odb"
step floorplan make check-floorplan CHECK_SLICE_ODB=build/flow/dje_slice/results/asap7/dje_slice/base/2_floorplan.odb \
  CHECK_TOP_ODB="$top_odb"
step flat_timing make check-flat-timing
step clock_tree make check-clock-tree
step checks_selftest make checks-selftest check-flat-selftest CHECK_SLICE_ODB="$slice_odb" CHECK_TOP_ODB="$top_odb"

# Hand-off views
step handoff make handoff

echo "signoff.sh: verdicts: ${verdicts[*]:-none}"
if [ $failed -gt 0 ]; then
  echo "signoff.sh: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
