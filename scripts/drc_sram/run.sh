#!/bin/bash
set -uo pipefail

signoff_dir=${1:-build/signoff/ogm}
top_odb=${2:-build/ogm/results/asap7/ogm/eco/6_final.odb}
slice_odb=${3:-build/ogm_slice/results/asap7/ogm_slice/base/6_final.odb}
work=${DRC_SRAM_WORK:-build/own/drc_sram}
tolerance=${DRC_SRAM_TOLERANCE:-0.01}
here=$(dirname "$0")

for tool in openroad "${PYTHON_EXE:-python3}"; do
    command -v "$tool" > /dev/null || { echo "drc-sram: FAIL, $tool is not installed"; exit 1; }
done
mkdir -p "$work" || { echo "drc-sram: FAIL, can't make $work"; exit 1; }
rm -f "$work/outlines.txt"

# SRAM outlines in the top's coordinates
TOP_ODB=$top_odb SLICE_ODB=$slice_odb SRAM_MASTER=${SRAM_MASTER:-fakeram_256x64} OUTLINES=$work/outlines.txt \
  timeout 600 openroad -no_init -no_splash -threads 1 -exit "$here/outlines.tcl" > "$work/outlines.log" 2>&1
status=$?
grep '^drc-sram:' "$work/outlines.log"
if [ $status -ne 0 ] || [ ! -s "$work/outlines.txt" ]; then
    grep -q '^drc-sram: FAIL' "$work/outlines.log" || echo "drc-sram: FAIL, openroad ended with status $status (see $work/outlines.log)"
    exit 1
fi

# counted markers against the outlines
"${PYTHON_EXE:-python3}" "$here/classify.py" --tolerance "$tolerance" --top-odb "$top_odb" "$signoff_dir" "$work/outlines.txt"
status=$?
if [ $status -ne 0 ]; then
    exit 1
fi
