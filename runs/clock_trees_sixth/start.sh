#!/bin/bash
# Start run.sh in its own process group with the memory watch beside it
# Usage: start.sh SCRIPT LOG_STEM [VARIABLE=VALUE ...]
here=${EXPERIMENT_DIR:?set EXPERIMENT_DIR to the folder with the copies}
scripts=$(cd "$(dirname "$0")" && pwd)
stem=$2
mkdir -p $here/logs
setsid $scripts/run.sh "$@" > $here/logs/$stem.out 2>&1 &
pid=$!
nohup $scripts/memwatch.sh $pid > $here/logs/memwatch_$stem.out 2>&1 &
echo "start.sh: $stem running as process group $pid"
