#!/usr/bin/env bash
# Kit cell models for gate-level simulation

set -euo pipefail

fail() {
  echo "kit_cells: FAIL: $*"
  exit 1
}

[[ $# -eq 1 ]] || fail "give the model file to write"
output=$(realpath -m "$1")
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
command -v yosys >/dev/null || fail "yosys is not on PATH"
mkdir -p "$(dirname "$output")"
work=$(dirname "$output")

# Read the combinational cells from the typical Liberty
libraries=()
for group in AO INVBUF OA SIMPLE; do
  for vt in LVT RVT SLVT; do
    file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -1)
    [[ -n $file ]] || fail "no $group $vt typical Liberty under $platform/lib/NLDM"
    libraries+=("$file")
  done
done
script=""
for file in "${libraries[@]}"; do
  script+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$work/kit_cells_yosys.log" -p "${script}write_verilog -noattr $work/kit_cells_raw.v" >/dev/null \
  || fail "yosys could not read the Liberty (see $work/kit_cells_yosys.log)"

# Keep the cells' inner wires out of Verilator traces, so that a trace holds only cell pins
awk '
  /^module / { inner = 0 }
  /^ *wire _[0-9]+_;/ && !inner { print "  /*verilator tracing_off*/"; inner = 1 }
  /^endmodule/ && inner { print "  /*verilator tracing_on*/" }
  { print }
' "$work/kit_cells_raw.v" >"$work/kit_cells_logic.v"
logic_count=$(grep -c '^module' "$work/kit_cells_logic.v")
[[ $logic_count -gt 300 ]] || fail "only $logic_count combinational cells read"

# Write the sequential cells
# Every flop updates 20 ps after its edge, so that flops behind clock buffers and gates, which
# see the edge some delta cycles later, still sample the old state as in silicon. Define
# KIT_CELL_DELAY as empty for a simulator that orders such edges itself.
sequential=""
seq_count=0
for vt in LVT RVT SLVT; do
  file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib 2>/dev/null | head -1)
  [[ -n $file ]] || fail "no SEQ $vt typical Liberty under $platform/lib/NLDM"
  for cell in $(grep -oE '^ *cell \(([A-Za-z0-9_]+)\)' "$file" | sed -E 's/.*\((.*)\)/\1/'); do
    case $cell in
      SDFH*)
        body="(input CLK, input D, input SE, input SI, output reg QN);
  always @(posedge CLK) QN <= \`KIT_CELL_DELAY !(SE ? SI : D);" ;;
      SDFL*)
        body="(input CLK, input D, input SE, input SI, output reg QN);
  always @(negedge CLK) QN <= \`KIT_CELL_DELAY !(SE ? SI : D);" ;;
      DFFASRHQN*)
        body="(input CLK, input D, input RESETN, input SETN, output reg QN);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= \`KIT_CELL_DELAY 1'b0;
    else if (!RESETN) QN <= \`KIT_CELL_DELAY 1'b1;
    else QN <= \`KIT_CELL_DELAY !D;" ;;
      DFFHQN*)
        body="(input CLK, input D, output reg QN);
  always @(posedge CLK) QN <= \`KIT_CELL_DELAY !D;" ;;
      DFFHQ*)
        body="(input CLK, input D, output reg Q);
  always @(posedge CLK) Q <= \`KIT_CELL_DELAY D;" ;;
      DFFLQN*)
        body="(input CLK, input D, output reg QN);
  always @(negedge CLK) QN <= \`KIT_CELL_DELAY !D;" ;;
      DFFLQ*)
        body="(input CLK, input D, output reg Q);
  always @(negedge CLK) Q <= \`KIT_CELL_DELAY D;" ;;
      DHL*)
        body="(input CLK, input D, output reg Q);
  always @(CLK or D) if (CLK) Q <= \`KIT_CELL_DELAY D;" ;;
      DLL*)
        body="(input CLK, input D, output reg Q);
  always @(CLK or D) if (!CLK) Q <= \`KIT_CELL_DELAY D;" ;;
      ICG*)
        body="(input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;" ;;
      *)
        fail "no model for the sequential cell $cell" ;;
    esac
    sequential+="module $cell $body
endmodule

"
    seq_count=$((seq_count + 1))
  done
done

# Give the physical-only cells empty modules
stubs=""
stub_count=0
for vt in L R SL; do
  lef="$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  [[ -f $lef ]] || fail "missing $lef"
  for cell in $(awk '/^MACRO/ {name = $2} /^ *CLASS CORE (SPACER|WELLTAP)/ {print name}' "$lef"); do
    stubs+="module $cell ();
endmodule

"
    stub_count=$((stub_count + 1))
  done
done

{
  echo '// Kit cell models, written by tests/kit_cells.sh'
  echo
  echo '`timescale 1ns/1ps'
  echo
  echo '`ifndef KIT_CELL_DELAY'
  echo '`define KIT_CELL_DELAY #0.02'
  echo '`endif'
  echo
  cat "$work/kit_cells_logic.v"
  echo
  printf '%s' "$sequential" "$stubs"
} >"$output"
echo "kit_cells: $logic_count combinational, $seq_count sequential and $stub_count physical cells in $output"
