#!/bin/bash
# Stop a job when available memory falls under 8 GB
# Usage: memwatch.sh PID
pid=$1
while kill -0 "$pid" 2>/dev/null; do
  available=$(free -m | awk '/^Mem:/ {print $7}')
  if [ "$available" -lt 8192 ]; then
    echo "memwatch: $(date +%T) ${available} MB available, stopping job $pid"
    kill -- -"$pid" 2>/dev/null || kill "$pid"
    exit 1
  fi
  sleep 10
done
