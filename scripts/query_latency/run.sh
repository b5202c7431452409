#!/bin/bash
set -euo pipefail

out=${1:-build/own/query_latency}
limit=${QUERY_LATENCY_LIMIT:-9}
macro_model=build/own/models/fakeram_256x64.v
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

for file in "$macro_model" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
            "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
    [ -r "$file" ] || { echo "query-latency: FAIL, cannot read $file"; exit 1; }
done
[[ $limit =~ ^[0-9]+$ ]] || { echo "query-latency: FAIL, QUERY_LATENCY_LIMIT is not a cycle count: $limit"; exit 1; }

mkdir -p "$out"

# compile
if ! TMPDIR=/tmp iverilog -g2012 -s ogm_query_latency_tb -o "$out/sim" \
        scripts/query_latency/ogm_query_latency_tb.sv rtl/*.sv "$macro_model" \
        -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
        -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
        -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/compile.log" 2>&1; then
    grep -v 'sorry' "$out/compile.log" || true
    echo "query-latency: FAIL, the bench does not compile (see $out/compile.log)"
    exit 1
fi

# simulate
status=0
vvp -n "$out/sim" "+limit=$limit" > "$out/query_latency.log" 2>&1 || status=$?
grep -E '^(FAIL|u_slice|issue|query_latency_cycles|query-latency:)' "$out/query_latency.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^query-latency: PASS' "$out/query_latency.log" \
        || ! grep -qE '^query_latency_cycles [0-9]+$' "$out/query_latency.log"; then
    echo "query-latency: FAIL (simulator exit $status, log $out/query_latency.log)"
    exit 1
fi
