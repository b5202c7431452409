#!/bin/bash
set -uo pipefail

corner=${1:-}
out=${2:-build/own/flat_timing/$corner}
modes=${FLAT_MODES:-func shift}
minutes=${FLAT_MINUTES:-60}

case $corner in
    slow) libraries_name=SLOW_LIB_FILES ;;
    fast) libraries_name=FAST_LIB_FILES ;;
    *) echo "flat-timing: FAIL, the corner must be slow or fast, not '$corner'"; exit 1 ;;
esac
for name in SLICE_NETLIST SLICE_SPEF TOP_NETLIST TOP_SPEF; do
    [ -n "${!name:-}" ] || { echo "flat-timing: FAIL, $name is not set"; exit 1; }
done

# the partition flow's Liberty list for the corner, macro included
libraries=$(make --no-print-directory -C "${FLOW_HOME:?FLOW_HOME is not set}" \
    DESIGN_CONFIG="$PWD/flow/ogm_slice/config.mk" "print-$libraries_name" 2>/dev/null \
    | sed -n "s/^$libraries_name: //p")
[ -n "$libraries" ] || { echo "flat-timing: FAIL, no $libraries_name from the partition flow"; exit 1; }

mkdir -p "$out"

# one session for each mode, each with this corner alone
for mode in $modes; do
    case $mode in
        func) sdc=${FUNC_SDC:-flow/sdc/ogm_func.sdc} ;;
        shift) sdc=${SHIFT_SDC:-flow/sdc/ogm_shift.sdc} ;;
        *) echo "flat-timing: FAIL, no mode '$mode'"; exit 1 ;;
    esac
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$out/$mode FLAT_SDC=$sdc FLAT_LIBRARIES=$libraries \
        timeout "${minutes}m" sta -no_init -no_splash -exit scripts/flat_timing/flat_timing.tcl \
        > "$out/$mode.log" 2>&1 &
    echo "$!" > "$out/$mode.pid"
done

status=0
for mode in $modes; do
    wait "$(cat "$out/$mode.pid")"
    code=$?
    grep '^flat-timing' "$out/$mode.log"
    if grep -q "^flat-timing: PASS $corner $mode\$" "$out/$mode.log" && [ "$code" -eq 0 ]; then
        continue
    fi
    if ! grep -q "^flat-timing: \(FAIL\|ESTIMATE\) $corner $mode" "$out/$mode.log"; then
        echo "flat-timing: FAIL $corner $mode, no verdict from sta (exit $code, log $out/$mode.log)"
    fi
    status=1
done
if [ "$status" -eq 0 ] && { [ "$modes" != "func shift" ] || [ -n "${FUNC_SDC:-}${SHIFT_SDC:-}" ]; }; then
    echo "flat-timing: NO VERDICT $corner, modes '$modes' with SDC ${FUNC_SDC:-project's} ${SHIFT_SDC:-project's}"
    exit 2
fi
if [ "$status" -eq 0 ]; then
    echo "flat-timing: PASS $corner, modes $modes"
fi
exit "$status"
