#!/usr/bin/env bash
# One-line faults of tests/hand_mutants.txt, each put into a copy of the RTL, must make
# scripts/bench_more.sh fail
#
# Usage: scripts/hand_mutants.sh   (THREADS; LIST replaces the list)
# A fault that cannot be put in (its line missing or standing twice) fails, and so does
# a fault with which every run passes. The RTL in rtl/ is not touched.

set -u
cd "$(dirname "$0")/.."

list=${LIST:-tests/hand_mutants.txt}
work=build/hand_mutants
rm -rf "$work"
mkdir -p "$work"

# Split the list into one folder a fault, each with a mutated copy of the design files
count=$(python3 - "$list" "$work" <<'PY'
import json, pathlib, shutil, sys
listing, work = sys.argv[1], pathlib.Path(sys.argv[2])
files = json.load(open("design.json"))["files"]
faults, current = [], {}
for number, line in enumerate(open(listing), 1):
    text = line.rstrip("\n")
    if not text.strip() or text.startswith("#"):
        continue
    key, sep, value = text.partition(": ")
    if not sep or key not in ("file", "old", "new") or key in current:
        sys.exit(f"{listing}:{number}: cannot read '{text}'")
    current[key] = value
    if len(current) == 3:
        faults.append(current)
        current = {}
if current or not faults:
    sys.exit(f"{listing}: an unfinished fault, or none")
for index, fault in enumerate(faults, 1):
    folder = work / str(index)
    for name in files:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)
    if fault["file"] not in files:
        sys.exit(f"fault {index}: {fault['file']} is not a design file")
    path = folder / fault["file"]
    lines = path.read_text().split("\n")
    hits = [i for i, l in enumerate(lines) if l.strip() == fault["old"].strip()]
    if len(hits) != 1:
        sys.exit(f"fault {index}: its line stands {len(hits)} times in {fault['file']}")
    indent = lines[hits[0]][: len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
    lines[hits[0]] = indent + fault["new"].strip()
    path.write_text("\n".join(lines))
    (folder / "fault.txt").write_text(f"{fault['file']}:{hits[0] + 1}\n")
print(len(faults))
PY
) || { echo "hand_mutants: $count"; echo "hand_mutants: FAILED, the list cannot be applied"; exit 1; }

killed=0
survived=0
models=$(ls models/*.sv | tr '\n' ' ')
for index in $(seq 1 "$count"); do
  folder=$work/$index
  where=$(cat "$folder/fault.txt")
  dut=$(python3 -c "import json,sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open('design.json'))['files']))" "$folder")
  if DUT_FILES="$dut $models" BUILD="$folder/build" bash scripts/bench_more.sh > "$folder/bench_more.log" 2>&1; then
    echo "SURVIVED fault $index at $where: every run passed"
    survived=$((survived + 1))
  elif grep -q '^FAIL ' "$folder/bench_more.log" && ! grep -q 'BUILD FAILED' "$folder/bench_more.log"; then
    echo "KILLED fault $index at $where by:"
    grep -A1 '^FAIL ' "$folder/bench_more.log" | sed 's/^/    /'
    killed=$((killed + 1))
  else
    echo "ERROR fault $index at $where: the benches did not build or run"
    tail -5 "$folder/bench_more.log" | sed 's/^/    /'
    survived=$((survived + 1))
  fi
done
echo "hand_mutants: $killed of $count faults caught"
[ "$killed" -eq "$count" ]
