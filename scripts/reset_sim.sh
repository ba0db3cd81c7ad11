#!/usr/bin/env bash
# Reset four-state simulation

set -u
cd "$(dirname "$0")/.."

build=build/checks/reset
bench=tb/reset_x_tb.sv
time_limit=300
mkdir -p "$build"

# List the design files from design.json, then the macro and clock gate models
design_files() {
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' || return 1
  ls models/*.sv
}

# Build and run the bench on one file list, and print its verdict line
run_bench() {
  local name=$1
  shift
  local log="$build/$name.log"
  for file in "$@" "$bench"; do
    if [ ! -f "$file" ]; then
      echo "reset_sim: $file is missing"
      return 1
    fi
  done
  echo "reset_sim: building $name"
  if ! iverilog -g2012 -gsupported-assertions -o "$build/$name.vvp" -s reset_x_tb "$bench" "$@" > "$build/$name.build.log" 2>&1; then
    grep -v -e 'constant selects' -e 'cannot be synthesized' "$build/$name.build.log" | tail -20
    echo "reset_sim: $name did not build"
    return 1
  fi
  echo "reset_sim: running $name"
  timeout "$time_limit" vvp -n "$build/$name.vvp" > "$log" 2>&1
  local status=$?
  grep -e '^phase' -e '^  ' -e '^FAIL' -e 'had X' "$log" | sed 's/^/  /'
  if [ $status -ne 0 ]; then
    echo "reset_sim: $name exited with $status (124 is the time limit)"
    return 1
  fi
  # Count assertion messages as failures too
  if grep -q -e '^ERROR' -e 'Assertion' "$log"; then
    grep -m3 -e '^ERROR' -e 'Assertion' "$log"
    echo "reset_sim: $name raised assertions"
    return 1
  fi
  if ! grep -q '^RESET X PASS$' "$log" || grep -q '^FAIL' "$log"; then
    grep -m1 '^RESET X FAIL' "$log"
    return 1
  fi
  return 0
}

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "reset_sim: Icarus Verilog is not installed"
  echo "FAIL"
  exit 1
fi
if ! mapfile -t files < <(design_files) || [ ${#files[@]} -lt 2 ]; then
  echo "reset_sim: cannot read the design file list"
  echo "FAIL"
  exit 1
fi

# Damage a copy of one design file with a Python replacement and swap it in
damaged_list() {
  local name=$1 target=$2 old=$3 new=$4
  local copy="$build/selftest/$name/$(basename "$target")"
  mkdir -p "$(dirname "$copy")"
  if ! python3 - "$target" "$copy" "$old" "$new" <<'EOF'
import sys
source, copy, old, new = sys.argv[1:]
old = old.replace("\\n", "\n")
new = new.replace("\\n", "\n")
text = open(source).read()
if old not in text:
    sys.exit(f"reset_sim: the text to damage is not in {source}")
open(copy, "w").write(text.replace(old, new, 1))
EOF
  then
    return 1
  fi
  for file in "${files[@]}"; do
    if [ "$file" = "$target" ]; then
      echo "$copy"
    else
      echo "$file"
    fi
  done
}

# Run the bench on damaged copies in build/checks/reset/selftest with --selftest, where every copy must fail.
# The first leaves the dictionary loader without reset and the second lets its ready ignore reset. Each line
# below is a name, a file, the text to replace and its replacement, with \n for a line break.
if [ "${1:-}" = "--selftest" ]; then
  caught=0
  total=0
  while IFS='|' read -r name target old new; do
    total=$((total + 1))
    echo "reset_sim: self-test $name"
    if ! mapfile -t damaged < <(damaged_list "$name" "$target" "$old" "$new") || [ ${#damaged[@]} -ne ${#files[@]} ]; then
      echo "reset_sim: could not make the damaged copy $name"
      continue
    fi
    if run_bench "selftest_$name" "${damaged[@]}"; then
      echo "reset_sim: self-test $name was not caught"
    else
      echo "reset_sim: self-test $name caught"
      caught=$((caught + 1))
    fi
  done <<'EOF'
loader_unreset|rtl/malaga_dje.sv|u_dict_load (\n    .clk                (clk),\n    .rst_n              (reset_sync),|u_dict_load (\n    .clk                (clk),\n    .rst_n              (1'b1),
ready_ungated|rtl/dje_dict_load.sv|assign dict_ready = ready_q & port_rst_n;|assign dict_ready = ready_q;
EOF
  echo "reset_sim: $caught of $total damaged copies caught"
  if [ $caught -eq $total ] && [ $total -gt 0 ]; then
    echo "PASS"
    exit 0
  fi
  echo "FAIL"
  exit 1
fi

if run_bench design "${files[@]}"; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
