#!/bin/bash
# Idle and partial-load standard-cell power against full load, from the bench's runs on a chip netlist
set -uo pipefail
cd "$(dirname "$0")/.."

flow=build/flow
results=$flow/results/ihp-sg13g2/cordoba_chip/base
database=${POWER_DB:-$results/6_final.odb}
constraints=${POWER_SDC:-$results/6_final.sdc}
parasitics=${POWER_SPEF-$results/6_final.spef}
work=${POWER_WORK:-build/checks/power_ratio}
idle_limit_pct=15
partial_limit_pct=45
lane_period_ns=20
core_period_ns=8.695

fail() {
  echo "FAIL power_ratio: $*"
  exit 1
}

# Tools and inputs
for tool in openroad verilator yosys; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"
for file in "$database" "$constraints" tb/cordoba_tb.sv scripts/power_ratio_top.sv scripts/power_ratio.tcl \
            scripts/power_ratio_window.awk scripts/power_ratio_clock_gate.v scripts/power_ratio_pads.v; do
  [ -f "$file" ] || fail "$file missing"
done
estimate=""
if [ -z "$parasitics" ]; then
  estimate=" (estimate: placement parasitics)"
else
  [ -f "$parasitics" ] || fail "parasitics $parasitics missing (set POWER_SPEF= to estimate them from placement)"
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell_liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
memories=(
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)
for file in "$stdcell_liberty" "${memories[@]}"; do
  [ -f "$file" ] || fail "$file missing"
done
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# The flow may rewrite the database during the run, so the netlist and the power runs both read
# one copy of it.
cp "$database" "$work/cordoba_chip.odb" || fail "cannot copy $database"
snapshot=$work/cordoba_chip.odb

# Netlist without physical-only cells
cat > "$work/write_netlist.tcl" <<TCL
read_db $snapshot
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master getType] in {COVER PAD_SPACER CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $work/cordoba_chip_power.v
TCL
timeout 600 openroad -no_splash -threads 4 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
  fail "netlist not written, see $work/write_netlist.log"
[ -s "$work/cordoba_chip_power.v" ] || fail "netlist empty, see $work/write_netlist.log"

# Cell models from the typical Liberty; the clock gate's state table has no model there
yosys -q -p "read_liberty -ignore_miss_func $stdcell_liberty; write_verilog -noattr $work/sg13g2_stdcell_liberty.v" \
  > "$work/cells.log" 2>&1 || fail "cell models not written, see $work/cells.log"

# Bench on the netlist, with the kit's SRAM models
timeout 1800 verilator --binary --timing -j ${POWER_JOBS:-4} --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --top-module power_ratio_top -Mdir "$work/obj" tb/cordoba_tb.sv scripts/power_ratio_top.sv \
  "$work/cordoba_chip_power.v" "$work/sg13g2_stdcell_liberty.v" scripts/power_ratio_clock_gate.v \
  scripts/power_ratio_pads.v "${memories[@]}" > "$work/build.log" 2>&1 ||
  fail "bench build failed, see $work/build.log"

# Windows in lane cycles: from the first to the last trigger of a loaded run, which holds whole line
# periods of steady traffic. The idle run has no trigger, so its window starts after the
# configuration at cycle 400 and runs through the register reads to cycle 3800.
window() {
  awk -v run=$1 '
    /^\/\// { next }
    {
      kind = substr($1, 1, 1)
      field = tolower(substr($1, 2, 5))
      value = 0
      for (i = 1; i <= 5; i++) value = value * 16 + index("0123456789abcdef", substr(field, i, 1)) - 1
      cycle = int(value / 4)
      if (kind == "4") { if (first == "") first = cycle; last = cycle }
    }
    END {
      if (run == "idle") { print 400, 3800; exit }
      if (first == "" || last <= first) exit 1
      print first, last
    }
  ' tests/cases/$1.stim
}

# Each run once whole for the bench's verdict and the macro selects, and once up to its window's
# end for the activity
for run in workload idle partial; do
  read -r first last < <(window $run) || fail "no window in tests/cases/$run.stim"
  from_ns=$((first * lane_period_ns))
  to_ns=$((last * lane_period_ns))
  echo "$run window lane cycles $first to $last, $from_ns to $to_ns ns" | tee -a "$work/windows.txt"
  timeout 600 "$work/obj/Vpower_ratio_top" +test=$run +period_ns=$core_period_ns \
    +window_from_ns=$from_ns +window_to_ns=$to_ns > "$work/$run.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "$run run timed out, see $work/$run.log"
  [ $status -eq 0 ] || fail "$run run exited with $status, see $work/$run.log"
  grep -q '^BENCH FAIL' "$work/$run.log" && fail "$run run: $(grep -m1 '^BENCH FAIL' "$work/$run.log")"
  grep -B1 -m1 '^BENCH PASS' "$work/$run.log" > /dev/null || fail "$run run gave no BENCH PASS, see $work/$run.log"
  grep -q '^POWER window_end_ns' "$work/$run.log" || fail "$run run ended before its window did"

  timeout 600 "$work/obj/Vpower_ratio_top" +test=$run +period_ns=$core_period_ns \
    +window_from_ns=$from_ns +window_to_ns=$to_ns +dump=$work/$run.saif > "$work/${run}_dump.log" 2>&1
  status=$?
  [ $status -eq 0 ] || fail "$run dump run exited with $status, see $work/${run}_dump.log"
  [ -s "$work/$run.saif" ] || fail "$run dump run wrote no SAIF"

  # Verilator counts the time ahead of the dump as low time and writes the kept blocks' cells
  # under names with a slash, which OpenSTA's reader refuses, so the window copy takes the lead
  # time off and nests those names (scripts/power_ratio_window.awk).
  awk -v from=$((from_ns * 1000)) -v span=$(((to_ns - from_ns) * 1000)) -f scripts/power_ratio_window.awk \
    "$work/$run.saif" > "$work/${run}_window.saif" || fail "cannot cut the $run window"
  grep -q "^(DURATION $(((to_ns - from_ns) * 1000)))" "$work/${run}_window.saif" || fail "$run SAIF has no DURATION line"
  rm -f "$work/$run.saif"

  POWER_DB=$snapshot POWER_SDC=$constraints POWER_SPEF=$parasitics POWER_SAIF=$work/${run}_window.saif \
    POWER_SCOPE=power_ratio_top/bench/dut timeout 900 openroad -no_splash -threads 4 -exit scripts/power_ratio.tcl \
    > "$work/${run}_power.log" 2>&1
  status=$?
  grep -q '^FAIL' "$work/${run}_power.log" && fail "$(grep -m1 '^FAIL' "$work/${run}_power.log" | sed 's/^FAIL power_ratio: //')"
  [ $status -eq 0 ] || fail "$run power run exited with $status, see $work/${run}_power.log"
done

# Standard cells: the sequential, combinational and clock groups, in watts
cell_power() {
  awk '
    $1 == "Sequential" || $1 == "Combinational" || $1 == "Clock" { sum += $5; groups++ }
    END { if (groups != 3) exit 1; printf "%.6f\n", sum * 1000 }
  ' "$work/$1_power.log"
}
annotated() {
  awk '$1 == "saif" { saif = $2 } $1 == "unannotated" { other = $2 }
       END { if (saif == "" || other == "") exit 1; printf "%.1f", 100 * saif / (saif + other) }' "$work/$1_power.log"
}
for run in workload idle partial; do
  power=$(cell_power $run) || fail "no Sequential, Combinational and Clock rows in $work/${run}_power.log"
  share=$(annotated $run) || fail "no activity annotation summary in $work/${run}_power.log"
  declare "${run}_mw=$power"
  declare "${run}_annotated=$share"
  echo "$run standard-cell power $power mW, $share% of pins annotated from the SAIF$estimate"
done

# Macro selects over each window
selects() {
  grep '^POWER macro ' "$work/$1.log" | awk '
    $5 == 0 { bad = 1 }
    { printf "%s %.1f%% selected, %d without access; ", $3, 100 * $7 / ($5 ? $5 : 1), $9; selected += $7; idle += $9; ports++ }
    END { if (ports != 14 || bad) exit 1; printf "\n%d %d\n", selected, idle }
  '
}
selects idle > "$work/idle_selects.txt" || fail "macro select counts missing in $work/idle.log"
selects partial > "$work/partial_selects.txt" || fail "macro select counts missing in $work/partial.log"
echo "idle selects: $(head -1 "$work/idle_selects.txt")"
echo "partial selects: $(head -1 "$work/partial_selects.txt")"
read -r idle_selected idle_without < <(tail -1 "$work/idle_selects.txt")
read -r partial_selected partial_without < <(tail -1 "$work/partial_selects.txt")

# The three workloads' reports, macro select counts and activity go into the hand-off folder before
# the limits are judged, so that a miss still leaves them there
handoff=${POWER_HANDOFF:-build/handoff/power}
mkdir -p "$handoff" || fail "cannot make $handoff"
for run in workload idle partial; do
  cp "$work/${run}_power.log" "$handoff/${run}_power.rpt" || fail "cannot copy the $run power report"
  gzip -c "$work/${run}_window.saif" > "$handoff/${run}_activity.saif.gz" || fail "cannot copy the $run activity"
done
cp "$work/idle_selects.txt" "$work/partial_selects.txt" "$handoff/" || fail "cannot copy the select counts"

# Ratios
awk -v full=$workload_mw 'BEGIN { exit !(full > 0) }' || fail "full-load power is $workload_mw mW"
idle_pct=$(awk -v power=$idle_mw -v full=$workload_mw 'BEGIN { printf "%.1f", 100 * power / full }')
partial_pct=$(awk -v power=$partial_mw -v full=$workload_mw 'BEGIN { printf "%.1f", 100 * power / full }')
echo "FIGURE full_mw $workload_mw"
echo "FIGURE idle_mw $idle_mw"
echo "FIGURE partial_mw $partial_mw"
echo "FIGURE idle_pct $idle_pct"
echo "FIGURE partial_pct $partial_pct"
figure="idle $idle_pct% (limit $idle_limit_pct), partial $partial_pct% (limit $partial_limit_pct) of $workload_mw mW full load, standard cells at the typical corner$estimate ($database)"
awk -v value=$idle_pct -v limit=$idle_limit_pct 'BEGIN { exit !(value <= limit) }' || fail "$figure"
awk -v value=$partial_pct -v limit=$partial_limit_pct 'BEGIN { exit !(value <= limit) }' || fail "$figure"
# Pins without an activity from the SAIF fall back to propagated defaults, so a low share makes the
# ratios unreliable; 95% is the share that sign-off's own power check asks of its workload.
for run in workload idle partial; do
  share_name=${run}_annotated
  awk -v share=${!share_name} 'BEGIN { exit !(share >= 95) }' ||
    fail "$figure; only ${!share_name}% of pins annotated in the $run run"
done
[ "$idle_selected" -eq 0 ] || fail "$figure; an SRAM is selected in $idle_selected idle port cycles"
[ "$partial_without" -eq 0 ] || fail "$figure; SRAMs are selected without access in $partial_without partial-load port cycles"
echo "PASS power_ratio: $figure"
