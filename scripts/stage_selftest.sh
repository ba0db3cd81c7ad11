#!/usr/bin/env bash
# Stage runner self-test

set -u
cd "$(dirname "$0")/.."

root=$PWD
runner=$root/scripts/stage.py
work=${1:-build/stage_selftest}
case $work in /*) ;; *) work=$root/$work ;; esac

say() {
  echo "stage_selftest: $*"
}

# Write a small project whose stages copy text files
make_project() {
  rm -rf "$work"
  mkdir -p "$work/src"
  echo "alpha" > "$work/src/a.txt"
  echo "beta" > "$work/src/b.txt"
  echo "side" > "$work/src/side.txt"
  echo "PASS" > "$work/src/verdict.txt"
  cat > "$work/plan.toml" <<'EOF'
name = "selftest"
logs = "build/logs"
cores = 2
memory_gb = 4

[[stage]]
name = "prepare"
run = "echo prepare >> build/ran.txt; mkdir -p build/out; sleep 1; cat src/a.txt > build/out/prepare.txt"
outputs = ["build/out/prepare.txt"]

[[stage]]
name = "middle"
run = """echo middle >> build/ran.txt; touch build/out/middle.started; sleep 3
grep -v '^#' src/b.txt | cat build/out/prepare.txt - > build/out/middle.txt"""
needs = ["prepare"]
outputs = ["build/out/middle.txt"]

[[stage]]
name = "last"
run = "echo last >> build/ran.txt; sleep 1; cat build/out/middle.txt > build/out/last.txt"
needs = ["middle"]
outputs = ["build/out/last.txt"]

[[stage]]
name = "verdict"
run = """echo verdict >> build/ran.txt
echo "{\\"verdict\\": \\"$(cat src/verdict.txt)\\"}" > build/out/report.json
"""
needs = ["last"]
reads = ["src/verdict.txt"]
outputs = ["build/out/report.json"]
report = "build/out/report.json"

[[stage]]
name = "side"
run = """echo side >> build/ran.txt; mkdir -p build/out; sleep 1
if grep -q fail src/side.txt; then echo 'side: src/side.txt asks for a failure'; exit 3; fi
cp src/side.txt build/out/side.txt"""
outputs = ["build/out/side.txt"]

[[stage]]
name = "after_side"
run = """echo after_side >> build/ran.txt; touch build/out/after_side.started; sleep 3
cp build/out/side.txt build/out/after_side.txt"""
needs = ["side"]
outputs = ["build/out/after_side.txt"]
EOF
  mkdir -p "$work/build"
}

# Run the stages and keep the output of this step
run_stages() {
  local step=$1
  shift
  (cd "$work" && python3 "$runner" run plan.toml "$@") > "$work/$step.out" 2>&1
}

# List the stages that started since the last call, in alphabetical order
started() {
  if [ -f "$work/build/ran.txt" ]; then
    sort "$work/build/ran.txt" | tr '\n' ' ' | sed 's/ $//'
    rm "$work/build/ran.txt"
  fi
}

# Compare one finding with its expected value
expect() {
  local what=$1 got=$2 want=$3 step=$4
  if [ "$got" = "$want" ]; then
    say "  ok: $what: $got"
  else
    say "  FAIL: $what: '$got', expected '$want'"
    sed 's/^/    | /' "$work/$step.out" | tail -25
    failures=$((failures + 1))
  fi
}

# Look for a line in the output of a step
expect_line() {
  local what=$1 pattern=$2 step=$3
  if grep -q -e "$pattern" "$work/$step.out"; then
    say "  ok: $what"
  else
    say "  FAIL: $what: no line matches '$pattern'"
    sed 's/^/    | /' "$work/$step.out" | tail -25
    failures=$((failures + 1))
  fi
}

# Go through every case once, and count the findings that differ from the expected ones
scenario() {
  failures=0
  make_project

  say "a stopped run resumes at the stage it was in"
  (cd "$work" && exec python3 "$runner" run plan.toml) > "$work/stop.out" 2>&1 &
  local pid=$!
  for _ in $(seq 100); do
    [ -f "$work/build/out/middle.started" ] && [ -f "$work/build/out/after_side.started" ] && break
    sleep 0.2
  done
  kill -INT "$pid"
  wait "$pid"
  expect "exit of the stopped run" "$?" 130 stop
  expect "stages started before the stop" "$(started)" "after_side middle prepare side" stop
  expect_line "middle reported as stopped" "^  middle  *stopped" stop
  run_stages resume
  expect "exit of the resumed run" "$?" 0 resume
  expect "stages run on resuming" "$(started)" "after_side last middle verdict" resume

  say "unchanged inputs with new dates are up to date"
  sleep 1
  cp -r "$work/src" "$work/src.new" && rm -rf "$work/src" && mv "$work/src.new" "$work/src"
  touch "$work/src"/* "$work/plan.toml"
  run_stages dates
  expect "exit" "$?" 0 dates
  expect "stages run" "$(started)" "" dates
  expect_line "all six up to date" "6 passed (6 of them up to date), 0 failed, 0 not run" dates

  say "a changed input reruns its stage and the stages after it"
  echo "alpha, second edition" > "$work/src/a.txt"
  run_stages changed
  expect "exit" "$?" 0 changed
  expect "stages run" "$(started)" "last middle prepare verdict" changed
  expect_line "the reason is given" "prepare started .*changed: src/a.txt" changed

  say "a stage that writes the same outputs again leaves the later stages alone"
  echo "# a comment that middle drops" >> "$work/src/b.txt"
  run_stages same
  expect "exit" "$?" 0 same
  expect "stages run" "$(started)" "middle" same

  say "a failure and a verdict other than SIGNOFF PASS are reported"
  echo "fail" > "$work/src/side.txt"
  echo "OPEN" > "$work/src/verdict.txt"
  run_stages failure
  expect "exit" "$?" 1 failure
  expect "stages run" "$(started)" "side verdict" failure
  expect_line "side failed with its exit code" "side FAILED, exit 3" failure
  expect_line "the last lines of its log follow" "^side: src/side.txt asks for a failure" failure
  expect_line "its dependent was not run" "after_side not run, because side did not finish" failure
  expect_line "the verdict is read from the report" "verdicts: verdict: SIGNOFF OPEN" failure
  expect_line "the summary lists the failures" "failed steps: verdict side$" failure
  expect_line "and the stages not run" "not run: after_side$" failure
  expect_line "the timeline lists each stage" "^  side  *FAILED, exit 3 " failure
  if [ -s "$work/build/logs/timeline.txt" ] && [ "$(grep -c -E '^(prepare|middle|last|verdict|side|after_side) ' \
    "$work/build/logs/timeline.txt")" -eq 6 ]; then
    say "  ok: build/logs/timeline.txt has a row for each stage"
  else
    say "  FAIL: build/logs/timeline.txt lacks rows"
    failures=$((failures + 1))
  fi

  say "the mended inputs run the failed stages again"
  echo "side" > "$work/src/side.txt"
  echo "PASS" > "$work/src/verdict.txt"
  run_stages mended
  expect "exit" "$?" 0 mended
  expect "stages run" "$(started)" "side verdict" mended
  expect_line "after_side stays, since side wrote what it wrote before" "after_side up to date" mended
  return "$failures"
}

say "runner $runner, work folder $work"
status=0
export STAGE_FAULT=
if scenario; then
  say "PASS: every case behaves as expected"
else
  say "FAIL: $failures findings differ"
  status=1
fi

# Break the runner on purpose, which must fail the cases above
for fault in no-hash dates; do
  say "runner broken with STAGE_FAULT=$fault, which must fail"
  export STAGE_FAULT=$fault
  if scenario > "$work.$fault.out" 2>&1; then
    say "the broken runner passed, so the self-test cannot see that fault"
    status=1
  else
    say "caught: $(grep -m1 'FAIL:' "$work.$fault.out" | sed 's/^stage_selftest: *//')"
  fi
done
unset STAGE_FAULT

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
