#!/bin/bash
set -euo pipefail

output=$1
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

# The function is the same at every corner, so the typical views serve. Cells without a function (taps,
# fillers, decaps) become empty modules. read_liberty leaves out the clock gate, whose model is the project's own.
commands=""
for vt in RVT LVT SLVT; do
  for library in AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
      INVBUF_${vt}_TT_nldm_220122.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    test -f "$kit/asap7sc7p5t_$library"
    commands+="read_liberty -ignore_miss_func $kit/asap7sc7p5t_$library; "
  done
done

mkdir -p "$(dirname "$output")"
yosys -q -p "$commands write_verilog -noattr $output"
grep -q '^module SDFHx1_ASAP7_75t_R' "$output"
