Run 18: the release run from a clean checkout
==============================================

What was run
------------

``make signoff`` in a clean checkout of commit ``6e0aca0`` with an empty ``build/`` (linked to a
fresh folder), 8 threads: every stage from synthesis to the filled, sealed GDS, the hand-off
views, the full ``signoff run`` and the project's own checks. It took 199 minutes of wall time
(16:30 to 19:49, with other runs on the machine), of which the flow to the filled GDS and the
hand-off views took 140 and the sign-off run 43. ``signoff run --release`` then ran on the same
build into its own folder. The RTL is that of commit ``7026d64`` (per-unit event-path gates), the
flow that of run 15 with the ECO of commit ``6e0aca0``, which still annotated its extraction straight
into the timer (see ``eco_extraction.rst``).

Stages
------

=============================== ===========================================================
Stage                           Figures (flow reports of run 18)
=============================== ===========================================================
Synthesis                       40,766 cells, 31,663 logic cells (sign-off's size check)
Placement                       -1.59 ns WNS, -6.74 ns TNS after its repair, ideal clocks,
                                placement parasitics (the same as run 17)
Clock tree                      core_clk 2.23 to 4.54 ns, skew 2.31 ns, slow setup -0.239 ns
                                after the tree's repair, hold +0.045 ns (placement parasitics)
Routing                         0 router violations; clock report core_clk 1.65 to 3.88 ns
ECO                             setup -1.16 ns slow, hold -0.05 ns fast in the ECO's own view;
                                3 antenna nets left after its one repair round
Final                           utilization 58.1%, 96.0% of flops gated (4,027 of 4,193),
                                wire 2,301,134 um, none on TopMetal1 or TopMetal2
=============================== ===========================================================

Sign-off
--------

``SIGNOFF FAIL``: 24 checks pass, ``record`` fails (the recorded figures are run 15's, and power,
setup slack, wire length and the excepted endpoints moved beyond their tolerance), and rtl,
antenna, slack, clocks and electrical are open. The goals check passes all seven goals, among
them the die area (6,241,000 um2) and no signal wire on TopMetal1 or TopMetal2.

========================================= ============================================ =========
Item                                      Run 18 (release run)                         Run 15
========================================= ============================================ =========
Setup, func and bist, slow                -1.377 ns, 65 of 9,754 endpoints              -0.488
                                          (``bin_counter.update_from_last[0]`` to
                                          ``line_proc.total[17]``)
Setup, func, typical and fast             0.000 ns (the output lane's lockup latch)     met
Hold, func, slow / typical / fast         +0.233 / +0.126 / +0.062 ns                   met
Hold, shift, slow / typical / fast        -2.986 / -1.955 / -1.359 ns, 144 to 223       -2.96
                                          endpoints (scan inputs at chain heads,
                                          chip_id)
Output setup, shift, slow                 -0.210 ns at ``out_frame``                    -0.296
Port skew, shift, core_clk                1.386 ns (limit 1.2)                          1.63
Clock-pin slew, typical                   164.6 ps at ``out_tx.launch_high[7]``         203
                                          (limit 150), 6 of 4,198 pins
Electrical, slow                          slew 3.34 ns on 84 pins (limit 2.507),        3.78
                                          macro outputs up to 79.4 fF (limit 64)
Antenna                                   3 nets, ratios 237, 700 and 377 (limit 200)   1 net
rtl                                       115 of 4,319 registers (the window's          115
                                          arrays)
Power at full load                        29.30 mW (clock 11.83, sequential 8.30,       30.99
                                          pads 4.52, combinational 3.31, macros 1.34)
IR drop                                   0.66% (7.9 mV)                                0.69%
LVS, DRC (main and density decks),        pass                                          pass
gatesim 24 of 24, equiv, crossings,
coverage, mutants
========================================= ============================================ =========

The release run (``signoff run --release``) is recorded in the README with its verdict.

Own checks on the final database
--------------------------------

``make -k final-checks`` (part of ``make signoff``): the four-state reset check passes (0 unknown of
3,407 samples); scan shift passes on all 8 chains over 1,776 cycles; current density 30.0% of the
DC limit at 1.25 x full load (Metal5, VSS), against 70%; IR maps 0.83% VDD and 0.72% VSS at
1.25 x, against 2%. The power check fails: partial load 50.7% of 23.91 mW full load (limit 45%),
idle 13.1% (limit 15%), standard cells at the typical corner on the routed parasitics, with 93.8% of
pins annotated from the SAIF, under the script's own 95% bar. The workloads' reports, activity
files and select counts were written to ``build/handoff/power``. Because the power check failed,
``make`` did not reach the gated-share and chip reports in the same target; they were run by hand
on the same database: 96.0% of flops gated, utilization 58.1%.

What the run shows
------------------

The new gating brought the routed partial load from 71.6% (run 15) to 50.7%. The worse setup
(-1.377 against -0.488 ns) comes from the ECO, whose view of the routed chip carried about a fifth
of the real capacitance, so that it repaired against slacks that sign-off does not see. Run 19
(``eco_extraction.rst``) repeats the ECO on this run's routed database with the corrected
extraction.
