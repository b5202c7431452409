#!/bin/bash
set -euo pipefail

netlist=${1:-build/ogm_slice/results/asap7/ogm_slice/base/6_final.v}
out=${BIST_STUCK_OUT:-build/own/bist_stuck}
macro_model=build/own/models/fakeram_256x64.v
stuck_macro_model=build/own/models/fakeram_256x64_stuck.v
cell_models=build/own/models/asap7_cells.v
: "${FLOW_HOME:?FLOW_HOME is not set}"
export TMPDIR=/tmp

# runs as name:expected result:buffer with the stuck cell, or - for none
runs=(${BIST_RUNS:-good:pass:- stuck_buffer_0:fail:0 stuck_buffer_1:fail:1})

# stuck cell of each buffer: bank, address, bit, value
stuck_cells=("2 90 37 1" "1 195 5 0")

for file in "$netlist" "$macro_model" "$stuck_macro_model" "$cell_models"; do
    [ -r "$file" ] || { echo "bist-stuck: FAIL, cannot read $file"; exit 1; }
done
for tool in openroad verilator; do
    command -v $tool > /dev/null || { echo "bist-stuck: FAIL, $tool is not on PATH"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
echo "bist-stuck: $netlist"

# macros
if ! FLOW_HOME=$FLOW_HOME TRACE_TOP=ogm_slice TRACE_NETLISTS="$netlist" TRACE_OUT="$out" TRACE_MACROS_ONLY=1 \
        openroad -no_init -exit scripts/scan_shift/trace.tcl > "$out/trace.log" 2>&1; then
    grep '^FAIL' "$out/trace.log" || true
    echo "bist-stuck: FAIL, the netlist could not be read (log $out/trace.log)"
    exit 1
fi
grep '^macros:' "$out/trace.log"

# compile the good and the stuck macro model
for model in good stuck; do
    started=$SECONDS
    if [ $model = good ]; then
        sources=("$macro_model")
        defines=()
    else
        sources=("$stuck_macro_model")
        defines=(-DSTUCK_MODEL)
    fi
    if ! verilator --binary --timing -j 4 --top-module ogm_bist_stuck_tb "${defines[@]}" \
            -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
            --x-assign unique --x-initial unique -MAKEFLAGS OPT_FAST=-O1 \
            -I"$out" --Mdir "$out/obj_$model" -o sim \
            scripts/bist_stuck/ogm_bist_stuck_tb.sv "$netlist" "${sources[@]}" -v "$cell_models" \
            > "$out/compile_$model.log" 2>&1; then
        grep -E '%Error' "$out/compile_$model.log" | head -20 || true
        echo "bist-stuck: FAIL, the bench does not compile with the $model macro model (log $out/compile_$model.log)"
        exit 1
    fi
    echo "compile with the $model macro model: $((SECONDS - started)) s"
done

# simulate
failed=0
for run in "${runs[@]}"; do
    IFS=: read -r name expected buffer <<< "$run"
    arguments=("+expect=$expected")
    binary="$out/obj_good/sim"
    if [ "$buffer" != - ]; then
        read -r bank address bit value <<< "${stuck_cells[$buffer]}"
        arguments+=("+stuck_buffer=$buffer" "+stuck_bank=$bank" "+stuck_address=$address" "+stuck_bit=$bit" "+stuck_value=$value")
        binary="$out/obj_stuck/sim"
    fi
    started=$SECONDS
    log="$out/$name.log"
    status=0
    timeout 3600 "$binary" +verilator+rand+reset+2 +verilator+seed+5 "${arguments[@]}" > "$log" 2>&1 || status=$?
    echo "run $name, expecting bist_fail to $([ "$expected" = pass ] && echo stay low || echo rise):"
    grep -E '^(stuck cell|clear pass|bist|words|FAIL)' "$log" | sed 's/^/  /' || true
    if [ "$status" -eq 0 ] && grep -qx "bist-stuck simulation (expect $expected): PASS" "$log"; then
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        echo "FAIL $name (exit $status, log $log)"
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "bist-stuck: FAIL"
    exit 1
fi
echo "bist-stuck: PASS"
