#!/usr/bin/env bash
# Stop tests against release 1.2's input coder

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source_copy=${SOURCE_COPY:-build/wenc/src}
work=${WORK_DIR:-build/wenc/sees_change}
copy=$work/src
rtl_patch=eco/first_beat/rtl.patch
base=signoff/wenc_first_beat.toml
stop_parts="short reset sweep"

# Each of the three parts of the stop run must fail on its own while the input coder still
# needs ENABLE to start a codeword, and every other run must pass. Without an argument the
# copy's rtl.patch is reversed. An argument gives another input coder to put in instead.
coder=${1:-}

# check the tools and inputs
for tool in signoff python3 patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "sees_change: $tool is not installed" >&2
    exit 1
  fi
done
if [ ! -f "$source_copy/design.json" ]; then
  echo "sees_change: $source_copy/design.json is missing; run eco/first_beat/apply.sh first" >&2
  exit 1
fi
for file in "$base" "$rtl_patch" ${coder:+"$coder"}; do
  if [ ! -f "$file" ]; then
    echo "sees_change: $file is missing" >&2
    exit 1
  fi
done

# copy the patched sources
echo "sees_change: copying $source_copy to $copy"
rm -rf "$work"
mkdir -p "$work"
cp -r "$source_copy" "$copy"

# put in the input coder under test
if [ -n "$coder" ]; then
  echo "sees_change: input coder $coder"
  cp "$coder" "$copy/rtl/wenc_input_coder.sv"
else
  echo "sees_change: reversing $rtl_patch"
  if ! patch --batch --reverse --no-backup-if-mismatch -p1 -d "$copy" < "$rtl_patch" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log" >&2
    echo "sees_change: $rtl_patch does not reverse on $copy" >&2
    exit 1
  fi
fi

# Point the RTL at the copy and split the stop run into one run for each part, so that every
# part is judged from its own power-on. The cases stay those of the patched copy, which the
# bench reads through its +cases argument.
python3 - "$source_copy" "$copy" "$stop_parts" <<'PY'
import json, os, sys
source, copy, stop_parts = sys.argv[1], sys.argv[2], sys.argv[3].split()
design = json.load(open(f"{copy}/design.json"))
source_rtl = os.path.realpath(f"{source}/rtl")
moved = []
for path in design["files"]:
    if os.path.dirname(os.path.realpath(path)) == source_rtl:
        path = f"{copy}/rtl/{os.path.basename(path)}"
    moved.append(path)
if moved == design["files"]:
    sys.exit(f"sees_change: no RTL file of {copy}/design.json is in {source}/rtl")
design["files"] = moved
plusargs = design["bench"]["plusargs"]
runs = [p for p in plusargs if "+test=stop " in p + " "]
if len(runs) != 1 or "+stop=" in runs[0]:
    sys.exit(f"sees_change: {copy}/design.json has {len(runs)} bench runs of stop, 1 of all parts is needed")
place = plusargs.index(runs[0])
split = [runs[0].replace("+test=stop", f"+test=stop +stop={name}", 1) for name in stop_parts]
design["bench"]["plusargs"] = plusargs[:place] + split + plusargs[place + 1:]
with open(f"{copy}/design.json", "w") as sink:
    json.dump(design, sink, indent=2)
    sink.write("\n")
PY

# write the configuration from the sign-off one
config=$work/wenc_first_beat_sees_change.toml
sed "s#^design = .*#design = \"$copy/design.json\"#" "$base" > "$config"
if [ "$(grep -c "^design = \"$copy/design.json\"\$" "$config")" != 1 ]; then
  echo "sees_change: $base has no single design line" >&2
  exit 1
fi
echo "sees_change: configuration $config from $base"

# Run the bench alone. The design check also judges the description's run count, which is
# CI's concern and not this script's.
echo "sees_change: signoff run --only bench"
status=0
signoff run "$config" --only bench -j 4 --out "$work/run" > "$work/signoff.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|ERROR|N/A) |^SIGNOFF' "$work/signoff.log" | sed 's/^/sees_change:   /' || true
if [ "$status" -gt 1 ]; then
  echo "sees_change: signoff could not run (exit $status), see $work/signoff.log" >&2
  exit 1
fi

# judge each run from the report
python3 - "$work/run" "$stop_parts" "$copy/design.json" <<'PY'
import json, os, sys
run, stop_parts, design = sys.argv[1], sys.argv[2].split(), sys.argv[3]
expected = len(json.load(open(design))["bench"]["plusargs"])
try:
    bench = json.load(open(f"{run}/report.json"))["checks"]["bench"]
    items = bench["items"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"sees_change: no bench result in {run}/report.json ({error})")

def first_error(name):
    log = f"{run}/bench/{name.replace('/', '.', 1)}.log"
    if not os.path.exists(log):
        return "no log"
    for line in open(log, errors="replace"):
        if line.startswith("ERROR"):
            return line.strip()
    return "no ERROR line"

# A part counts as failed only on an error that the bench raised inside that part, which it
# names, so that an unknown test or part does not pass for a seen change.
faults = []
seen = {name: None for name in stop_parts}
runs = 0
for item in items:
    name, status = item["name"], item["status"]
    if not name.startswith("run/"):
        if status != "pass":
            faults.append(f"bench item {name} is {status}: {item.get('text', '')}")
        continue
    runs += 1
    arguments = dict(field.partition("=")[::2] for field in name[len("run/"):].split(","))
    if arguments.get("test") == "stop":
        part = arguments.get("stop")
        if part not in seen:
            faults.append(f"{name[len('run/'):]} is not a run of one stop part")
            continue
        test = f"stop_{part}"
        seen[part] = status
        error = first_error(name)
        if status == "fail" and error.startswith(f"ERROR: {test}: "):
            print(f"sees_change:   {test} failed: {error}")
        elif status == "fail":
            seen[part] = "failed outside the part"
            faults.append(f"{test} failed outside the part: {error}")
        else:
            verdict = "passed" if status == "pass" else f"is {status}"
            faults.append(f"{test} {verdict}, so it does not see the change")
    elif status == "fail":
        faults.append(f"{name[len('run/'):]} failed: {first_error(name)}")
    elif status != "pass":
        faults.append(f"{name[len('run/'):]} is {status}")
if runs != expected:
    faults.append(f"the report has {runs} runs, {design} has {expected}")
for part, status in seen.items():
    if status is None:
        faults.append(f"the report has no run of stop_{part}")
failed = [f"stop_{part}" for part, status in seen.items() if status == "fail"]
print(f"sees_change: {runs} runs, stop parts failed: {', '.join(failed) or 'none'}, faults: {len(faults)}")
for fault in faults:
    print(f"sees_change:   {fault}", file=sys.stderr)
if faults:
    sys.exit(1)
PY
echo "sees_change: each stop part fails on this input coder and every other run passes"
