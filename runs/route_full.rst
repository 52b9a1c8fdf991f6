First full pass: routed, filled chip and a full sign-off run
=============================================================

Run 14 took the frozen RTL through the whole flow of commit ``df4e767``: synthesis, placement with
scan stitching, the tree with cloned coarse gates, global and detailed routing, the timing ECO,
finish, seal ring and fill. ``make signoff-run`` then ran every check of the command on the
result, in all three modes at the slow, typical and fast corners. The chip is not signed off.

Flow
----

Detailed routing took 66 minutes on 6 threads and ended with 0 router violations and 5 antenna
nets. The ECO then found 330 hold endpoints at the two corners with the flow's extraction and
inserted 232 hold buffers, with 537 cells changed or added in all. Its first two attempts failed:
the incremental detailed route could not read the router's own off-grid jogs at macro and pad pins
(``DRT-1010 Unsupported non-orthogonal wire``), and with those nets taken up it reported 260,864
shorts and spacing faults over the kept wires. The ECO now takes up every signal wire and routes
the chip again from a new global route, which ended with 0 violations and 0 antenna nets after one
repair round.

The reroute changed every wire after the repair had seen them. One corner at a time, the flow's own
reports on the final database show slow setup 0.00 ns (a lockup latch borrowing, core registers
+0.93 ns) and fast hold +0.050 ns. Sign-off's extraction gives four setup misses, below.

Sign-off
--------

::

    PASS  lock, design, size (31,792 logic cells), bench, coverage, equiv, placement, antenna,
          parasitics, corners, grid, exceptions, constrained, sdc, gatesim (24 of 24), macros,
          power, mutants, ir, lvs (25 of 25)
    FAIL  structure    5 lockup latches not listed under [[allow]]
    FAIL  crossings    line_trig: stage 1 of 3 (u_core.trigger_pad) also feeds clock enables
    FAIL  electrical   13 of 28 items, slew 3.0 ns at the counter gate clones' GATE pins
    FAIL  slack        setup/func/slow -0.639 ns (4 endpoints); shift mode hold -2.89 ns,
                       removal -1.52 ns, output setup -0.584 ns
    FAIL  clocks       port_skew/shift/slow core_clk 1.61 ns (at most 1.2)
    FAIL  routing      top_layer: 42 port pins on TopMetal2 bond pads
    FAIL  rtl          115 window registers differ or go unmatched

The DRC check's density deck found one marker, Metal2 at 34.26% of the die against the 35%
minimum (M2.j). A second fill with a Metal2 tile target of 52% in place of 45% reached only
34.30% (``make density``), because the free space in the tiles bounds the fill, so the target
was left at 45%. The main deck had not finished when these records were written. The lockup latches were listed
under ``[[allow]]`` after the run, and that entry has not been run yet. Each other miss stands in
``signoff/pending`` with its figure and cause.

Own checks on the final database
--------------------------------

================== =========================================================== ==========
Check              Result                                                      Limit
================== =========================================================== ==========
scan_shift         8 of 8 chains shift at 523 to 524 flops, 0 misses           pass
power_ratio        idle 11.8%, partial 71.7% of 25.20 mW (typical)             15%, 45%
current_density    worst 31.6% (Metal5 of VSS at 3641, 485 um), 1.25 x load    70%
gated_share        96.2% (4,031 of 4,191 flops)                                90%
chip_report        utilization 58.1%, core_clk 1.10 to 3.00 ns, skew 1.90 ns   --
================== =========================================================== ==========

The static IR drop from sign-off is 0.68% on VDD and 0.60% on VSS, fed at the real pads, against
the specification's 1.6%. At partial load no SRAM is selected outside its access cycles (12.1%
of cycles for calibration, 3.9 to 4.3% for the counts, 2.2% for TDI), and at idle none at all.
The partial-load power misses its limit by far. The chip report's figures rest on placement
parasitics, and the flow's own clock report (``6_final_clocks.rpt``, extracted, all pins with
both clock edges) gives core_clk from 1.40 to 3.96 ns.

Next
----

A second ECO round against sign-off's SPEF files (``ECO_SPEF_DIR``) for the setup and electrical
misses, with the functional and shift constraints both loaded so that scan paths get hold repair.
The trigger wake-up and the partial-load power need RTL work, and each needs a new layout.
