#!/bin/bash
set -euo pipefail

rtl=${1:-rtl}
out=${2:-build/own/fourstate}
macro_model=build/own/models/fakeram_256x64.v
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

for file in "$macro_model" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
            "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
    [ -r "$file" ] || { echo "fourstate: FAIL, cannot read $file"; exit 1; }
done
ls "$rtl"/*.sv > /dev/null

mkdir -p "$out"

# compile
# the cell files are read as libraries, so only the cells that the RTL
# instantiates are elaborated and the primitives defined in two files do not clash
if ! TMPDIR=/tmp iverilog -g2012 -s ogm_fourstate_tb -o "$out/sim" \
        scripts/fourstate/ogm_fourstate_tb.sv "$rtl"/*.sv "$macro_model" \
        -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
        -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
        -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/compile.log" 2>&1; then
    grep -v 'sorry' "$out/compile.log" || true
    echo "fourstate: FAIL, the bench does not compile (see $out/compile.log)"
    exit 1
fi

# simulate
status=0
vvp -n "$out/sim" > "$out/fourstate.log" 2>&1 || status=$?
grep -E '^(FAIL|checked|evidence|fourstate:)' "$out/fourstate.log" || true
echo "note: $(grep -c '^ERROR: rtl/' "$out/fourstate.log" || true) assertion messages from the RTL in $out/fourstate.log"
if [ "$status" -ne 0 ] || ! grep -qx 'fourstate: PASS' "$out/fourstate.log"; then
    echo "fourstate: FAIL (simulator exit $status, log $out/fourstate.log)"
    exit 1
fi
