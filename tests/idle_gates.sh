#!/usr/bin/env bash
# Root clock gates at rest

set -euo pipefail

fail() {
  echo "idle_gates: FAIL: $*"
  exit 1
}

# Take the RTL folder from the first argument, rtl/ by default
project=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(realpath -m "${1:-$project/rtl}")
build=$(realpath -m "${TESTS_BUILD:-$project/build/tests}")/idle_gates
time_limit=120

# Check the tools and inputs
for tool in verilator make timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[[ -f $rtl_dir/wenc_pkg.sv && -f $rtl_dir/wenc.sv ]] || fail "no wenc_pkg.sv and wenc.sv in $rtl_dir"
sources=("$rtl_dir/wenc_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [[ $file == "$rtl_dir/wenc_pkg.sv" ]] || sources+=("$file")
done
models=("$project/sim/wenc_cells.sv" "$project/sim/fakeram7_64x256.sv" "$project/sim/fakeram7_256x34.sv")
bench=("$project/tb/wenc_axil_master.sv" "$project/tb/wenc_stream_source.sv" "$project/tb/wenc_stream_sink.sv"
       "$project/tb/wenc_tb.sv" "$project/tests/idle_gates_tb.sv")
for file in "${models[@]}" "${bench[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done
[[ -d $project/tests/cases/random16 ]] || fail "no case random16 in tests/cases"
rm -rf "$build"
mkdir -p "$build"
echo "idle_gates: RTL from $rtl_dir (${#sources[@]} files), build in $build"

# Build with Verilator
# The bench's tasks are inlined into one very long function, which takes minutes to optimise, so
# the whole model is compiled at -O0. The idle run then takes about ten seconds.
echo "idle_gates: building the bench with Verilator"
start=$SECONDS
if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps --assert -j 8 \
     --x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups 8 \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
     --top-module wenc_idle_gates -Mdir "$build/obj" -o idle_gates \
     "${sources[@]}" "${models[@]}" "${bench[@]}" >"$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log" || tail -5 "$build/build.log"
  fail "Verilator could not build the bench (see $build/build.log)"
fi
echo "idle_gates: built in $((SECONDS - start)) s"

# Run the idle test
echo "idle_gates: running the idle test"
status=0
(cd "$project" && timeout "$time_limit" "$build/obj/idle_gates" +verilator+seed+1 +test=idle +period_ns=0.909) \
  >"$build/sim.log" 2>&1 || status=$?
grep -E 'idle gates:|^ERROR|BENCH|IDLE GATES' "$build/sim.log" || true
if [[ $status -eq 124 ]]; then
  fail "the simulation ran past $time_limit s"
elif [[ $status -ne 0 ]]; then
  fail "the simulation exited with status $status (see $build/sim.log)"
fi

# Judge the log
# The bench and the gate check each give a verdict, and a failed RTL assertion fails the run too.
if grep -qE '^%Error|Assertion failed|BENCH FAIL|IDLE GATES FAIL' "$build/sim.log"; then
  fail "the idle run failed (see $build/sim.log)"
fi
grep -q '^BENCH PASS$' "$build/sim.log" || fail "the bench gave no verdict (see $build/sim.log)"
grep -q '^IDLE GATES PASS$' "$build/sim.log" || fail "the gate check gave no verdict (see $build/sim.log)"
echo "idle_gates: PASS"
