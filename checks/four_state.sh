#!/bin/bash
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
tile_results=${TILE_RESULTS:-$project/build/dcf_tile/results/asap7/dcf_tile/base}
top_results=${TOP_RESULTS:-$project/build/recorder_dcf/results/asap7/recorder_dcf/base}
tile_netlist=${TILE_NETLIST:-$tile_results/6_final.v}
top_netlist=${TOP_NETLIST:-$top_results/6_final.v}
work=${CHECKS_OUT:-$project/build/checks}/four_state
report=${CHECKS_OUT:-$project/build/checks}/four_state.rpt

fail() {
  echo "four_state: FAIL $1"
  exit 1
}

for file in "$tile_netlist" "$top_netlist"; do
  test -f "$file" || fail "netlist is missing: $file"
done
mkdir -p "$work"

# MODELS
# Cells come from the kit's Liberty and the clock gate from the project's model. The SRAMs are the kit's
# behavioural models. Icarus cannot parse their specify blocks, which hold only zero timing placeholders,
# so the run uses copies without them.
"$project/checks/cell_models.sh" "$work/cells.v" || fail "no cell models from the kit's Liberty"
srams=""
for sram in fakeram_256x128 fakeram7_256x32 fakeram_256x64; do
  test -f "$FLOW_HOME/platforms/asap7/verilog/$sram.v" || fail "no model of $sram"
  sed '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/$sram.v" > "$work/$sram.v"
  srams+=" $work/$sram.v"
done

# RUN
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb "$work/cells.v" \
  "$project/tb/models/ICGx1_ASAP7_75t_R.sv" $srams "$tile_netlist" "$top_netlist" \
  "$project/checks/four_state_tb.sv" > "$work/compile.log" 2>&1 || fail "compilation stopped, see $work/compile.log"

{
  echo "top netlist $top_netlist"
  echo "tile netlist $tile_netlist"
  vvp -n "$work/four_state.vvp" "+id=${EXPECTED_ID:-44434602}" || true
} | grep -v '^warning: ce_in=1' | tee "$report"

grep -qx "four_state: PASS" "$report" || fail "see $report"
