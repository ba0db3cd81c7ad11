#!/usr/bin/env bash
# Protocol model runs

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/murphi}
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

# Each run has a name, a model, and either "pass" or the text of the error on
# which the run must stop, ended by "|". The constants to set follow, and
# deadlock=off turns the verifier's deadlock check off. A run marked pass
# must find no error, and any other run passes only when its first error is
# the one named.
runs=$(cat <<'TABLE'
pipeline_m1_p2   slice_pipeline  pass
pipeline_m1_p3   slice_pipeline  pass  REPLAY_PLACES=3
pipeline_m2_p2   slice_pipeline  pass  MISS_ENTRIES=2
pipeline_m2_p3   slice_pipeline  pass  MISS_ENTRIES=2 REPLAY_PLACES=3
pipeline_c3_m2_p3 slice_pipeline pass  CODES=3 MISS_ENTRIES=2 REPLAY_PLACES=3
pipeline_r1      slice_pipeline  invariant "a waiting place is tagged with a pending entry of its code or with any" failed|FAULT_R1=true
pipeline_r1_m2   slice_pipeline  invariant "a waiting place is tagged with a pending entry of its code or with any" failed|FAULT_R1=true MISS_ENTRIES=2
pipeline_r2      slice_pipeline  invariant "a waiting place is tagged with a pending entry of its code or with any" failed|FAULT_R2=true
pipeline_r2_m2   slice_pipeline  invariant "a waiting place is tagged with a pending entry of its code or with any" failed|FAULT_R2=true MISS_ENTRIES=2
pipeline_r2_wait slice_pipeline  invariant "the watched probe gets its result in time" failed|FAULT_R2=true CHECK_TAGS=false
pipeline_r3      slice_pipeline  probe with every miss entry busy has no rule|FAULT_R3=true
pipeline_r3_m2   slice_pipeline  probe with every miss entry busy has no rule|FAULT_R3=true CODES=3 MISS_ENTRIES=2 REPLAY_PLACES=3
pipeline_any_ready slice_pipeline invariant "a waiting place is tagged with a pending entry of its code or with any" failed|FAULT_ANY_READY=true
pipeline_forward slice_pipeline  probe used the register file output for a word written at its read edge|FAULT_FORWARD=true
pipeline_forward_old slice_pipeline second fill of a code|FAULT_FORWARD=true CHECK_COLLISION=false CODES=1
pipeline_forward_copy slice_pipeline invariant "a forwarded word is the table after the fill" failed|FAULT_FORWARD_COPY=true
pipeline_merge   slice_pipeline  new miss entry copies the table word|FAULT_MERGE=true MISS_ENTRIES=2
pipeline_track   slice_pipeline  invariant "the table holds every translation" failed|FAULT_TRACK=true MISS_ENTRIES=2
pipeline_word_compare slice_pipeline result equals the translation of its code|FAULT_WORD_COMPARE=true
pipeline_open_edge3 slice_pipeline invariant "a code has at most one pending miss entry" failed|FAULT_OPEN_EDGE3=true MISS_ENTRIES=2
pipeline_keep_place slice_pipeline invariant "every accepted probe holds one replay credit" failed|FAULT_KEEP_PLACE=true
pipeline_credit  slice_pipeline  replay credit underflow|FAULT_CREDIT=true
lookup_s1_m1_p2  slice_lookup    pass
lookup_s1_m1_p3  slice_lookup    pass  REPLAY_PLACES=3
lookup_s1_m2_p2  slice_lookup    pass  MISS_ENTRIES=2
lookup_s1_m2_p3  slice_lookup    pass  MISS_ENTRIES=2 REPLAY_PLACES=3
lookup_s1_m2_q1  slice_lookup    pass  MISS_ENTRIES=2 REQUEST_PLACES=1
lookup_s2_m1_p2  slice_lookup    pass  SLICES=2
lookup_r1        slice_lookup    invariant "a waiting place is tagged with a pending entry of its code or with any" failed|FAULT_R1=true
lookup_r1_deadlock slice_lookup  deadlock|FAULT_R1=true CHECK_TAGS=false
lookup_r1_liveness slice_lookup  liveness property "every accepted probe can get its result" violated|FAULT_R1=true CHECK_TAGS=false REPLAY_PLACES=3 deadlock=off
lookup_r2        slice_lookup    second fill of a code|FAULT_R2=true
lookup_r3        slice_lookup    probe with every miss entry busy has no rule|FAULT_R3=true
lookup_track     slice_lookup    invariant "the table holds every translation" failed|FAULT_TRACK=true MISS_ENTRIES=2
lookup_forward_entry slice_lookup result equals the translation of its code|FAULT_FORWARD_ENTRY=true
lookup_forward_neighbour slice_lookup new miss entry copies the table word|FAULT_FORWARD_NEIGHBOUR=true MISS_ENTRIES=2
lookup_ask_again slice_lookup    invariant "a code has at most one pending miss entry" failed|FAULT_ASK_AGAIN=true MISS_ENTRIES=2
lookup_keep_place slice_lookup   invariant "every accepted probe holds one replay credit" failed|FAULT_KEEP_PLACE=true
lookup_request_entry slice_lookup invariant "a miss entry has one lookup outstanding while it waits and none otherwise" failed|FAULT_REQUEST_ENTRY=true MISS_ENTRIES=2
lookup_return_entry slice_lookup return for a miss entry that is not waiting|FAULT_RETURN_ENTRY=true MISS_ENTRIES=2
lookup_send_credit slice_lookup  request credit underflow|FAULT_SEND_WITHOUT_CREDIT=true MISS_ENTRIES=2 REQUEST_PLACES=1
lookup_late_credit slice_lookup  invariant "every request place is free or holds one request" failed|FAULT_LATE_CREDIT=true
TABLE
)

# Keep the runs whose names match the pattern given, or all of them
only=${1:-}
selected=$(while read -r name model rest; do
  [ -z "$name" ] && continue
  if [ -z "$only" ] || [[ "$name" == $only ]]; then
    echo "$name $model $rest"
  fi
done <<< "$runs")
if [ -z "$selected" ]; then
  echo "model: no run matches '$only'"
  exit 1
fi

# Split a table line into its expected result and its settings
parse() {
  local rest=$1
  if [[ "$rest" == pass* ]]; then
    expect=pass
    settings=${rest#pass}
  else
    expect=${rest%%|*}
    settings=${rest#*|}
  fi
}

# Write a variant with its constants, generate its verifier and compile it.
# Faulty runs use one thread, so that their traces are the shortest and the
# same from run to run.
build() {
  local name=$1 model=$2 rest=$3
  local variant="$out/$name.m" log="$out/$name.log"
  local deadlock=stuttering verifier_threads=$threads key value setting
  parse "$rest"
  [ "$expect" = pass ] || verifier_threads=1
  rm -f "$out/$name" "$out/$name.out"
  cp "$here/$model.m" "$variant" || return 1
  for setting in $settings; do
    key=${setting%%=*}
    value=${setting#*=}
    if [ "$key" = deadlock ]; then
      deadlock=$value
      continue
    fi
    if ! grep -Eq "^  $key : [^;]*;" "$variant"; then
      echo "model: $name: no constant $key in $model.m" > "$log"
      return 1
    fi
    sed -i -E "s/^(  $key : )[^;]*;/\1$value;/" "$variant"
  done
  rumur --threads "$verifier_threads" --deadlock-detection "$deadlock" \
    --output "$out/$name.c" "$variant" > "$log" 2>&1 \
    && cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" >> "$log" 2>&1
}

# Build every verifier, a few at a time
echo "model: building $(wc -l <<< "$selected") verifiers in $out"
jobs_running=0
while read -r name model rest; do
  build "$name" "$model" "$rest" &
  jobs_running=$((jobs_running + 1))
  if [ "$jobs_running" -ge "$threads" ]; then
    wait -n
    jobs_running=$((jobs_running - 1))
  fi
done <<< "$selected"
wait

# Run and judge each verifier
passed=0
failed=0
while read -r name model rest; do
  parse "$rest"
  echo "model: $name ($model${settings:+,$settings})"
  states=
  seconds=0
  if [ -x "$out/$name" ]; then
    start=$SECONDS
    timeout "$time_limit" "$out/$name" > "$out/$name.out" 2>&1
    status=$?
    seconds=$((SECONDS - start))
    states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$out/$name.out" | tail -n 1 | awk '{print $1}')
  else
    status=-1
    echo "model: $name: verifier not built, see $out/$name.log"
  fi

  verdict=FAIL
  found=$(grep -A2 'error trace for the error' "$out/$name.out" 2>/dev/null | sed -n 3p | sed 's/^[[:space:]]*//')
  if [ "$status" = 124 ]; then
    reason="ran past $time_limit s"
  elif [ "$status" = -1 ]; then
    reason="not built"
  elif [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && grep -q "No error found" "$out/$name.out"; then
      verdict=PASS
      reason="no error"
    else
      reason="error found: ${found:-verifier exit $status}"
    fi
  elif [ "$status" = 1 ] && [[ "$found" == *"$expect"* ]]; then
    verdict=PASS
    reason="fails as expected: $found"
  elif [ "$status" = 1 ] && [ -z "$found" ] && grep -qF -- "$expect" "$out/$name.out"; then
    verdict=PASS
    reason="fails as expected: $expect"
  else
    reason="expected to fail with: $expect, found: ${found:-verifier exit $status}"
  fi
  echo "model: $verdict $name, ${states:-no} states in $seconds s, $reason"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done <<< "$selected"

echo "model: outputs in $out"
echo "$passed passed, $failed failed"
if [ "$failed" != 0 ]; then
  exit 1
fi
