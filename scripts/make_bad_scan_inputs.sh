#!/bin/bash
# Faulty chain listing and database, on which scan_shift.sh must fail
set -euo pipefail
cd "$(dirname "$0")/.."

flow=/var/cache/cordoba/build/flow
database=${SCAN_DB:-$flow/results/ihp-sg13g2/cordoba_chip/base/6_final.odb}
chains=${SCAN_CHAINS:-$flow/reports/ihp-sg13g2/cordoba_chip/base/3_scan_chains.txt}
work=build/checks/bad
mkdir -p "$work"

# Listing with the tenth flop of chain 3 left out
awk '$1 == 3 && $3 != "lockup" && ++flops == 10 { next } { print }' "$chains" > "$work/scan_chains_short.txt"
echo "wrote $work/scan_chains_short.txt"

# Database with the scan inputs of the 100th and 101st flops of chain 2 swapped, so that the
# 100th feeds itself and drops out of the chain
first=$(awk '$1 == 2 && $3 != "lockup" && ++flops == 100 { print $2 }' "$chains")
second=$(awk '$1 == 2 && $3 != "lockup" && ++flops == 101 { print $2 }' "$chains")
cat > "$work/swap_scan.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
set first [[\$block findInst {$first}] findITerm SCD]
set second [[\$block findInst {$second}] findITerm SCD]
set first_net [\$first getNet]
set second_net [\$second getNet]
\$first disconnect
\$second disconnect
\$first connect \$second_net
\$second connect \$first_net
puts {swapped SCD of $first and $second}
write_db $work/scan_swapped.odb
TCL
openroad -no_splash -threads 4 -exit "$work/swap_scan.tcl" > "$work/swap_scan.log" 2>&1
grep '^swapped' "$work/swap_scan.log"
echo "wrote $work/scan_swapped.odb"
