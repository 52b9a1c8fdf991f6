#!/bin/bash
# Supply current density at 1.25 times full-load power, from sign-off's grid analysis current files
set -uo pipefail
cd "$(dirname "$0")/.."

flow=/var/cache/cordoba/build/flow
database=${CURRENT_DB:-$flow/results/ihp-sg13g2/cordoba_chip/base/6_final.odb}
current_dir=${CURRENT_DIR:-build/signoff/cordoba_chip/ir}
nets=${CURRENT_NETS:-VDD VSS}
lef=${CURRENT_LEF:-${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef}
work=${CURRENT_WORK:-build/checks/current_density}
scale=1.25
limit_pct=70

fail() {
  echo "FAIL current_density: $*"
  exit 1
}

# Tools and inputs
for tool in openroad python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "database $database missing"
[ -f "$lef" ] || fail "technology LEF $lef missing"
currents=()
for net in $nets; do
  file=${CURRENT_FILE_PATTERN:-$current_dir/NET.current.csv}
  file=${file//NET/$net}
  [ -f "$file" ] || fail "current file $file missing"
  [ -s "$file" ] || fail "current file $file empty"
  currents+=("$net=$file")
done
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# Supply shapes of the database
CURRENT_DB=$database CURRENT_NETS=$nets CURRENT_SHAPES_OUT=$work/shapes.txt \
  timeout 600 openroad -no_splash -threads 4 -exit scripts/current_density_shapes.tcl > "$work/shapes.log" 2>&1
status=$?
grep -q '^FAIL' "$work/shapes.log" && fail "$(grep -m1 '^FAIL' "$work/shapes.log" | sed 's/^FAIL current_density: //')"
[ $status -eq 0 ] || fail "shape dump exited with $status, see $work/shapes.log"
[ -s "$work/shapes.txt" ] || fail "no supply shapes written, see $work/shapes.log"

# Densities
timeout 900 python3 scripts/current_density.py --lef "$lef" --shapes "$work/shapes.txt" --scale $scale \
  --limit-pct $limit_pct "${currents[@]}" > "$work/density.txt" 2>&1
status=$?
cat "$work/density.txt"
grep -q '^PASS current_density' "$work/density.txt" && [ $status -eq 0 ] && exit 0
grep -q '^FAIL current_density' "$work/density.txt" || fail "density script exited with $status, see $work/density.txt"
exit 1
