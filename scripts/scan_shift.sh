#!/bin/bash
# Scan shift and capture through all eight chains of a chip database, in an Icarus run of its netlist
set -uo pipefail
cd "$(dirname "$0")/.."

flow=/var/cache/cordoba/build/flow
database=${SCAN_DB:-$flow/results/ihp-sg13g2/cordoba_chip/base/6_final.odb}
chains=${SCAN_CHAINS:-$flow/reports/ihp-sg13g2/cordoba_chip/base/3_scan_chains.txt}
work=${SCAN_WORK:-build/checks/scan_shift}
bench=scripts/scan_shift_tb.v

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

# Tools and inputs
for tool in openroad iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
[ -f "$database" ] || fail "database $database missing"
[ -s "$chains" ] || fail "chain listing $chains missing or empty"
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
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# The flow may rewrite its outputs during the run, so every step reads one copy of them
cp "$database" "$work/cordoba_chip.odb" || fail "cannot copy $database"
cp "$chains" "$work/scan_chains.txt" || fail "cannot copy $chains"
source_database=$database
database=$work/cordoba_chip.odb
chains=$work/scan_chains.txt

# Chain lengths from the listing, flops only: a lockup latch opens on the half period in which its
# neighbours hold, so it adds no shift cycle.
lengths=$(awk '
  !/^[0-7] [^ ]+( lockup)?$/ { print "row " NR ": " $0 > "/dev/stderr"; bad = 1; exit }
  $3 != "lockup" { flops[$1]++ }
  END {
    if (bad) exit 1
    for (chain = 0; chain < 8; chain++) {
      if (!(chain in flops)) exit 1
      printf "+length%d=%d ", chain, flops[chain]
    }
  }
' "$chains" 2> "$work/listing_errors.txt") || fail "chain listing $chains: $(cat "$work/listing_errors.txt") (a row cannot be parsed or a chain is missing)"

# Netlist from the database, and the chains traced against the listing
netlist=$work/cordoba_chip_scan.v
SCAN_DB=$database SCAN_CHAINS=$chains SCAN_NETLIST_OUT=$netlist \
  timeout 600 openroad -no_splash -threads 4 -exit scripts/scan_shift_trace.tcl > "$work/trace.log" 2>&1
status=$?
grep -q '^FAIL' "$work/trace.log" && fail "$(grep -m1 '^FAIL' "$work/trace.log" | sed 's/^FAIL scan_shift: //')"
[ $status -eq 0 ] || fail "trace exited with $status, see $work/trace.log"
[ -s "$netlist" ] || fail "no netlist written, see $work/trace.log"
problems=$(sed -n 's/^trace problems \([0-9][0-9]*\)$/\1/p' "$work/trace.log")
[ -n "$problems" ] || fail "no trace summary in $work/trace.log"

# Cell models for Icarus
# The specify blocks go, with their delayed copies of the inputs tied straight to the pins, because
# Icarus runs the gate netlist six times slower with them. Flop outputs get 100 ps, since with zero
# delay a flop behind a clock gate or tree buffer samples its neighbours' new values.
awk '
  /^module / { flop = ($2 ~ /^sg13g2_(s?dfr|sdf|dfb)/) }
  /^[ \t]*specify/ { skip = 1; next }
  skip { if ($0 ~ /endspecify/) skip = 0; next }
  /^[ \t]*wire delayed_/ {
    print
    names = $0
    sub(/^[ \t]*wire/, "", names)
    gsub(/[ ;\t]/, "", names)
    count = split(names, delayed, ",")
    for (i = 1; i <= count; i++) {
      pin = delayed[i]
      sub(/^delayed_/, "", pin)
      printf "\tassign %s = %s;\n", delayed[i], pin
    }
    next
  }
  flop && /^[ \t]*buf \((Q|Q_N), / { sub(/buf \(/, "buf #0.1 ("); print; next }
  { print }
' "$cells" > "$work/sg13g2_stdcell_scan.v" || fail "cannot write the cell model copy"
delayed=$(grep -c 'buf #0.1' "$work/sg13g2_stdcell_scan.v")
[ "$delayed" -gt 0 ] || fail "no flop output found in $cells"
grep -q specify "$work/sg13g2_stdcell_scan.v" && fail "specify block left in the cell model copy"

# Compile and run
iverilog -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$bench" "$netlist" "$work/sg13g2_stdcell_scan.v" "${models[@]}" > "$work/compile.log" 2>&1 ||
  fail "compile failed, see $work/compile.log"
timeout 1200 vvp -n "$work/scan_shift.vvp" $lengths > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 1200 s, see $work/sim.log"
[ $status -eq 0 ] || fail "simulation exited with $status, see $work/sim.log"

# Per-chain lines and summary of the bench
grep -E '^chain [0-7] length' "$work/sim.log"
[ "$(grep -cE '^chain [0-7] length [0-9]+ checked [0-9]+ misses [0-9]+ unknown [0-9]+ best_delay [0-9]+ best_misses [0-9]+ captured_changed [0-9]+ captured_unknown [0-9]+ unload_checked [0-9]+ unload_misses [0-9]+$' "$work/sim.log")" -eq 8 ] ||
  fail "not eight parsable chain lines in $work/sim.log"
summary=$(sed -nE 's/^scan_shift cycles ([0-9]+) failing_chains ([0-9]+)$/\1 \2/p' "$work/sim.log")
read -r cycles failing <<< "$summary"
[ -n "${failing:-}" ] || fail "no summary line in $work/sim.log"
changed=$(awk '/^chain [0-7] length/ { changed += $16; unknown += $18 } END { print changed " changed and " unknown " unknown" }' "$work/sim.log")
figure="$((8 - failing)) of 8 chains shift with their listed length over $cycles cycles, $problems trace problems, capture left $changed bits ($source_database)"
[ "$problems" -eq 0 ] || fail "$figure; $(grep -m1 '^chain [0-7]: ' "$work/trace.log")"
[ "$failing" -eq 0 ] || fail "$figure"
echo "PASS scan_shift: $figure"
