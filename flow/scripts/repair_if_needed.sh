#!/usr/bin/env bash
# Run the repair after detailed routing of one level where its final report needs it
#
# flow/scripts/needs_repair.py reads the level's final summary, and the summary of sign-off's timing where one is
# given (the top's, from eco/start_timing.tcl). When setup or hold is under zero or the router left violations, the level's repair target runs; if it fails, 6_final stays the routed database. The outcome is
# written to the level's repair status file. A summary that cannot be read fails this script.
# Usage: repair_if_needed.sh slice|top NUM_CORES [SIGNOFF_TIMING]
set -u
level=$1
cores=$2
timing=${3:-}
case $level in
  slice) makefile=flow/flow.mk; summary=build/flow/dje_slice_final_summary.txt
         status=build/flow/dje_slice_repair_status.txt ;;
  top) makefile=flow/top.mk; summary=build/topflow/malaga_dje_final_summary.txt
       status=build/topflow/malaga_dje_repair_status.txt ;;
  *) echo "repair_if_needed: no level $level" >&2; exit 2 ;;
esac
mkdir -p "$(dirname "$status")"
need=0
python3 flow/scripts/needs_repair.py "$summary" $timing > "$status" || need=$?
cat "$status"
if [ $need = 1 ]; then
  exit 0
elif [ $need != 0 ]; then
  exit $need
fi
if make --no-print-directory -f $makefile NUM_CORES="$cores" $level-repair; then
  echo "$level-repair: done; 6_final is the repaired database" >> "$status"
  make --no-print-directory -f $makefile NUM_CORES="$cores" $level-final-report || exit 1
else
  echo "$level-repair: failed; 6_final stays the routed database" >> "$status"
fi
cat "$status"
