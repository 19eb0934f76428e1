#!/usr/bin/env bash
# Idle and sustained standard-cell power

set -euo pipefail

fail() {
  echo "power_ratio: FAIL: $*"
  exit 1
}

# Take the database and, once routed, its SPEF from the arguments
project=$(cd "$(dirname "$0")/.." && pwd)
[[ $# -ge 1 && $# -le 2 ]] || fail "give the database and optionally its SPEF"
database=$(realpath -m "$1")
spef=""
[[ $# -eq 2 ]] && spef=$(realpath -m "$2")
build=$(realpath -m "${TESTS_BUILD:-$project/build/tests}")/power_ratio
limit=15
[[ -f $database ]] || fail "missing $database"
[[ -z $spef || -f $spef ]] || fail "missing $spef"
for tool in openroad yosys verilator timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
bench=("$project/rtl/wenc_pkg.sv" "$project/tb/wenc_axil_master.sv" "$project/tb/wenc_stream_source.sv"
       "$project/tb/wenc_stream_sink.sv" "$project/tb/wenc_tb.sv" "$project/tests/power_top.sv")
models=("$project/sim/fakeram7_64x256.sv" "$project/sim/fakeram7_256x34.sv")
for file in "${bench[@]}" "${models[@]}" "$project/tests/kit_cells.sh" "$project/tests/power_window.tcl"; do
  [[ -f $file ]] || fail "missing $file"
done
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$build"
mkdir -p "$build"
cd "$project"
echo "power_ratio: database $database, build in $build"

# Write the database's netlist and the cell models
cat >"$build/netlist.tcl" <<EOF
read_db $database
puts "power_ratio: [llength [[ord::get_db_block] getInsts]] instances in the database"
write_verilog $build/netlist.v
EOF
timeout 600 openroad -no_init -exit -threads 4 "$build/netlist.tcl" >"$build/netlist.log" 2>&1 \
  || fail "openroad could not write the netlist (see $build/netlist.log)"
grep '^power_ratio:' "$build/netlist.log"
"$project/tests/kit_cells.sh" "$build/kit_cells.v" || fail "no cell models"

# Build the bench on the netlist
# The cell models trace their pins and not their inner wires, so that read_vcd annotates pins and
# the file stays small. Tracing is switched off in the SRAM models alone, because it also stops
# every instance below a module.
cat >"$build/trace.vlt" <<'EOF'
`verilator_config
tracing_off -file "*/sim/*"
EOF
echo "power_ratio: building the gate-level bench with Verilator"
start=$SECONDS
timeout 3600 verilator --binary --timing -j 4 --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  --top-module power_top -Mdir "$build/obj" -o power_sim "$build/trace.vlt" "$build/kit_cells.v" "${models[@]}" \
  "$build/netlist.v" "${bench[@]}" >"$build/verilator.log" 2>&1 \
  || fail "Verilator could not build the bench (see $build/verilator.log)"
echo "power_ratio: built in $((SECONDS - start)) s"

# Run each test once to find its window
run_bench() {
  local name=$1
  shift
  local status=0
  timeout 1800 "$build/obj/power_sim" "$@" >"$build/$name.log" 2>&1 || status=$?
  echo "$status" >"$build/$name.status"
}
echo "power_ratio: running the workload and idle tests"
run_bench workload +test=workload &
run_bench idle +test=idle &
wait
declare -A window_from window_to
for test in workload idle; do
  status=$(cat "$build/$test.status")
  [[ $status -eq 0 ]] || fail "the $test run exited with status $status (see $build/$test.log)"
  grep -q '^BENCH PASS$' "$build/$test.log" || fail "the $test run did not pass (see $build/$test.log)"
  ! grep -q 'BENCH FAIL' "$build/$test.log" || fail "the $test run failed (see $build/$test.log)"
  window_from[$test]=$(sed -n "s/^FIGURE ${test}_start_ns \([0-9.]*\)$/\1/p" "$build/$test.log")
  window_to[$test]=$(sed -n "s/^FIGURE ${test}_end_ns \([0-9.]*\)$/\1/p" "$build/$test.log")
  [[ -n ${window_from[$test]} && -n ${window_to[$test]} ]] || fail "the $test run printed no window"
  echo "power_ratio: $test passes, window ${window_from[$test]} to ${window_to[$test]} ns"
done

# Run them again and dump the block over the window
for test in workload idle; do
  run_bench "${test}_dump" +test=$test +power_from_ns=${window_from[$test]} +power_to_ns=${window_to[$test]} \
    +power_dump="$build/$test.vcd" &
done
wait
for test in workload idle; do
  status=$(cat "$build/${test}_dump.status")
  [[ $status -eq 0 ]] || fail "the $test dump run exited with status $status"
  grep -q '^POWER WINDOW END' "$build/${test}_dump.log" || fail "the $test dump run did not reach the window end"

  # Both runs must take the same course up to the window's end
  notes=$(grep -cE '^ +[0-9.]+ ns ' "$build/${test}_dump.log" || true)
  cmp -s <(grep -E '^ +[0-9.]+ ns ' "$build/${test}_dump.log") \
    <(grep -E '^ +[0-9.]+ ns ' "$build/$test.log" | head -n "$notes") \
    || fail "the $test dump run departed from the first run"
  [[ -s $build/$test.vcd ]] || fail "no trace of the $test window"
  echo "power_ratio: $test window dumped, $(du -m "$build/$test.vcd" | cut -f1) MB"
done

# Report power over each window
echo "power_ratio: reporting power in OpenROAD"
for test in workload idle; do
  POWER_LABEL=$test POWER_DB=$database POWER_SPEF=$spef POWER_VCD=$build/$test.vcd POWER_SCOPE=power_top/bench/dut \
    timeout 1800 openroad -no_init -exit -threads 2 "$project/tests/power_window.tcl" >"$build/${test}_power.log" 2>&1 &
done
wait
declare -A cells_power
for test in workload idle; do
  grep '^power_window:' "$build/${test}_power.log" || true
  line=$(grep "^power_window: $test total " "$build/${test}_power.log" || true)
  [[ -n $line ]] || fail "no power figure for $test (see $build/${test}_power.log)"
  annotated=$(sed -n "s/^power_window: $test annotated .*(\([0-9.]*\)%)$/\1/p" "$build/${test}_power.log")
  [[ -n $annotated ]] || fail "no annotation figure for $test"
  awk -v share="$annotated" 'BEGIN { exit !(share >= 95) }' \
    || fail "only $annotated% of the pins were annotated in the $test window"
  cells_power[$test]=$(echo "$line" | sed -n 's/.* cells \([0-9.e+-]*\) W$/\1/p')
  [[ -n ${cells_power[$test]} ]] || fail "unreadable power line for $test"
done

# Judge the ratio
ratio=$(awk -v idle="${cells_power[idle]}" -v full="${cells_power[workload]}" 'BEGIN { printf "%.2f", 100 * idle / full }')
printf 'power_ratio: standard cells %.3f mW sustained, %.3f mW idle, ratio %s%%, limit %s%%\n' \
  "$(awk -v x="${cells_power[workload]}" 'BEGIN { print 1000 * x }')" \
  "$(awk -v x="${cells_power[idle]}" 'BEGIN { print 1000 * x }')" "$ratio" "$limit"
if [[ -n $spef ]]; then
  echo "power_ratio: estimate on typical Liberty with typical-only SRAM views, parasitics from $spef"
else
  echo "power_ratio: estimate on typical Liberty with typical-only SRAM views and placement parasitics"
fi
awk -v ratio="$ratio" -v limit="$limit" 'BEGIN { exit !(ratio <= limit) }' \
  || fail "idle power is $ratio% of sustained power, over the $limit% limit"
echo "power_ratio: PASS"
