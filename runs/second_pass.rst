Second full pass: trigger wake-up, tester-input delays, pad-ring fill
=====================================================================

Run 15 took the RTL of commit ``4e5468c`` (the trigger wake-up from the synchroniser output)
through the flow of commit ``0878334`` in the variant ``r15``: synthesis, placement, the tree with
the new ``flow/pre_cts.tcl``, routing, the timing ECO, finish, seal ring and fill. Sign-off ran
with the configuration of commit ``42253cd`` (the kit's extra DRC rules left out, as at a
release). The chip is not signed off.

What changed against run 14, and why
------------------------------------

=================================== ==============================================================
Change                              Reason (run 14)
=================================== ==============================================================
Wake-up from the synchroniser       crossings: the trigger pad register, first synchroniser stage,
output (RTL)                        fed the line unit's clock enable
Delay chains on ``scan_en``,        shift-mode hold and removal: 4,212 endpoints, -2.89 ns; the
``rst_n``, ``line_trig``            tester's 0 ns budget meets a core clock 2.9 ns late
``repair_design`` after the gate    slew 3.0 ns at the clones' shared enable
clones
0.2 ns setup margin at the tree,    two hold cells (1.26 ns) on the worst setup path, -0.64 ns
hold cells only where setup keeps
0.5 ns in the ECO
Metal2 fill inside the pad cells,   Metal2 at 34.26% of the die against 35%; 88 fill-to-fill
fill-to-fill spacing cleared        spacing markers (MxFil.b) in the extra rules
=================================== ==============================================================

A first try of the delay chains also put six cells on each scan input's branch to its chain's
first SCD pin. The repair after the tree removed 18 of the 60 cells, and the remaining chain on
``lane0_data[3]`` broke a functional max-delay bound by 0.39 ns, because the cell library's SCD
checks do not depend on SCE. That try was stopped at the tree stage; the chains now stop at the
three inputs whose functional paths have room, and are marked dont_touch.

Flow
----

=========================== ====================================================================
Stage                       Result
=========================== ====================================================================
Placement                   54% utilization, 8 chains of 523 to 524 flops, 5 lockup latches
Tree                        7 gate clones, 12 delay cells; setup -0.610 ns at one lockup to SCD
                            path, hold +0.044 ns (two corners, placement parasitics)
Global route                0 overflow, 13.3% of resources used
Detailed route              0 violations after one antenna round; 40 minutes on 8 threads
Routed, one corner a time   slow setup core_clk +0.93 ns; fast hold -0.118 ns (before the ECO)
ECO                         255 hold buffers, 10 fanout buffers, 585 cells changed; full reroute
                            to 0 violations; 1 antenna net left
Final, one corner a time    slow setup 0.000 ns (a lockup latch borrowing); fast hold +0.050 ns
Fill                        Metal2 fill 28.9% of the die
=========================== ====================================================================

Sign-off
--------

The first full run (``build/signoff/r15``, 45 minutes) ended::

    PASS  lock, design, size (31,905 logic cells), structure, bench, crossings, coverage,
          placement, equiv, parasitics, corners, exceptions, constrained, sdc, gatesim
          (24 of 24), macros, power, mutants, lvs (25 of 25), goals
    FAIL  slack        setup/func and bist slow -0.488 ns (20 endpoints); shift hold -2.96 /
                       -1.93 / -1.34 ns (155 to 215 endpoints); shift output setup -0.296 ns;
                       removal/shift now passes (its pending row was stale)
    FAIL  clocks       port_skew/shift core_clk 1.63 ns (at most 1.2); clock slew 203 ps at
                       typical at scan_lockup_2/GATE_N (at most 150)
    FAIL  electrical   slew 3.78 ns on one net with 60 antenna diodes, macro output
                       capacitance up to 76.9 fF
    FAIL  antenna      one net at a ratio of 234 (at most 200)
    FAIL  grid, ir     the 12 delay cells' VDD and VSS pins on no net: global_connect leaves
                       dont_touch cells alone
    FAIL  drc          nothing failed under the density row, which was stale: the main and
                       density decks found no marker
    FAIL  routing      top_layer: the 42 port pins on TopMetal2 bond pads
    FAIL  rtl          115 window registers, synthesis maps the window arrays as memories
    ERROR record       runs/signoff.csv had no row yet

Against run 14: crossings, structure and DRC pass; shift-mode hold falls from 4,212 to 155
endpoints at the slow corner and removal passes; the functional setup miss moves from -0.639 ns
at 4 endpoints to -0.488 ns at 20, now on the calibration unit's energy registers.

The supply pins of the delay cells are joined on the final database by ``flow/supply_connect.tcl``,
a scripted stage of ``make finish``. Adding it to the ECO stage's inputs made make take that stage
up again, and the ECO, finish and fill were rebuilt from the same routed database with the same
result counts (255 hold buffers, 585 cells changed). Two later calls of ``make finish`` then
started placement and synthesis again, because ``flow/stage_inputs.sh`` touched each kept stage's
files in one call, in directory order, so that a later step (3_6) looked older than an earlier one
(3_5, and 3_place.sdc, which it reads). Both were stopped; they rewrote only synthesis's canonical RTL file, from the same RTL. A third call rebuilt the ECO variant's own copies
of synthesis and placement, whose dates the script had left alone, up to the tree; it was stopped
there, and the variant's routed and final databases (5_route, 6_*) were not touched. The script
now dates kept results one second apart in stage and name order, 3_6 after 3_place.sdc and
3_place.odb last; ``make -n finish`` then lists only the supply stage, and the ECO variant's stage copies are
dated in order as well. Seal ring and fill were then made again from the final GDS by the same
commands as ``make sealring metal-fill``, and a second full run with ``--record`` followed on the
joined database.

The second full run (commit ``6113f38``, 46 minutes) ended::

    SIGNOFF OPEN  23 passed; open: rtl, routing, antenna, slack, clocks, electrical
    PASS  grid (11 of 11), ir (VDD 0.69%, VSS 0.62% against 1.6%), drc (the kit's main and
          density decks, 0 markers; 817 markers where a bond pad meets its I/O cell are the kit's
          and not counted), lvs (25 of 25), and the checks that passed in the first run

Every item that misses stands in ``signoff/pending``; the slack, clock, electrical and antenna
figures equal the first run's. The run was made with ``--record`` and wrote
``runs/signoff.csv``, which later runs' record check compares with.

Own checks
----------

On the final database of the first finish: scan shift passes (8 of 8 chains over 1,773 cycles);
power ratio misses (idle 11.9%, partial 71.9% of 25.61 mW at typical, limit 45%). On the joined
database: current density 31.9% of the DC limit (Metal5 of VSS, from the second run's current
files, limit 70%), 96.2% of flops behind clock gates, utilization 58.1%, core clock insertion
1.10 to 3.00 ns and skew 1.90 ns over register sinks (placement parasitics).
