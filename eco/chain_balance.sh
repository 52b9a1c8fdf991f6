#!/usr/bin/env bash
# Scan chains of a chain listing balanced within 5%: eco/chain_balance.sh LISTING
set -euo pipefail
listing=${1:?chain listing}
[ -s "$listing" ] || { echo "chain balance: no listing $listing"; exit 1; }
awk '
  NF == 0 { next }
  $1 !~ /^[0-9]+$/ || NF > 3 || (NF == 3 && $3 != "lockup") { print "chain balance: unread line " NR ": " $0; bad = 1; exit }
  NF == 2 { flops[$1]++ }
  END {
    if (bad) exit 1
    n = 0
    for (chain in flops) {
      if (n == 0 || flops[chain] < shortest) shortest = flops[chain]
      if (n == 0 || flops[chain] > longest) longest = flops[chain]
      n++
    }
    if (n != 8) { print "chain balance: " n " chains, not 8"; exit 1 }
    printf "scan chains of %d to %d flops\n", shortest, longest
    if (longest > 1.05 * shortest) { print "chain balance: not balanced within 5%"; exit 1 }
  }' "$listing"
