#!/bin/bash
# Faulty copies of the synthesized netlist and the placed database, on which the own checks must fail
set -euo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/ihp-sg13g2/cordoba_chip/base
work=build/checks/bad
mkdir -p "$work"

# Netlist with the reset pin of the out_clk divider flop held inactive
awk '
  /^ *sg13g2_dfr/ { instance = 1; text = $0; next }
  instance { text = text "\n" $0 }
  instance && /Q\(out_clk_core\)/ { found = 1 }
  instance && /\);/ {
    if (found) { sub(/RESET_B\([^)]*\)/, "RESET_B(1'"'"'b1)", text); cut++ }
    print text; instance = 0; found = 0; next
  }
  !instance { print }
  END { if (cut != 1) exit 1 }
' "$results/1_2_yosys.v" > "$work/1_2_yosys_reset_cut.v"
echo "wrote $work/1_2_yosys_reset_cut.v"

# Placed database with the largest clock gates bypassed, until 500 flops hang on the ungated clocks
cat > "$work/bypass_gates.tcl" <<'TCL'
read_db build/flow/cordoba_chip_placed.odb
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    lappend gates [list $inst $loads]
  }
}
set moved 0
foreach entry [lsort -index 1 -integer -decreasing $gates] {
  set inst [lindex $entry 0]
  set clock_net [[$inst findITerm CLK] getNet]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $clock_net
      incr moved
    }
  }
  if {$moved >= 500} {
    break
  }
}
puts "moved $moved clock pins off their gates"
write_db build/checks/bad/placed_gates_bypassed.odb
TCL
openroad -no_splash -threads 4 -exit "$work/bypass_gates.tcl" > "$work/bypass_gates.log" 2>&1
grep '^moved' "$work/bypass_gates.log"
echo "wrote $work/placed_gates_bypassed.odb"
