#!/bin/bash
# Keeps flow stages whose inputs' content is unchanged, and removes the first changed stage and all
# after it. ORFS judges stages by file dates, which a new checkout resets, so the results of
# unchanged stages are touched in stage order instead.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
results=$1
shift
variants=("$results" "$@")

# Inputs of each stage beyond the previous stage's result
declare -A inputs=(
  [1]="rtl/*.sv flow/config.mk flow/synth.tcl constraints/cordoba_func.sdc constraints/cordoba_functional.tcl"
  [2]="flow/scan_replace.tcl flow/pad_ring.tcl flow/macro_place.tcl flow/pdn.tcl flow/pdn_check.tcl"
  [3]="flow/scan_stitch.tcl flow/place_report.tcl"
  [4]="flow/clock_gate_split.tcl flow/cts_repair.tcl constraints/cordoba_flow.tcl"
  [5]="flow/route_setup.tcl flow/eco.tcl"
  [6]="flow/clock_report.tcl flow/lane_report.tcl"
)

chain=""
changed=0
for stage in 1 2 3 4 5 6; do
  files=$(cd "$root" && ls ${inputs[$stage]})
  chain=$( (echo "$chain"; cd "$root" && cat $files) | sha1sum | cut -c1-40)
  stamp=$results/stage_$stage.inputs

  # STAGE_RECORD=1 takes the present results as built from the present inputs
  if [ -n "${STAGE_RECORD:-}" ]; then
    echo "$chain" > "$stamp"
    continue
  fi
  if [ "$changed" = 0 ] && [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$chain" ]; then
    # the flow's constraint copies and the clock period that synthesis reads come first
    if [ "$stage" = 1 ]; then
      touch ${STAGE_FIRST:-} "$results/clock_period.txt" 2> /dev/null || true
    fi
    for folder in "${variants[@]}"; do
      find "$folder" -maxdepth 1 -name "${stage}_*" -exec touch {} +
    done
    continue
  fi
  if [ "$changed" = 0 ] && ls "$results"/${stage}_* > /dev/null 2>&1; then
    echo "stage $stage: inputs changed, stages $stage to 6 are rebuilt"
  fi
  changed=1
  for folder in "${variants[@]}"; do
    find "$folder" -maxdepth 1 -name "[${stage}-6]_*" -delete
  done
  echo "$chain" > "$stamp"
done
