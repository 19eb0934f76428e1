#!/usr/bin/env bash
# The flow SDC must be the functional SDC less its two case-analysis lines.
# Placement, tree and repair read the flow SDC, sign-off reads the functional one, and the two
# are kept apart only so that the flow also sees the shift paths. Comments and blank lines are
# not compared. Usage: sdc_mirror.sh [FUNC_SDC FLOW_SDC]

set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
func_sdc=${1:-$project/constraints/wenc_func.sdc}
flow_sdc=${2:-$project/constraints/wenc_flow.sdc}

fail() {
  echo "sdc_mirror: FAIL: $*"
  exit 1
}

command -v diff >/dev/null || fail "diff is not on PATH"
for file in "$func_sdc" "$flow_sdc"; do
  [[ -s $file ]] || fail "missing or empty $file"
done

# commands only: no comment lines, no blank lines, no trailing blanks
commands() {
  sed -e 's/[[:space:]]*$//' -e '/^[[:space:]]*#/d' -e '/^$/d' "$1"
}

func_commands=$(commands "$func_sdc")
flow_commands=$(commands "$flow_sdc")

# the functional SDC holds exactly these two case-analysis lines, and the flow SDC neither
expected_cases=$'set_case_analysis 0 [get_ports test_mode]\nset_case_analysis 0 [get_ports scan_en]'
func_cases=$(grep -E '^set_case_analysis' <<< "$func_commands" || true)
[[ $func_cases == "$expected_cases" ]] || fail "$func_sdc: case analysis is not test_mode and scan_en held at 0"
if grep -qE '^set_case_analysis' <<< "$flow_commands"; then
  fail "$flow_sdc holds a case analysis"
fi

func_rest=$(grep -vE '^set_case_analysis' <<< "$func_commands")
lines=$(wc -l <<< "$func_rest")
if ! diff <(echo "$func_rest") <(echo "$flow_commands"); then
  fail "$flow_sdc differs from $func_sdc beyond the case analysis (lines above: < functional, > flow)"
fi
echo "sdc_mirror: PASS: $flow_sdc equals $func_sdc less its case analysis ($lines commands compared)"
