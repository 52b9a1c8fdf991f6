Closing the ECO classes of run 23 (trial, runs 24, 24b and 25)
==============================================================

Run 23 (``tree_balance.rst``) left three sign-off classes open, all on the routed chip: shift
hold, clock-pin slew and the electrical limits. Commit ``a96c640`` changes only the ECO stage.
It was tried on run 23's routed stage (the trial below), and run 24 is one ``make signoff`` from a
clean checkout of it.

What sign-off of run 23 said
----------------------------

=========================== ========================================================================
Check item                  Run 23 (sign-off's own lines, shortened)
=========================== ========================================================================
slack hold/shift, slow      -0.981 ns, ``line_trig`` to ``u_core.u_trigger_sync.u_stage1/D``;
                            -0.231 to -0.097 ns at the 13 ``g_time_sync[*].u_sync.u_stage1/D`` from
                            ``lane_time_gray[*]`` and the two ``g_lost_sync`` first stages
slack hold/shift, fast      -0.503 ns at the same pin; 20 endpoints in all, down to the four
                            ``g_write_sync`` first stages at -0.005 to -0.018 ns
clocks slew, typical        168.28 ps at ``u_core.chip_id_sampled[1]/CLK``, 161.0 ps at
                            ``u_core.u_line_proc.y3[14]`` and ``y3[15]`` (limit 150 ps)
electrical slew, slow       ``u_core.u_cal0.u_macro/A_BM[31]`` 0.627 ns, ``u_core.u_cal1.u_macro/A_DIN[1]``
                            0.625 ns (limit 0.5952 ns)
=========================== ========================================================================

Diagnosis
---------

Shift hold. In shift the tester's hold budget is 0 ns at the pins. ``flow/clock_balance.tcl``
(run 23) moved the ungated registers, the synchronizers among them, from about 1.9 to 3.2 ns of
insertion. ``line_trig`` reaches its synchronizer through the three cells of
``flow/shift_delays.tcl``, sized for the earlier clock, and the shift ECO delayed only the lanes
and ``chip_id``. The lane FIFO's Gray and toggle sources are lane-domain flops, which take the test
clock through the lane clock mux at about 1.9 ns, while their synchronizers' first stages sit at
the core's mean. Both paths have a one-period bound in func (``set_max_delay`` with
``-ignore_clock_latency``, 7 ns and more of slack), so delay at the first stage costs nothing that
a functional check binds.

Clock slew. The three pins sit 450 to 900 um from the ``sg13g2_buf_16`` of a leaf whose other
sinks lie beside it (``clknet_4_10_0_core_clk_core_regs``: five sinks within 220 um of the driver
at x = 2,177 um, ``chip_id_sampled[1]`` at x = 3,035 um; ``clknet_4_9__leaf__33775_``: three
``counts_stage`` flops near x = 1,560 um, the two ``y3`` flops at x = 2,620 um, driver at 2,051 um).
The tree builder's clustering put them there; the driver cannot grow.

Macro inputs. Both pins are driven by an ``sg13g2_buf_1`` of the placement repair, 220 and 470 um
away. The ECO's last electrical repair runs on placement parasitics (commit ``b0949ea``, after
RSZ-0074 with the routed extraction), which read those nets as within the limit.

Fixes (commit ``a96c640``)
--------------------------

* ``flow/shift_targets.tcl``: the shift ECO and its budget take ``line_trig`` as a tester input and
  every ``*u_stage1/D`` pin as a target for paths from any register. Each cell stays within the
  pin's functional room, as before.
* ``flow/eco.tcl``: each clock leaf with a register or macro clock pin over 175 ps at the slow
  corner (this session's extraction; sign-off read the same pins 10 to 17% higher after the ECO's
  new route) is split at its widest sink gap, the far group behind an ``sg13g2_buf_8``, before the
  timing repair (``flow/clock_leaf.tcl``, shared with the launch leaves).
* ``flow/eco_final.tcl``: on the routed extraction, the driver of every macro input over 0.5 ns
  steps up one drive strength at a time, unless the step leaves its net under 0.05 ns of fast
  hold.

Trial on run 23's routed stage
------------------------------

The ECO of ``a96c640`` ran on run 23's routed database (variant ``t24`` in run 23's build, 6
threads), then finish, seal ring and fill, then ``signoff run --only
slack,clocks,electrical,antenna,crossings,sdc,constrained,exceptions``. The shift stage put 226
delay cells (151 in run 23), none stopped by its room; the ECO split two leaves (the ``chip_id`` one
and the ``y3`` one); the routed round resized 22 drivers of macro inputs (16 ``sg13g2_buf_1`` to
``_2``, four ``_2`` to ``_4``, one ``a21oi`` and one scan flop) and left two BIST address pins at
0.503 and 0.504 ns, driven by hold delay cells that have no stronger size.

Sign-off ended with five checks passing and slack, clocks and electrical failing only on their
pending rows, which had nothing left under them:

====================================== ================================ ===============================
Item                                   Run 23                           Trial
====================================== ================================ ===============================
Shift hold, slow / typical / fast      -0.981 / -0.684 / -0.503 ns      +0.155 / +0.067 / +0.025 ns
Worst synchronizer first stage, fast   -0.503 ns (``line_trig``)        +0.102 ns (``g_read_sync[2]``)
Func and BIST hold, fast               +0.037 ns                        +0.025 ns
Clock-pin slew, typical                168.28 ps, 3 pins over           144.12 ps, 0 pins over
Shift port skew, slow                  0.897 ns                         0.995 ns (limit 1.2)
Electrical, all modes and corners      2 pins over                      0 pins over
Antenna, crossings, sdc checks         pass                             pass
====================================== ================================ ===============================

Sign-off's notes for this kit say that antenna faults on nets across a macro's edge can pass
both its antenna check and the kit's deck, which counts a driver that only a higher metal joins,
and they give a stricter copy of the deck for them. That copy was run once on the trial's filled
GDS: 41 minutes, 0 markers. It was not run on a bad input, nor on run 24 or 24b.

The worst hold in every mode is now the same scan path, ``u_line_proc.load[6]`` to
``counts_stage[0][767]/SCD``. The split puts the two ``y3`` flops behind one more buffer, which
raises their insertion to 4.02 ns at the slow corner in shift (the latest pins, hence the port
skew of 0.995 ns) and the flow's clock report's latest ``core_clk`` pin from 3.94 to 4.14 ns.

Run 24: clean checkout of ``a96c640``
-------------------------------------

One ``make signoff NUM_CORES=7`` in a clean clone of ``a96c640`` with an empty ``build/``, nothing
copied in while it ran: 209 minutes from synthesis to the project's own checks. Up to routing it
built the same chip as run 23 (the same 92 budget pins, 226 shift cells, the same two leaves
split). Sign-off ended SIGNOFF FAIL with 26 checks passing:

* slack: func and BIST hold -0.023 ns at the fast corner at one of 9,716 endpoints,
  ``lane1_data[6]`` to ``u_core.u_lane1_rx.high_half[6]/D`` (3.8 ns of setup at the same pin),
  and the shift-hold pending row, with nothing left under it. Shift hold is met: +0.183 /
  +0.101 / +0.038 ns at the slow, typical and fast corners.
* clocks and electrical: only their pending rows, with nothing left under them (worst clock pin
  140.08 ps at typical; shift port skew 0.997 ns against 1.2 ns; no electrical pin over).
* record: ``hold_slack_ns`` -0.023 against run 23's recorded -0.981 (``runs/signoff.csv``).

Everything else passed, among them bench, gatesim 24 of 24, equivalence, RTL matching,
crossings, antenna, LVS 25 of 25, the kit's main and density DRC decks, IR (0.68% VDD, 0.60%
VSS), power (30.08 mW, clock 12.75) and the seven goals. The project's own checks: scan shift 8 of
8 chains, reset X-check, gated share 95.9%, utilization 58.2%, current density 31.0% of the DC
limit, IR maps 0.84% and 0.74% at 1.25 x, and power ratio partial 48.7% (limit 45%) with idle
14.2% of 24.69 mW, which fails as before.

The hold miss. The ECO (``flow/eco.tcl``) repairs hold on global-route parasitics and then routes
the chip again in full; its own report after that route read -0.02 ns in ``lane_clk`` at the
fast corner, and the routed round repaired only setup and the electrical limits. The pin is a
lane input into a falling-edge capture flop, behind two hold cells from the tree stage. Run 23's
layout and the trial kept 0.04 to 0.05 ns there, so this is the spread of one full reroute.
Commit ``0870bc2`` puts the ECO's last-resort hold step (a delay cell at each endpoint under the
hold margin whose slow setup keeps 0.5 ns, now ``flow/hold_cells.tcl``) into the routed round as
well, on the routed extraction.

Run 24b: the routed round once more, on run 24's ECO database
-------------------------------------------------------------

The routed round of ``0870bc2`` (``flow/eco_final.tcl`` with the hold step) was run once more on
run 24's ECO database, in a variant of its own (``r24b``) in run 24's build, with the extraction
that run 24's routed round wrote of that database as its starting parasitics. It resized two
macro input drivers, put 11 delay cells at hold endpoints, added one buffer in its electrical
repair, and routed the changed nets (0 router violations); its report's fast-corner hold in
``lane_clk`` went from -0.02 to +0.05 ns. Finish, seal ring and fill followed, and ``signoff run
--record`` with the pending list of the records commit (the shift hold, clock slew and electrical
rows removed). A first try at the finish step went through the flow's make from a fresh clone,
whose files were newer than the copied results, so make started synthesis, placement, the tree
and routing of the copied base variant again; it was stopped during routing, the synthesized
netlist of run 24 was put back (the new one differed only in its source paths), and the ECO
variant's finish, which those steps do not feed, was run on its own.

Sign-off ended **SIGNOFF PASS**: 29 checks pass, and frozen, rebuilt, levels, faults and record
are not applicable (``--record`` writes ``runs/signoff.csv`` instead of comparing it).

====================================== ================================ ===============================
Item                                   Run 24                           Run 24b
====================================== ================================ ===============================
Func and BIST hold, fast               -0.023 ns (``lane1_data[6]``)    +0.051 ns
Shift hold, slow / typical / fast      +0.183 / +0.101 / +0.038 ns      +0.184 / +0.102 / +0.051 ns
Clock-pin slew, typical                140.08 ps                        140.08 ps
Shift port skew, slow                  0.997 ns                         0.996 ns
Electrical                             0 pins over                      0 pins over
Power, full load, typical              30.08 mW                         30.08 mW
IR drop VDD / VSS                      0.68% / 0.60%                    0.68% / 0.60%
Signal wire                            2,332,000 um                     2,332,219 um
Verdict                                SIGNOFF FAIL, 26 pass            SIGNOFF PASS, 29 pass
====================================== ================================ ===============================

The project's own checks on run 24b's final database (``make final-checks FLOW_VARIANT=r24b
SIGNOFF_OUT=build/signoff/r24b``): reset X-check, scan shift 8 of 8 chains, current density 31.0%
of the DC limit, IR maps 0.84% VDD and 0.74% VSS at 1.25 x, gated share 95.9%, utilization 58.2%
pass; the power ratio fails as before, partial load 48.6% of 24.69 mW (limit 45%), idle 14.2%.

Clock distribution of run 24
----------------------------

``runs/clock_tree_run24.png`` is ``flow/clock_tree_image.py`` on the table that
``flow/clock_report.tcl`` of ``cbc65f9`` wrote for run 24's final database (run 24b adds no clock
cell): every driver-to-load connection that ``core_clk`` reaches, drawn straight, coloured by the
load's late arrival at the slow corner. Insertion by outermost gate: run 23 from
``runs/tree_balance.rst`` (the same script on its final database), run 24 from its
``6_final_clocks.rpt``:

.. list-table:: Late insertion, min / mean / max in ns, slow corner
   :header-rows: 1
   :widths: 30 10 30 30

   * - Group
     - Pins
     - Run 23
     - Run 24
   * - gates from synthesis
     - 79
     - 2.189 / 2.256 / 2.322
     - 2.204 / 2.273 / 2.350
   * - macro wrapper gates
     - 1 each
     - not in that table
     - 2.214 to 2.329
   * - ``u_gate_counter``
     - 466
     - 2.488 / 2.652 / 2.737
     - 2.500 / 2.661 / 2.744
   * - ``u_gate_window``
     - 373
     - 2.604 / 3.125 / 3.327
     - 2.608 / 3.126 / 3.335
   * - ungated
     - 92
     - 1.917 / 3.204 / 3.339
     - 1.926 / 3.208 / 3.521
   * - ``u_gate_line``
     - 1,185
     - 2.648 / 3.405 / 3.939
     - 2.668 / 3.422 / 4.136
   * - ``u_gate_tdi``
     - 240
     - 2.655 / 3.437 / 3.616
     - 2.671 / 3.450 / 3.624
   * - all ``core_clk`` pins (skew)
     - 3,631
     - 1.917 / 3.091 / 3.939 (2.022)
     - 1.926 / 3.104 / 4.136 (2.210)

The picture shows where the late pins come from: the red fans in the middle of the logic band are
leaves of the line processor's gate clones reaching flops up to about 900 um away, and the two
``y3`` flops behind the new leaf buffer are the latest pins (4.14 ns). The skew target needs those
leaves rebuilt around their flops and the early macro and synthesis gates delayed, which no run
has tried yet.

Run 25: clean checkout of ``ef58de6``
-------------------------------------

One ``make signoff NUM_CORES=7`` in a clean clone of ``ef58de6`` (the flow of ``0870bc2``; later
commits changed only records) with an empty ``build/``, nothing copied in while it ran: 181
minutes from synthesis to the project's own checks. The ECO built the same chip as run 24 (226
shift delay cells, 11 clock balance cells, the same two clock leaves split); its routed round put
8 delay cells at hold endpoints on the routed extraction (run 24b: 11, from run 24's routed round
database). Sign-off ended **SIGNOFF PASS** with 30 checks passing; frozen, rebuilt, levels and
faults are not applicable, and record passed 20 of 20 items (every main figure within 2% of run
24b's, in ``runs/signoff.csv``).

Worst endpoint per mode and corner (sign-off's slack items, shortened):

========================== ============ ==========================================================
Item                       Slack (ns)   Path
========================== ============ ==========================================================
setup, every mode, corner  0            ``u_out_tx.launch_low[7]`` to ``scan_lockup_2/D`` (time
                                        borrowed by the lockup latch)
hold func/bist slow        +0.183       ``u_exp2.factor[6]`` to ``gain[10]`` SCD
hold func/bist typical     +0.102       ``counts_stage[0][277]`` to ``counts_stage[0][526]`` SCD
hold func/bist fast        +0.048       ``u_out_tx.word[3]`` to ``corrected_counts[16]`` SCD
hold shift slow / typical  +0.183 /     as func
                           +0.102
hold shift fast            +0.048       as func; the +0.033 ns of ``hold_slack_ns`` is the
                                        removal check from ``rst_n`` to the core reset
                                        synchronizer (corrected in run 26's record)
output setup func slow     +0.770       ``launch_high[5]`` to ``out_data[5]``
output setup shift slow    +0.119       ``launch_low[8]`` to ``out_frame``
========================== ============ ==========================================================

Clocks (sign-off's clocks items): clock-pin slew 140.08 ps at ``u_out_tx.launch_high[7]/CLK``
(typical, 0 of 4,204 pins over 150 ps); shift port skew 0.997 ns slow, 0.633 typical, 0.430 fast
against 1.2 ns; ``lane_clk`` port skew 0.515 ns against 0.6; ``out_launch`` 0.169 ns. The flow's
clock report (``6_final_clocks.rpt``) is run 24's to the last digit: core_clk 1.926 to 4.136 ns
over 3,631 register and macro pins (skew 2.210 ns), lane_clk 1.351 to 2.003 ns, out_launch 8.999
to 9.298 ns, so ``runs/clock_tree_run24.png`` and the table above stand for run 25.

Power and the rest: 30.08 mW at full load, typical (clock 12.75, flops 8.11, pads 4.50, logic
3.40, macros 1.33, leakage 0.012); IR drop 0.68% VDD and 0.60% VSS; 32,028 logic cells; 2,332,141
um of signal wire, 0 router violations; electrical 0 pins over in every mode and corner; antenna
clean; LVS 25 of 25; the kit's main and density DRC decks 0 markers (extra rules off in the
configuration); gatesim 24 of 24; mutants 27 of 30 and 18 of 20; coverage 96.9% lines and 92.0%
branches.

The project's own checks in the same run (make's final-checks)::

    PASS xcheck_reset: 0 unknown of 3407 output samples, 0 not low in reset, 424 out_clk edges
    PASS scan_shift: 8 of 8 chains shift with their listed length over 1776 cycles, 0 trace problems
    FAIL power_ratio: idle 14.2% (limit 15), partial 48.6% (limit 45) of 24.694133 mW full load,
         standard cells at the typical corner
    PASS current_density: worst 31.0% of the DC limit (Metal5 of VSS at 3641.0, 485.0 um), limit 70%
    VDD: worst drop 0.84% (10.1 mV), VSS: 0.74% (8.9 mV), at 1.25 x full load, target 2%
    PASS gated_share: 4027 of 4199 flops behind a clock gate, 95.9%, target 90%
    PASS chip_report: utilization 58.2%

``make signoff`` therefore exits 2, on the power ratio alone, which stays on the pending list as
the project's own row. ``runs/routed.png`` is run 25's final database (``make routed-image``).

The kit's extra DRC rules
-------------------------

Sign-off's configuration sets ``extra_rules = false``, as sign-off does at a release of over
10,000 cells. To see what the extra rules say, ``signoff run --only drc -j 4`` ran on run 24b's
GDS (the layout of run 25 but for three of the routed round's hold cells) in a clone whose
configuration had ``extra_rules = true``, started at the start of run 25. Sign-off split the
extra rules into six parts of one KLayout process each:

=============================== ========== =================================================
Part                            Markers    Time
=============================== ========== =================================================
main (back, front, wells)       817 back   515 s for the back end; all 817 are ``Pad.fR``
                                0 front    markers of the kit's bond pad against its I/O cell,
                                0 wells    which sign-off notes and does not count (read from
                                           the marker files, no verdict yet)
density                         0          14 min
extra 1, 2, 3, 5                0 each     545 to 811 s
extra 0 (front-end, from NW.a)  --         not finished after 4 h 50 min
extra 4 (latch-up LU.c, LU.c1)  --         not finished after 4 h 50 min
=============================== ========== =================================================

The two unfinished parts were still running when these records were written, so the extra rules
are not signed off; a run of them needs a budget of its own beside ``make signoff``.
