#!/bin/bash
set -uo pipefail

out=${1:-build/own/ir_map}
slice_results=build/ogm_slice/results/asap7/ogm_slice/base
top_results=build/ogm/results/asap7/ogm/eco
slice_odb=${SLICE_ODB:-$slice_results/6_final.odb}
slice_spef=${SLICE_SPEF:-$slice_results/6_final.spef}
top_odb=${TOP_ODB:-$top_results/6_final.odb}
top_spef=${TOP_SPEF:-$top_results/6_final.spef}
top_netlist=${TOP_NETLIST:-${top_odb%.odb}.v}
estimate=${IR_ESTIMATE:-0}
minutes=${IR_MINUTES:-60}

# warp-pass power
# Each level's logic takes the power that sign-off's power check measured on
# its final netlist over the workload's warp pass, instance by instance
# (build/signoff/NAME/power/instances.tsv), drawn at 1.25 times; the macros
# take the requirement's 3.5 mW when accessed and 0.1 mW when idle. With
# IR_POWER=static the logic's power is spread by a static activity instead,
# and its total scaled to SLICE_LOGIC_MW and TOP_LOGIC_MW: the plan's first
# estimate, 380 mW for the die less the 64 macros' 142.4 mW, split by the
# requirement's cell counts, gave 27.9 mW a partition and 14.5 mW the top.
power_source=${IR_POWER:-measured}
case $power_source in
    measured)
        slice_instances=${SLICE_INSTANCE_POWER:-build/signoff/ogm_slice/power/instances.tsv}
        top_instances=${TOP_INSTANCE_POWER:-build/signoff/ogm/power/instances.tsv}
        slice_logic_mw=measured
        top_logic_mw=measured
        ;;
    static)
        slice_logic_mw=${SLICE_LOGIC_MW:-27.9}
        top_logic_mw=${TOP_LOGIC_MW:-14.5}
        ;;
    *) echo "ir-map: FAIL, IR_POWER must be measured or static, not '$power_source'"; exit 1 ;;
esac

# The limits hold each level's share at the workload's power, and the maps
# are drawn at 1.25 times that power, so the sum is held to 1.25 times the
# sum of the shares.
top_pct=$(sed -n 's/^ir_drop_pct = \([0-9.]*\)$/\1/p' signoff/ogm.limits.toml)
slice_pct=$(sed -n 's/^ir_drop_pct = \([0-9.]*\)$/\1/p' signoff/ogm_slice.limits.toml)
if [ -z "$top_pct" ] || [ -z "$slice_pct" ]; then
    echo "ir-map: FAIL, no ir_drop_pct in signoff/ogm.limits.toml or signoff/ogm_slice.limits.toml"
    exit 1
fi
limit_pct=$(awk -v top="$top_pct" -v slice="$slice_pct" 'BEGIN { printf "%.4f", 1.25 * (top + slice) }')
if [ -n "${IR_LIMIT_PCT:-}" ]; then
    if ! awk -v asked="$IR_LIMIT_PCT" -v limit="$limit_pct" 'BEGIN { exit !(asked + 0 > 0 && asked + 0 <= limit + 0) }'; then
        echo "ir-map: FAIL, IR_LIMIT_PCT $IR_LIMIT_PCT may only tighten the limit of ${limit_pct}%"
        exit 1
    fi
    limit_pct=$IR_LIMIT_PCT
fi

libraries=$(make --no-print-directory -C "${FLOW_HOME:?FLOW_HOME is not set}" \
    DESIGN_CONFIG="$PWD/flow/ogm_slice/config.mk" print-TYPICAL_LIB_FILES 2>/dev/null \
    | sed -n 's/^TYPICAL_LIB_FILES: //p')
[ -n "$libraries" ] || { echo "ir-map: FAIL, no TYPICAL_LIB_FILES from the partition flow"; exit 1; }

for file in "$slice_odb" "$top_odb" "$top_netlist"; do
    [ -r "$file" ] || { echo "ir-map: FAIL, cannot read $file"; exit 1; }
done
# estimate_parasitics writes its SPEF with a fixed date, and a map on such a
# file is no sign-off
if [ "$estimate" != 1 ]; then
    for file in "$slice_spef" "$top_spef"; do
        [ -r "$file" ] || { echo "ir-map: FAIL, cannot read $file"; exit 1; }
        if head -c 400 "$file" | grep -q '^\*DATE "11:11:11 Fri 11 11, 1111"'; then
            echo "ir-map: FAIL, $file holds parasitics estimated from the placement; set IR_ESTIMATE=1 to try it"
            exit 1
        fi
    done
fi

rm -rf "$out"
mkdir -p "$out"
export IR_LIBRARIES=$libraries IR_ESTIMATE=$estimate IR_OUT=$out IR_LIMIT_PCT=$limit_pct

step() {
    local name=$1 expect=$2
    shift 2
    timeout "${minutes}m" "$@" > "$out/$name.log" 2>&1
    local code=$?
    grep '^ir-map' "$out/$name.log"
    if [ "$code" -ne 0 ] || grep -q '^ir-map: FAIL' "$out/$name.log" || ! grep -q "$expect" "$out/$name.log"; then
        grep -q '^ir-map: FAIL' "$out/$name.log" \
            || echo "ir-map: FAIL, $name stopped (exit $code, log $out/$name.log)"
        exit 1
    fi
}

# static power of each level
slice_measured=() top_measured=()
if [ "$power_source" = measured ]; then
    slice_measured=(POWER_INSTANCES="$slice_instances")
    top_measured=(POWER_INSTANCES="$top_instances")
fi
step slice_power '^ir-map power of ogm_slice' env POWER_ODB="$slice_odb" POWER_SPEF="$slice_spef" \
    POWER_SDC=flow/sdc/ogm_slice_func.sdc POWER_FILE="$out/ogm_slice.power" "${slice_measured[@]}" \
    openroad -no_init -exit scripts/ir_map/power.tcl
step top_power '^ir-map power of ogm' env POWER_ODB="$top_odb" POWER_SPEF="$top_spef" \
    POWER_SDC=flow/sdc/ogm_func.sdc POWER_FILE="$out/ogm.power" "${top_measured[@]}" \
    openroad -no_init -exit scripts/ir_map/power.tcl

# bump feed points of this top
step bumps '^bumps: ' env TOP_ODB="$top_odb" SOURCES_FILE="$out/bumps.toml" openroad -no_init -exit scripts/bumps.tcl
grep '^bumps: ' "$out/bumps.log"
if cmp -s <(grep -v '^#' "$out/bumps.toml") <(grep -v '^#' signoff/ogm.sources.toml); then
    echo "ir-map feed points equal to signoff/ogm.sources.toml"
else
    echo "ir-map feed points differ from signoff/ogm.sources.toml, which was made from another top"
fi

# first line of the table
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
    commit="$commit with uncommitted changes"
fi
note="# generated by scripts/ir_map/run.sh (make ir-map) at commit $commit"
note="$note from $top_odb of $(date -u -r "$top_odb" '+%Y-%m-%d %H:%M UTC')"
note="$note and $slice_odb of $(date -u -r "$slice_odb" '+%Y-%m-%d %H:%M UTC')${IR_RUN:+, $IR_RUN}"

# partition, then the top with each partition's own drop added
step slice '^ir-map ogm_slice map' env SLICE_ODB="$slice_odb" SLICE_POWER="$out/ogm_slice.power" \
    SLICE_LOGIC_MW="$slice_logic_mw" openroad -no_init -exit scripts/ir_map/slice_ir.tcl
step top '^ir-map ogm every instance within' env TOP_ODB="$top_odb" TOP_POWER="$out/ogm.power" \
    SOURCES_FILE="$out/bumps.toml" TOP_LOGIC_MW="$top_logic_mw" IR_TABLE_NOTE="$note" \
    openroad -no_init -exit scripts/ir_map/top_ir.tcl
step table '^ir-map table: ' scripts/ir_map/check_table.sh "$out/instances.tsv" "$out" "$top_netlist"

if [ "$estimate" = 1 ]; then
    echo "ir-map: ESTIMATE, parasitics estimated from the placement, no verdict"
    exit 2
fi
if [ "$power_source" = measured ]; then
    logic="the logic's power measured over the workload's warp pass"
else
    logic="the logic at ${slice_logic_mw} mW a partition and ${top_logic_mw} mW in the top by a static activity"
fi
echo "ir-map: PASS, every partition instance and the top's own cells within ${limit_pct}% on both rails at 1.25 times the warp pass, $logic"
