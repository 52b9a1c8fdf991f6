#!/bin/bash
# Keeps flow stages whose inputs' content is unchanged, and removes the first changed stage and all
# after it. ORFS judges stages by file dates, which a new checkout resets, so the results of
# unchanged stages are touched in stage order instead.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
results=$1
eco_results=${2:-}

# Inputs of each stage beyond the previous stage's result
# Stages 1 to 5 are those of the flow variant, and stage 6 is the timing ECO and finish, in the ECO
# variant. The ECO variant starts as a copy of the flow variant, so a change before stage 6 removes
# it whole.
declare -A inputs=(
  [1]="rtl/*.sv flow/config.mk flow/synth.tcl constraints/cordoba_func.sdc constraints/cordoba_functional.tcl"
  [2]="flow/scan_replace.tcl flow/pad_ring.tcl flow/macro_place.tcl flow/pdn.tcl flow/pdn_check.tcl"
  [3]="flow/scan_stitch.tcl flow/place_report.tcl flow/placement_regions.tcl"
  [4]="flow/pre_cts.tcl flow/clock_gate_split.tcl flow/clock_distribution.tcl flow/clock_gate_fold.tcl flow/shift_delays.tcl flow/cts_repair.tcl flow/clock_fanout.tcl flow/clock_balance.tcl constraints/cordoba_flow.tcl"
  [5]="flow/route_setup.tcl flow/route_layers.tcl"
  [6]="flow/eco_budget.tcl flow/eco_shift.tcl flow/shift_targets.tcl flow/clock_leaf.tcl flow/eco_parasitics.tcl flow/eco.tcl flow/eco_final.tcl flow/hold_cells.tcl flow/cell_sizes.tcl constraints/cordoba_shift.sdc flow/supply_connect.tcl flow/clock_report.tcl flow/lane_report.tcl"
)

# Kept results get dates one second apart in stage order and, within a stage, in name order
# (3_1 ... 3_6, then 3_place), from five minutes ago on, after the sources' own dates. One touch of
# a whole stage gave its files dates in directory order, so make took a later step as older than
# an earlier one and built placement again.
tick=$(( $(date +%s) - 300 ))
stamp_in_order() {
  if [ -e "$1" ]; then
    tick=$((tick + 1))
    touch -d "@$tick" "$1"
  fi
}

chain=""
changed=0
for stage in 1 2 3 4 5 6; do
  files=$(cd "$root" && ls ${inputs[$stage]})
  chain=$( (echo "$chain"; cd "$root" && cat $files) | sha1sum | cut -c1-40)
  stamp=$results/stage_$stage.inputs
  folder=$results
  if [ "$stage" = 6 ]; then
    folder=$eco_results
  fi

  # STAGE_RECORD=1 takes the present results as built from the present inputs
  if [ -n "${STAGE_RECORD:-}" ]; then
    echo "$chain" > "$stamp"
    continue
  fi

  if [ "$changed" = 0 ] && [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$chain" ]; then
    # the flow's constraint copies and the clock period that synthesis reads come first
    if [ "$stage" = 1 ]; then
      for file in ${STAGE_FIRST:-} "$results/clock_period.txt" "$eco_results/clock_period.txt"; do
        stamp_in_order "$file"
      done
    fi
    # The ECO variant holds copies of stages 1 to 5, which the finish step's make also judges
    folders=$folder
    if [ "$stage" -le 5 ] && [ -n "$eco_results" ]; then
      folders="$folder $eco_results"
    fi
    for folder in $folders; do
      if [ -n "$folder" ] && [ -d "$folder" ]; then
        # in the ECO variant its routed database comes before the stages made from it
        if [ "$stage" = 6 ]; then
          for file in $(find "$folder" -maxdepth 1 -name "5_route.*" | sort); do
            stamp_in_order "$file"
          done
        fi
        # 3_6 (the repair after placement) reads 3_place.sdc, and flow.mk copies it to 3_place.odb
        for file in $(find "$folder" -maxdepth 1 -name "${stage}_*" | sort \
                      | awk '/3_6_/ {late = late $0 "\n"; next} /3_place\.odb/ {last = $0; next} {print}
                             END {printf "%s", late; if (last != "") print last}'); do
          stamp_in_order "$file"
        done
      fi
    done
    continue
  fi
  if [ "$changed" = 0 ]; then
    echo "stage $stage: inputs changed, stages $stage to 6 are rebuilt"
  fi
  changed=1
  if [ "$stage" -le 5 ]; then
    find "$results" -maxdepth 1 -name "[${stage}-5]_*" -delete
    if [ -n "$eco_results" ]; then
      rm -rf "$eco_results"
    fi
  elif [ -n "$eco_results" ] && [ -d "$eco_results" ]; then
    find "$eco_results" -maxdepth 1 \( -name "6_*" -o -name "5_route.*" \) -delete
  fi
  echo "$chain" > "$stamp"
done
