#!/usr/bin/env bash
# Proof that every header the input coder builds is a multiple of g(x) = x^4 + x + 1
#
# Yosys's SAT solver proves, for every value of the input coder's registers and inputs, that the
# header it loads, {header_check, header_fields}, is a multiple of g(x). The check is
# eco/header_crc/crc_proof.sv, written apart from the RTL. The bench reaches codeword indices
# below 16 only, so header bits 4 to 11 are never set in simulation; the proof covers them.
#
# Usage: prove_crc.sh [--expect-fail] [input coder]
# Without an input coder it proves the patched copy's. With --expect-fail the proof must find a
# counterexample, which is printed: this is how the proof is seen to fail on a bad input.

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

expect=pass
if [ "${1:-}" = --expect-fail ]; then
  expect=fail
  shift
fi
coder=${1:-build/header_crc/src/rtl/wenc_input_coder.sv}
package=${PROVE_PACKAGE:-build/header_crc/src/rtl/wenc_pkg.sv}
harness=eco/header_crc/crc_proof.sv
work=${PROVE_WORK:-build/header_crc/proof}

# check the inputs and the tool
command -v yosys > /dev/null || { echo "prove_crc: yosys is not installed" >&2; exit 1; }
for file in "$coder" "$package" "$harness"; do
  if [ ! -f "$file" ]; then
    echo "prove_crc: $file is missing" >&2
    exit 1
  fi
done
mkdir -p "$work"
name=$(echo "$coder" | tr '/.' '__')
script=$work/$name.ys
log=$work/$name.log

# The coder's header_check and header_fields become ports, and the harness instantiates it.
# Registers start free in the one time step of the proof, so the fields take every value.
cat > "$script" <<YS
read_slang $package $coder --top wenc_input_coder
proc
flatten
opt_clean
expose w:header_check w:header_fields
read_slang $harness --top header_crc_proof
hierarchy -top header_crc_proof
proc
flatten
opt
async2sync
dffunmap
hierarchy -top header_crc_proof
sat -seq 1 -prove multiple 1 -show header,syndrome -timeout 600
YS

echo "prove_crc: $coder, log $log"
status=0
timeout 900 yosys -s "$script" > "$log" 2>&1 || status=$?
if [ "$status" != 0 ]; then
  tail -n 20 "$log" >&2
  echo "prove_crc: yosys stopped with exit $status" >&2
  exit 1
fi
if grep -q -e 'TIMEOUT!' -e 'Interrupted SAT solver' "$log"; then
  echo "prove_crc: the SAT solver timed out, so the proof is undecided" >&2
  exit 1
fi
success=$(grep -c '^SAT proof finished - no model found: SUCCESS!$' "$log" || true)
failure=$(grep -c '^SAT proof finished - model found: FAIL!$' "$log" || true)
if [ "$success" = 1 ] && [ "$failure" = 0 ]; then
  result=pass
elif [ "$success" = 0 ] && [ "$failure" = 1 ]; then
  result=fail
else
  echo "prove_crc: no single proof verdict in $log" >&2
  exit 1
fi

if [ "$result" = fail ]; then
  # print the counterexample: the header and its syndrome
  header=$(awk '$2 == "\\header" {print $5}' "$log" | head -n 1)
  syndrome=$(awk '$2 == "\\syndrome" {print $5}' "$log" | head -n 1)
  if ! [[ $header =~ ^[01]{40}$ && $syndrome =~ ^[01]{4}$ ]]; then
    echo "prove_crc: counterexample without a 40-bit header and 4-bit remainder in $log" >&2
    exit 1
  fi
  printf 'prove_crc: counterexample: header 0x%010x has remainder %s modulo x^4 + x + 1\n' \
    "$((2#$header))" "$syndrome"
fi
if [ "$result" != "$expect" ]; then
  echo "prove_crc: the proof gave $result where $expect was expected" >&2
  exit 1
fi
if [ "$result" = pass ]; then
  echo "prove_crc: every header of $coder is a multiple of x^4 + x + 1"
else
  echo "prove_crc: $coder fails the proof, as expected"
fi
