#!/bin/bash
# Run an OpenROAD script on the experiment's copies
# Usage: run.sh SCRIPT LOG_STEM [VARIABLE=VALUE ...]
set -euo pipefail
here=${EXPERIMENT_DIR:?set EXPERIMENT_DIR to the folder with the copies}
scripts=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$scripts/../.." && pwd)
script=$1
stem=$2
shift 2

# Refuse to start while memory is short
available=$(free -g | awk '/^Mem:/ {print $7}')
if [ "$available" -lt 10 ]; then
  echo "run.sh: only ${available} GB available, not starting $stem"
  exit 1
fi

echo "run.sh: $stem from $(date +%T)"
cd $here
make --no-print-directory -f /opt/orfs/flow/Makefile \
  DESIGN_CONFIG=$root/flow/malaga_dje/config.mk WORK_HOME=$here/work NUM_CORES=3 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDFL* ICGx*DC_ASAP7* *_ASAP7_75t_R' \
  SLICE_ABSTRACT=$here/abstract CORNERS='slow fast' SETUP_SLACK_MARGIN=30 HOLD_SLACK_MARGIN=45 \
  SLEW_MARGIN=40 CAP_MARGIN=15 DJE_EXP=$scripts \
  RUN_SCRIPT=$scripts/$script RUN_LOG_NAME_STEM=$stem "$@" run
echo "run.sh: $stem done at $(date +%T)"
