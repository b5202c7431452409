#!/bin/bash
# usage: run.sh HANDOFF_DIR
# Takes SLICE_RESULTS, TOP_RESULTS, SLICE_VIEWS, SOURCES_FILE, FLOW_HOME and
# HANDOFF_THREADS from the environment.
set -uo pipefail

handoff=$1
root=$(pwd)
logs=$root/$handoff/logs
threads=${HANDOFF_THREADS:-2}
start=$(date +%s)

rm -rf "$handoff"
mkdir -p "$handoff/ogm_slice" "$handoff/ogm" "$handoff/work" "$logs"

# level settings
# The top reads the partition's timing views at each corner as its flow
# does; its flow names no typical corner, so the typical files are named here.
slice_settings=(DESIGN_CONFIG="$root/flow/ogm_slice/config.mk" HANDOFF_DATABASE="$root/$SLICE_RESULTS/6_final.odb"
                HANDOFF_ABSTRACT=0)
top_settings=(DESIGN_CONFIG="$root/flow/ogm/config.mk" HANDOFF_DATABASE="$root/$TOP_RESULTS/6_final.odb"
              HANDOFF_ABSTRACT=1 FLOW_VARIANT=eco SLICE_VIEWS="$root/$SLICE_VIEWS"
              'TYPICAL_LIB_FILES=$(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/ogm_slice_typical$(SLICE_VIEW_SUFFIX).lib')

# one openroad session through the flow's run target
session() {
  local level=$1 stem=$2 script=$3
  shift 3
  local settings
  if [ "$level" = ogm_slice ]; then
    settings=("${slice_settings[@]}")
  else
    settings=("${top_settings[@]}")
  fi
  local log=$logs/${level}_$stem.log
  local begin
  begin=$(date +%s)
  make --no-print-directory -C "$FLOW_HOME" NUM_CORES="$threads" LOG_DIR="$logs" \
    HANDOFF_LEVEL_DIR="$root/$handoff/$level" "${settings[@]}" "$@" run \
    RUN_SCRIPT="$root/scripts/handoff/$script" RUN_LOG_NAME_STEM="${level}_$stem" > /dev/null 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q '^handoff: .* done$' "$log" 2> /dev/null; then
    echo "handoff: FAIL $level $stem, exit $status (${log#"$root"/})"
    grep -h '^\[ERROR' "$log" 2> /dev/null | head -5
    return 1
  fi
  echo "handoff: $level $stem in $(( $(date +%s) - begin )) s"
}

# model constraints of the top
# write_timing_model would add a driving cell's delay to every arc of the
# model, so the top's functional SDC is read without set_driving_cell.
model_sdc=$root/$handoff/work/ogm_func_model.sdc
grep -v '^\s*set_driving_cell' flow/sdc/ogm_func.sdc > "$model_sdc"
if grep -q 'set_driving_cell' "$model_sdc" || cmp -s flow/sdc/ogm_func.sdc "$model_sdc"; then
  echo "handoff: FAIL the model SDC still has a driving cell, or the functional SDC had none to take out"
  exit 1
fi

# sessions, two at a time
# Every later session reads the parasitics written by the layout sessions.
failed=0

session ogm layout layout.tcl & first=$!
session ogm_slice layout layout.tcl & second=$!
wait $first || failed=1
wait $second || failed=1
if [ $failed -ne 0 ]; then
  echo "handoff: FAIL, no parasitics to time the other views on"
  exit 1
fi

session ogm model_slow model.tcl HANDOFF_CORNER=slow HANDOFF_MODEL_SDC="$model_sdc" & first=$!
{ session ogm_slice func constraints.tcl HANDOFF_MODE=func HANDOFF_SDC="$root/flow/sdc/ogm_slice_func.sdc" &&
  session ogm_slice shift constraints.tcl HANDOFF_MODE=shift HANDOFF_SDC="$root/flow/sdc/ogm_slice_shift.sdc"; } & second=$!
wait $first || failed=1
wait $second || failed=1

session ogm model_typical model.tcl HANDOFF_CORNER=typical HANDOFF_MODEL_SDC="$model_sdc" & first=$!
session ogm func constraints.tcl HANDOFF_MODE=func HANDOFF_SDC="$root/flow/sdc/ogm_func.sdc" & second=$!
wait $first || failed=1
wait $second || failed=1

session ogm model_fast model.tcl HANDOFF_CORNER=fast HANDOFF_MODEL_SDC="$model_sdc" & first=$!
session ogm shift constraints.tcl HANDOFF_MODE=shift HANDOFF_SDC="$root/flow/sdc/ogm_shift.sdc" & second=$!
wait $first || failed=1
wait $second || failed=1

# copies
# The partition's abstract is the one the top was built on, with its M6
# bands open, and its timing views are the ones its views stage wrote.
copy() {
  cp "$1" "$2" || { echo "handoff: FAIL cannot copy $1"; failed=1; }
}
copy "$SLICE_RESULTS/6_final.gds" "$handoff/ogm_slice/ogm_slice.gds"
copy "$TOP_RESULTS/6_final.gds" "$handoff/ogm/ogm.gds"
copy "$SLICE_VIEWS/ogm_slice.lef" "$handoff/ogm_slice/ogm_slice.lef"
for corner in slow typical fast; do
  copy "$SLICE_VIEWS/ogm_slice_$corner.lib" "$handoff/ogm_slice/ogm_slice_$corner.lib"
  copy "$SLICE_VIEWS/ogm_slice_${corner}_ocv.lib" "$handoff/ogm_slice/ogm_slice_${corner}_ocv.lib"
done
copy "$SOURCES_FILE" "$handoff/ogm/ogm.sources.toml"

echo "handoff: views written in $(( $(date +%s) - start )) s"
scripts/handoff/manifest.sh "$handoff" || failed=1
exit $failed
