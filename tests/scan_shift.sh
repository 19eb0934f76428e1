#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

# Take the netlist, Verilog or a database, from the first argument
project=$(cd "$(dirname "$0")/.." && pwd)
[[ $# -eq 1 ]] || fail "give the netlist (.v or .odb) to simulate"
netlist=$(realpath -m "$1")
build=$(realpath -m "${TESTS_BUILD:-$project/build/tests}")/scan_shift
[[ -f $netlist ]] || fail "missing $netlist"
for tool in openroad yosys iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
models=("$project/sim/fakeram7_64x256.sv" "$project/sim/fakeram7_256x34.sv")
for file in "${models[@]}" "$project/tests/scan_shift_tb.sv" "$project/tests/scan_trace.tcl" "$project/tests/kit_cells.sh"; do
  [[ -f $file ]] || fail "missing $file"
done
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$build"
mkdir -p "$build"
echo "scan_shift: netlist $netlist, build in $build"

# Generate the cell models
"$project/tests/kit_cells.sh" "$build/kit_cells.v" || fail "no cell models"

# Trace the chains
echo "scan_shift: tracing the chains"
status=0
SCAN_NETLIST=$netlist SCAN_OUTPUT=$build timeout 600 openroad -no_init -exit -threads 4 "$project/tests/scan_trace.tcl" \
  >"$build/trace.log" 2>&1 || status=$?
grep '^scan_trace:' "$build/trace.log" || true
[[ $status -eq 0 ]] || fail "the chain trace failed with status $status (see $build/trace.log)"
grep -q '^scan_trace: PASS$' "$build/trace.log" || fail "the chain trace gave no verdict"
[[ $(wc -l <"$build/chains.dat") -eq 16 ]] || fail "the trace wrote $(wc -l <"$build/chains.dat") chains, not 16"

# Compile
echo "scan_shift: compiling $(grep -c ';$' "$build/netlist.v") netlist lines"
if ! timeout 600 iverilog -g2012 -s scan_shift_tb -o "$build/scan_shift.vvp" "$build/kit_cells.v" "${models[@]}" \
     "$build/netlist.v" "$project/tests/scan_shift_tb.sv" >"$build/compile.log" 2>&1; then
  grep -v warning "$build/compile.log" | tail -20
  fail "iverilog did not compile the netlist (see $build/compile.log)"
fi

# Shift
status=0
timeout 1800 vvp -n "$build/scan_shift.vvp" +chains="$build/chains.dat" >"$build/sim.log" 2>&1 || status=$?
grep -E '^scan_shift:|^SCAN SHIFT' "$build/sim.log" || true
[[ $status -ne 124 ]] || fail "the simulation ran past 1,800 s"
[[ $status -eq 0 ]] || fail "vvp exited with status $status (see $build/sim.log)"
if grep -qiE 'error|fatal' "$build/sim.log"; then
  fail "the simulation reported errors"
fi
grep -q '^SCAN SHIFT PASS$' "$build/sim.log" || fail "the simulation ended without a pass"
echo "scan_shift: PASS"
