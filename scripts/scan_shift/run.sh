#!/bin/bash
set -euo pipefail

if [ $# -eq 0 ]; then
    set -- build/ogm_slice/results/asap7/ogm_slice/base/6_final.v
fi
netlists=("$@")
out=${SCAN_SHIFT_OUT:-build/own/scan_shift}
macro_model=build/own/models/fakeram_256x64.v
cell_models=build/own/models/asap7_cells.v
: "${FLOW_HOME:?FLOW_HOME is not set}"
export TMPDIR=/tmp

for file in "${netlists[@]}" "$macro_model" "$cell_models"; do
    [ -r "$file" ] || { echo "scan-shift: FAIL, cannot read $file"; exit 1; }
done
for tool in openroad verilator; do
    command -v $tool > /dev/null || { echo "scan-shift: FAIL, $tool is not on PATH"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
echo "scan-shift: ${netlists[*]}"

# top module: defined in the netlists and instantiated by none of them
top=$(awk -v files=$# '
    FNR == 1 { pass = (++file_number > files) ? 2 : 1 }
    pass == 1 && $1 == "module" { name = $2; sub(/\(.*/, "", name); defined[name] = 1 }
    pass == 2 && ($1 in defined) { used[$1] = 1 }
    END { for (name in defined) if (!(name in used)) print name }' "${netlists[@]}" "${netlists[@]}")
case "$top" in
    ogm) level=top ;;
    ogm_slice) level=partition ;;
    *) echo "scan-shift: FAIL, the top module is not ogm or ogm_slice but '$top'"; exit 1 ;;
esac
echo "top module: $top"

# chains
started=$SECONDS
trace_status=0
FLOW_HOME=$FLOW_HOME TRACE_TOP=$top TRACE_NETLISTS="${netlists[*]}" TRACE_OUT="$out" \
    openroad -no_init -exit scripts/scan_shift/trace.tcl > "$out/trace.log" 2>&1 || trace_status=$?
grep -E '^(chain [0-9]+:|scan flops:|registers without scan:|macros:|FAIL|trace:)' "$out/trace.log" || true
echo "trace: $((SECONDS - started)) s"

# A chain that does not reach its own scan_out cannot be simulated. Other
# trace failures, such as a second driver on a chain net, still fail the
# check, but the simulation runs to show their effect.
chains_found=$(grep -cE '^chain [0-9]+: scan_in\[([0-9]+)\] -> scan_out\[\1\],' "$out/trace.log" || true)
chains_traced=$(grep -cE '^chain [0-9]+:' "$out/trace.log" || true)
if [ ! -s "$out/netlist.svh" ] || [ "$chains_traced" -eq 0 ] || [ "$chains_found" -ne "$chains_traced" ]; then
    echo "scan-shift: FAIL, the chains could not be traced (log $out/trace.log)"
    exit 1
fi
if [ "$level" = top ] && [ "$chains_found" -ne 16 ]; then
    echo "scan-shift: FAIL, $chains_found chains at the top instead of 16"
    exit 1
fi
if [ "$level" = partition ] && [ "$chains_found" -ne 2 ]; then
    echo "scan-shift: FAIL, $chains_found chains in the partition instead of 2"
    exit 1
fi

# compile
started=$SECONDS
defines=()
[ "$level" = top ] && defines=(-DTOP_LEVEL)
if ! verilator --binary --timing -j 4 --top-module ogm_scan_shift_tb "${defines[@]}" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
        --x-assign unique --x-initial unique -MAKEFLAGS OPT_FAST=-O1 \
        -I"$out" --Mdir "$out/obj" -o sim \
        scripts/scan_shift/ogm_scan_shift_tb.sv "${netlists[@]}" "$macro_model" -v "$cell_models" \
        > "$out/compile.log" 2>&1; then
    grep -E '%Error' "$out/compile.log" | head -20 || true
    echo "scan-shift: FAIL, the bench does not compile (log $out/compile.log)"
    exit 1
fi
echo "compile: $((SECONDS - started)) s"

# simulate
# Flops and macros start from random values. Each seed gives other
# patterns, and so another state at the capture and other clock gates open.
# SCAN_SHIFT_RUNS and SCAN_SHIFT_PLUSARGS replace the runs and add
# arguments for the bad cases.
if [ -n "${SCAN_SHIFT_RUNS:-}" ]; then
    runs=($SCAN_SHIFT_RUNS)
elif [ "$level" = top ]; then
    runs=(core:1 register:2)
else
    runs=(partition:1 partition:2 partition:3)
fi
failed=0
for run in "${runs[@]}"; do
    IFS=: read -r domain seed <<< "$run"
    run=${domain}_seed_$seed
    started=$SECONDS
    log="$out/scan_shift_$run.log"
    status=0
    timeout 3600 "$out/obj/sim" +verilator+rand+reset+2 "+verilator+seed+$seed" "+seed=$seed" "+domain=$domain" \
        ${SCAN_SHIFT_PLUSARGS:-} > "$log" 2>&1 || status=$?
    grep -E '^(chain [0-9]+:|capture|cycles:|macro clock edges:|errors|PASS|FAIL|core capture|register capture|scan-shift)' "$log" \
        | grep -v '^chain [0-9]*: [0-9]* flops' || true
    echo "simulation $run: $((SECONDS - started)) s"

    # names of the first flops that failed
    { grep -oE 'chain [0-9]+, position [0-9]+' "$log" || true; } | sort -u | head -5 | while read -r _ chain _ position; do
        awk -v chain="${chain%,}" -v position="$position" '$1 == chain && $2 == position { print "  chain " $1 " position " $2 " is " $3 " (" $4 ")" }' \
            "$out/chains.txt"
    done

    if [ "$status" -ne 0 ] || ! grep -qx 'scan-shift simulation: PASS' "$log"; then
        echo "simulation $run failed (exit $status, log $log)"
        failed=1
    fi
done

if [ "$trace_status" -ne 0 ] || [ "$failed" -ne 0 ]; then
    echo "scan-shift: FAIL"
    exit 1
fi
echo "scan-shift: PASS"
