Run 26: the release run of 1.1
===============================

What was run
------------

``make signoff NUM_CORES=7 CORES=7`` in a clean checkout of commit ``b2716b4`` with an empty
``build/`` (linked to a fresh folder), nothing copied in while it ran: every stage from synthesis to
the filled, sealed GDS, the hand-off views, the full ``signoff run`` and the project's own checks.
It started at 22:37 and ended at 01:36 (179 minutes, with trial runs beside it).
``signoff run signoff/cordoba_chip.toml --release -j 7`` then ran on the same build into its own
folder (26 minutes). The design is that of run 25: the RTL of commit ``c4cc5aa``
and the flow of ``ef58de6``. The commits between ``ef58de6`` and ``b2716b4`` add the mutant proofs
and records only, and the testbench with its cases, now locked beside the limits, is unchanged.

The filled GDS of this run is the same layout as run 25's: ``strmcmp`` found no difference between
the two files (exit status 0; the same command on run 25's GDS without fill exits 1 with a list of
missing layers). Sign-off's figures match run 25's in every check.

Sign-off's own lines
--------------------

The full run::

    PASS  slack        63 of 63 items passed, 244 s
    PASS  clocks       21 of 21 items passed, 425 s
    PASS  electrical   28 of 28 items passed, 239 s
    PASS  lvs          25 of 25 items passed, 1416 s
    PASS  drc          3 of 3 items passed, 1491 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cordoba_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run::

    PASS  lvs          25 of 25 items passed, 1228 s
    PASS  drc          3 of 3 items passed, 1529 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cordoba_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars failed nothing that the ordinary run passes, so no item was added to
``signoff/pending``, which holds only the project's own power-ratio row.

========================================= =================================================
Item                                      Run 26
========================================= =================================================
Setup, all modes and corners              0 ns at ``scan_lockup_2/D`` (a lockup latch that
                                          borrows time); see the margins below
Hold, every mode, slow / typ / fast       +0.183 / +0.102 / +0.048 ns
Removal, shift, fast                      +0.033 ns (``rst_n`` to the core reset
                                          synchronizer), sign-off's overall worst hold-side
                                          figure
Output setup, shift, slow                 +0.119 ns at ``out_frame``
Clock-pin slew, typical                   140.08 ps, 0 of 4,204 pins over 150 ps
Shift port skew, core_clk                 0.997 ns (limit 1.2)
Electrical                                0 pins over in every mode and corner
Power at full load, typical               30.08 mW
IR drop                                   0.68% VDD, 0.60% VSS
Size                                      32,028 logic cells
Signal wire                               2,332,141 um, none on TopMetal1 or TopMetal2
LVS                                       25 of 25
DRC, main and density decks               0 markers (817 pad-frame markers inside the
                                          kit's I/O cells not counted, as sign-off notes)
Gate-level bench                          24 of 24 on both netlists
Mutants                                   27 of 30, 18 of 20 (control)
Coverage                                  96.9% lines, 92.0% branches
========================================= =================================================

Margins behind the 0 ns
-----------------------

Sign-off's worst setup item in every mode and corner is the lockup latch ``scan_lockup_2``, whose
D pin is timed with the latch's time borrowing and so reads exactly 0 ns. The real margin is that
of the flip-flops, macro pins and outputs. The table gives the worst of each kind from sign-off's
own timing reports of this run (``timing/MODE/CORNER/sta.tsv`` and ``setup.rpt``).

===== =========== ========================================== ===========================================
Mode  Corner      Worst register or macro endpoint           Worst output
===== =========== ========================================== ===========================================
func  slow        +0.196 ns, ``u_cfg_regs.coinc_time[1]`` to  +0.770 ns, ``out_data[5]``
                  ``u_coinc_window.entry_near[7]``
func  typical     +2.549 ns, ``lane0_data[2]`` to            +2.215 ns, ``out_data[5]``
                  ``u_lane0_rx.word[2]``
func  fast        +3.503 ns, ``u_out_tx.word[10]`` to        +3.159 ns, ``out_data[5]``
                  ``u_out_tx.launch_high[2]``
bist  all three   as func                                    as func
shift slow        +5.410 ns, ``scan_en`` to                  +0.119 ns, ``out_frame`` from
                  ``u_out_tx.launch_div/SCE``                ``u_out_tx.launch_low[8]``
shift typical     +6.713 ns, the same path                   +3.379 ns, ``out_frame``
shift fast        +7.424 ns, the same path                   +5.071 ns, ``out_frame``
===== =========== ========================================== ===========================================

The slow-corner path in func and bist is the window's single-cycle loop: the configured
coincidence time enters the compare of every entry against the incoming event, and the result
decides the entry's ``near`` bit in the same cycle. From sign-off's ``setup.rpt``::

    3.1658 ^ u_core.u_cfg_regs.coinc_time[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
    3.7902 ^ u_core.u_cfg_regs.coinc_time[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    ...      (28 cells of compare and select logic)
   10.3994 ^ u_core.u_coinc_window.entry_near[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   10.5951   data required time (clock at 11.0623, uncertainty -0.261, CRPR +0.197, setup -0.403)

The latch row stays in sign-off's record as it is: time borrowing at a lockup latch moves the
latch's own margin into the path after it, which sign-off times in full, so 0 ns there is not a
shortfall.

Own checks
----------

``make -k final-checks``, part of ``make signoff``, on the final database::

    PASS xcheck_reset: 0 unknown of 3407 output samples, 0 not low in reset, 424 out_clk edges, 1 packet of 258 words
    PASS scan_shift: 8 of 8 chains shift with their listed length over 1776 cycles, 0 trace problems
    FAIL power_ratio: idle 14.2% (limit 15), partial 48.6% (limit 45) of 24.694133 mW full load, standard cells at the typical corner
    PASS current_density: worst 31.0% of the DC limit (Metal5 of VSS at 3641.0, 485.0 um), limit 70%, 585162 wires and via arrays
    PASS gated_share: 4027 of 4199 flops behind a clock gate, 95.9%, target 90%
    PASS chip_report: utilization 58.2%, core_clk insertion 1.663 to 3.091 ns, skew 1.428 ns over 3629 sinks (14 macro pins), slow corner, parasitics estimated from placement

``make ir-maps`` gives 0.84% on VDD (10.1 mV) and 0.74% on VSS (8.9 mV) at 1.25 times full load,
against 2%. ``make signoff`` exits with status 2, on the power check alone, which is the one row
of ``signoff/pending``. The three workloads' power reports, activity files and SRAM select counts
(``build/handoff/power``), the IR and current-density maps (``build/handoff/maps``) and the
hand-off views come from this run. The chip report's clock figures use placement estimates on the
routed database; the clock report of the flow (``6_final_clocks.rpt``, extracted) gives core_clk
1.926 to 4.136 ns.

The kit's extra DRC rules
-------------------------

One ``signoff run --only drc`` in a scratch copy of the sign-off configuration with
``extra_rules = true`` and its own ``--out``, ``-j 4``, started at 22:37 on run 25's final GDS, since
the release GDS did not exist yet. The two are the same layout (``strmcmp`` above), so its results
stand for the 1.1 GDS.

============================================== ======================= ===========================
Deck                                           Markers                 Ended
============================================== ======================= ===========================
main (front, back, wells)                      817 in back, all of     23:45
                                               them the pad-frame
                                               markers inside the
                                               kit's I/O cells that
                                               sign-off does not count
density                                        0                       23:00
extra part 1                                   0                       22:58
extra part 2                                   0                       23:15
extra part 3                                   0                       23:15
extra part 5                                   0                       23:28
extra part 0 (front-end rules from NW.a)       none yet                still running at 03:48,
                                                                       after 5 h 05 min
extra part 4 (latch-up, LU.c and LU.c1)        none yet                still running at 03:48,
                                                                       after 5 h 05 min
============================================== ======================= ===========================

Parts 0 and 4 each run on one core. On run 24b's GDS the same two parts had not finished after
4 h 50 min either. No marker of the extra rules has been seen, and the layout is unchanged.
