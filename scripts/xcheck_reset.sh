#!/bin/bash
# No unknown control output after a minimum rst_n pulse, in a four-state Icarus run of a chip netlist
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/results/ihp-sg13g2/cordoba_chip/base/1_2_yosys.v}
work=${2:-build/checks/xcheck_reset}
bench=scripts/xcheck_reset_tb.v

fail() {
  echo "FAIL xcheck_reset: $*"
  exit 1
}

# Tools and inputs
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
[ -f "$netlist" ] || fail "netlist $netlist missing"
[ -f "$bench" ] || fail "bench $bench missing"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models=(
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)
for file in "$cells" "${models[@]}"; do
  [ -f "$file" ] || fail "model $file missing"
done
mkdir -p "$work" || fail "cannot make $work"

# Icarus refuses the conditional ifnone paths, so the run-time copy of the cell models drops them.
# Clock-to-Q gets 100 ps, because with zero delay a flop behind a clock gate or tree buffer
# samples its neighbours' new values.
awk '/^[ \t]*ifnone/ { skip = 1; next } skip { skip = 0; next } { print }' "$cells" |
  sed -E 's/\((posedge|negedge) CLK => \((Q|Q_N) : D\)\) = \(0\.0,0\.0\)/(\1 CLK => (\2 : D)) = (0.1,0.1)/' \
  > "$work/sg13g2_stdcell_icarus.v" || fail "cannot write the cell model copy"
delayed=$(grep -c '(0.1,0.1)' "$work/sg13g2_stdcell_icarus.v")
[ "$delayed" -gt 0 ] || fail "no clock-to-Q path found in $cells"

# The bond pads of a layout netlist have no model and carry no logic, so they get an empty one
printf 'module bondpad_70x70 (pad);\n  inout pad;\nendmodule\n' > "$work/bondpad_icarus.v" ||
  fail "cannot write the bond pad model"
if grep -q '^ *bondpad_70x70 ' "$netlist"; then
  models+=("$work/bondpad_icarus.v")
fi

# Compile and run
iverilog -gspecify -DFUNCTIONAL -s xcheck_reset_tb -o "$work/xcheck_reset.vvp" \
  "$bench" "$netlist" "$work/sg13g2_stdcell_icarus.v" "${models[@]}" > "$work/compile.log" 2>&1 ||
  fail "compile failed, see $work/compile.log"
timeout 900 vvp -n "$work/xcheck_reset.vvp" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 900 s, see $work/sim.log"
[ $status -eq 0 ] || fail "simulation exited with $status, see $work/sim.log"

# Summary line of the bench
summary=$(grep '^samples ' "$work/sim.log")
read -r samples unknown not_low edges words packets < <(echo "$summary" |
  sed -nE 's/^samples ([0-9]+) unknown ([0-9]+) not_low_in_reset ([0-9]+) out_clk_edges ([0-9]+) frame_words ([0-9]+) packets ([0-9]+)$/\1 \2 \3 \4 \5 \6/p')
[ -n "${packets:-}" ] || fail "no summary line in $work/sim.log"
figure="$unknown unknown of $samples output samples, $not_low not low in reset, $edges out_clk edges, $packets packet of $words words"
[ "$unknown" -eq 0 ] || fail "$figure; $(grep -m1 '^unknown output' "$work/sim.log")"
[ "$not_low" -eq 0 ] || fail "$figure"
[ "$edges" -gt 0 ] || fail "$figure; out_clk never toggled"
[ "$packets" -ge 1 ] || fail "$figure; the trigger gave no packet"
echo "PASS xcheck_reset: $figure ($netlist)"
