#!/bin/bash
# Keeps the ECO's stages when their inputs' content is unchanged, as flow/stage_inputs.sh does for
# the flow's: make judges the ECO's results by date, and the flow's own stage check gives 1.2's
# kept results new dates on every run, so by date alone the ECO would be redone each time.
#
#   window_inputs.sh check RESULTS LOGS INPUT...   inputs as recorded: the results get dates after
#                                                 the newest input, in the order make builds them;
#                                                 otherwise the ECO's routed database and all
#                                                 after it are removed
#   window_inputs.sh record RESULTS LOGS INPUT...  the present inputs are those the results were
#                                                 built from
set -euo pipefail
mode=$1
results=$2
logs=$3
shift 3
stamp=$results/window.inputs

# An input is a file, or text=... for a setting that the recipes take from the make file
files=()
for input in "$@"; do
  case $input in
    text=*) ;;
    *)
      if [ ! -e "$input" ]; then
        echo "window_inputs.sh: input $input missing" >&2
        exit 1
      fi
      files+=("$input")
      ;;
  esac
done
hash=$( (printf '%s\n' "$@"; cat "${files[@]}") | sha1sum | cut -c1-40)

case $mode in
  record)
    echo "$hash" > "$stamp"
    ;;
  check)
    built=(5_route.odb 5_route.sdc 6_1_fill.odb 6_1_fill.sdc LOG:6_report.log 6_final.odb 6_final.def 6_final.v
           6_final.spef 6_final.sdc 6_1_merged.gds 6_final.gds 6_final_sealed.gds 6_final_filled.gds)
    if [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
      tick=$(stat -c %Y "${files[@]}" | sort -n | tail -1)
      for file in "${built[@]}"; do
        case $file in LOG:*) path=$logs/${file#LOG:} ;; *) path=$results/$file ;; esac
        if [ -e "$path" ]; then
          tick=$((tick + 1))
          while [ "$(date +%s)" -lt "$tick" ]; do sleep 1; done
          touch -d "@$tick" "$path"
        fi
      done
      echo "window_inputs.sh: inputs unchanged, the ECO's results are kept"
    else
      for file in "${built[@]}"; do
        case $file in LOG:*) rm -f "$logs/${file#LOG:}" ;; *) rm -f "$results/$file" ;; esac
      done
      rm -f "$stamp"
      echo "window_inputs.sh: inputs changed or not recorded, the ECO is built again"
    fi
    ;;
  *)
    echo "window_inputs.sh: mode check or record, not $mode" >&2
    exit 1
    ;;
esac
