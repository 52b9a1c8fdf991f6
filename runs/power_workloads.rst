Power of the three workloads
============================

``scripts/power_ratio.sh`` runs the bench's ``workload``, ``partial`` and ``idle`` cases on a chip
netlist, dumps the activity of each over its window (whole line periods of steady traffic, or the
configured chip between cycles 400 and 3800 for idle) and reports power at the typical corner with
that activity. Full load is 100 Mevents/s at 20 kHz lines with every hit paired at COINC_TIME 32,
partial load the same traffic at 25% and 5 kHz, and idle has no events or triggers. The cases are
those of commit ``7b0361e``. Figures are in mW. "Cells" is the standard-cell sum (clock,
sequential and combinational) that the ratio check judges.

Run 15's routed layout (RTL of commit ``4e5468c``, the flow's SPEF of the final database):

======== ====== ====== ========== ============= ===== ===== ===== ==================
Workload Total  Clock  Sequential Combinational Macro Pad   Cells Cells / full load
======== ====== ====== ========== ============= ===== ===== ===== ==================
full     31.66  13.28  8.98       3.45          1.33  4.62  25.71 100%
partial  22.31  10.86  6.46       1.08          0.15  3.77  18.40 71.6%
idle     6.82   2.22   0.72       0.11          0.00  3.77  3.05  11.9%
======== ====== ====== ========== ============= ===== ===== ===== ==================

The same script on the placed databases, before and after the RTL change to the event-path clock
gates (commit ``7026d64``). These are estimates: the parasitics come from placement, and there is
no clock tree yet, so the clock column holds only the gates and the clock pins of the flops.

======== ======================== ========================
Workload Run 15 placed (4e5468c)  Run 17 placed (7026d64)
         cells, of full load      cells, of full load
======== ======================== ========================
full     13.17 (sequential 9.03)  12.47 (sequential 8.39)
partial  8.27, 62.8%              5.56, 44.6%
idle     0.91, 6.9%               0.87, 7.0%
======== ======================== ========================

The new gating takes partial load from 62.8% to 44.6% of full load at placement, mostly in the
flops' clock pins (sequential 6.50 to 4.06 mW). The placed figures leave out the clock tree, which
dominates, so the same script was run on the clock-tree stage of both (``4_cts.odb``, the stock
tree with band clones, placement parasitics; estimates). On run 15 that stage gives the same ratio
as the routed layout (71.6%), so it predicts the routed figure well.

======== =================================== ===================================
Workload Run 15 tree (4e5468c)               Run 17 tree (7026d64)
         total / clock / sequential / cells  total / clock / sequential / cells
======== =================================== ===================================
full     31.83 / 13.43 / 9.01 / 25.85        29.99 / 12.27 / 8.37 / 24.00
partial  22.45 / 10.99 / 6.47 / 18.52, 71.6% 16.15 / 7.12 / 4.04 / 12.21, 50.9%
idle     6.87 / 2.26 / 0.73 / 3.09, 11.9%    6.95 / 2.38 / 0.70 / 3.17, 13.2%
======== =================================== ===================================

With its tree the new RTL reaches 50.9% at partial load, against the limit of 45%, and idle rises
to 13.2%, inside its limit of 15%. The clock tree is still 7.1 of the 12.2 mW at partial load.
About 2.4 mW of it runs in idle too (the tree in front of the coarse gates and the ungated
registers), and the rest follows the gates that stay open between events. The toggle counts of
the coarse gates' outputs in the SAIF of run 17's tree stage show which, as the share of core
cycles in which each gate passes a pulse:

============= ========= ============
Coarse gate   Full load Partial load
============= ========= ============
merge         100%      95.9%
window        100%      94.6%
configuration 100%      71.8%
counter       99.6%     50.9%
cal0, cal1    100%      30.9%, 31.1%
binner        83.6%     23.7%
line, TDI     18.1%     4.5%
BIST          0%        0%
============= ========= ============

The merge and window gates stay open at partial load. An entry lives for COINC_TIME (32 units of
2.5 ns, about nine core cycles) plus the reference lag, and at one event every 4.6 cycles the
window is almost never empty, so it stays busy, and the merge runs with it to keep the time
reference fresh. The next step is to open the window's gate only in the cycles in which an entry
is inserted or expires (the expiry can be seen a cycle ahead from the reference), and to give the
reference its own small gate, so that the merge's pipeline stops between events. The
configuration gate follows every status pulse and would gain from counting in the units instead.
The routed ratio of the new RTL has not been measured.

The SRAM select counts are the same in every run: none selected in idle, and in partial only on
access cycles (the calibration memories 12.1% and 12.2% of the cycles, count buffers 3.8% to 4.3%,
TDI memories 2.2%). The check passed on run 17's placement and failed on its clock-tree stage and on every run 15
database.

Run 18, routed
--------------

The release run's ``make power-ratio`` on its final database (RTL of commit ``7026d64``, routed
parasitics, typical corner): full load 23.91 mW, idle 3.12 mW (13.1%), partial load 12.13 mW
(50.7%, limit 45%); 93.8% of pins annotated from the SAIF in each run, under the script's own 95%
bar. No SRAM is selected in idle, and in partial load each is selected only on access cycles
(calibration 12.1% and 12.2% of cycles, count buffers 3.8% to 4.3%, 0 cycles without access). The
reports, activity files and select counts are in ``build/handoff/power``. The clock-tree stage's
estimate of run 17 (50.9%) held after routing.

Run 21, routed
--------------

Run 21 (RTL of commit ``d4edd36``: the window's main gate opens only on an arrival, a leaving entry
or a clear, the expiry bits and the merge's time reference have gates of their own) gives, with
``make power-ratio`` on its final database at the typical corner, full load 23.90 mW, idle 3.13 mW
(13.1%) and partial load 11.33 mW (47.4%, limit 45%). The clock-tree stage of the same RTL had
estimated 47.5% (placement parasitics), and run 18's routed layout of the earlier RTL gave 50.7%.
At that stage the merge gate fell from 95.9% to 71.8% of the cycles at partial load and the window
gate from 94.6% to 54.4%, while the new reference and expiry gates stay open 95.9% and 92.0%.

A narrower configuration gate was then tried on RTL and at the clock-tree stage: it opened one
cycle ahead of each counted status pulse, from early versions of the drop, discard and saturation
pulses, and EVENTS counted on the merge clock. The gate fell from 71.8% to 5.7% of the partial-load
cycles, but partial load read 47.0% against 47.5% for the same commit without the change, and the
clock power of two trees of the same design differs by about 0.3 mW, more than the change saves.
The change also left a new assertion that no bench case could fail (FIFO drops come only with
configuration words in the bench) and the mutant score at exactly its bar, so it was not taken.
The remaining 2.4 points need the clock tree itself: the clock is 6.55 of 15.21 mW of partial load
at the clock-tree stage, and the ungated register tree and the gates near the root run in every
cycle.
