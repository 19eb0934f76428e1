#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail

# Take the RTL folder from the first argument, rtl/ by default
project=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(realpath -m "${1:-$project/rtl}")
build=$(realpath -m "${TESTS_BUILD:-$project/build/tests}")/fourstate
time_limit=120

fail() {
  echo "fourstate: FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[[ -f $rtl_dir/wenc_pkg.sv && -f $rtl_dir/wenc.sv ]] || fail "no wenc_pkg.sv and wenc.sv in $rtl_dir"
sources=("$rtl_dir/wenc_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [[ $file == "$rtl_dir/wenc_pkg.sv" ]] || sources+=("$file")
done
models=("$project/sim/wenc_cells.sv" "$project/sim/fakeram7_64x256.sv" "$project/sim/fakeram7_256x34.sv")
for file in "${models[@]}" "$project/tests/fourstate_tb.sv"; do
  [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$build"
echo "fourstate: RTL from $rtl_dir (${#sources[@]} files), build in $build"

# Compile
if ! iverilog -g2012 -s fourstate_tb -o "$build/fourstate.vvp" \
     "${sources[@]}" "${models[@]}" "$project/tests/fourstate_tb.sv" >"$build/compile.log" 2>&1; then
  tail -20 "$build/compile.log"
  fail "iverilog did not compile the design (see $build/compile.log)"
fi
echo "fourstate: compiled ($(grep -c warning "$build/compile.log" || true) warnings)"

# Simulate
status=0
timeout "$time_limit" vvp -n "$build/fourstate.vvp" >"$build/sim.log" 2>&1 || status=$?
grep -E '^fourstate:|^FOURSTATE' "$build/sim.log" || true
if [[ $status -eq 124 ]]; then
  fail "the simulation ran past $time_limit s"
elif [[ $status -ne 0 ]]; then
  fail "vvp exited with status $status (see $build/sim.log)"
fi

# Judge the log
# An RTL assertion or any error line fails the run, as does a missing verdict.
if grep -qiE 'error|assert|fatal' <(grep -v '^fourstate:' "$build/sim.log"); then
  grep -iE 'error|assert|fatal' "$build/sim.log" | grep -v '^fourstate:' | head -10
  fail "the simulation reported errors"
fi
verdict=$(grep -E '^FOURSTATE (PASS|FAIL)$' "$build/sim.log" | tail -1 || true)
[[ -n $verdict ]] || fail "the simulation ended without a verdict"
[[ $verdict == "FOURSTATE PASS" ]] || fail "unknown or wrong values after reset (see $build/sim.log)"
echo "fourstate: PASS"
