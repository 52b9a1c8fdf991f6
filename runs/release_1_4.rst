Runs 34 and 35: release 1.4
===========================

Release 1.4 is release 1.3's design built from synthesis, with three RTL faults and two flow
faults mended (``doc/release.rst``). Run 34 was its first layout and failed sign-off on two
shift-mode items. Run 35, the release run, is the same flow with the shift ECO's two new steps and
the hand-off's SPEF copied from sign-off.

The directed tests
------------------

Each fault has a test in the bench, written from the specification, that fails on release 1.3's
RTL and passes on 1.4's. 1.3's RTL is that of commit ``c75a90e`` (release 1.3's window fix folded
into ``rtl/``); the runs on it used a scratch copy of that commit with the new ``tb/``,
``tests/cases/README.rst``, ``design.json``, ``Makefile`` and ``.ci/run`` put in, at 4 threads.

================================== ============================== ==============================
Run                                1.3's RTL (``c75a90e``)        1.4's RTL (``d5a1f8e``)
================================== ============================== ==============================
sign-off's bench                   FAIL, 14 of 16: the runs       PASS, 16 of 16
                                   ``resets,then=trigger_reset``
                                   and ``bist,then=bist_clear``
``make lane-reset-depth``          8 of 10 runs fail (depths 24,  10 of 10 pass
                                   22, 20 and 18 at both lane
                                   phases); depth 8 passes
Lane cycles lost after LANE_RESET  h+17 to h+20 / h+17 to h+19 /  none; LOST_EVENTS 0
at depth 24 / 22 / 20 / 18         h+17 to h+18 / h+17;
                                   LOST_EVENTS 8 / 6 / 4 / 2
Core side released after the       36 core cycles (bound 38)      36 (bound 38)
request, depth 24
``trigger_reset``                  9 of 12 rounds read            all 12 read 0
                                   IGNORED_TRIGGERS 1 (one 2)
``bist_clear``: DISCARDED after    3 and 6                        0 and 0
BIST 1 and 2
================================== ============================== ==============================

The bench's own lines, ``make lane-reset-depth`` on 1.3's RTL::

    lane reset at WINDOW_DEPTH 24, COINC_TIME 96: lane 1 served in h+0, h+9 to h+16, h+21 to h+28, not in h+1 to h+8, h+17 to h+20
    lane reset: 105 events sent, EVENTS_LO 81, DISCARDED 64, LOST_EVENTS 8, WINDOW_FULL 0
    lane reset: core side released 36 core cycles after the request, first pop after 36, bound 38
    BENCH FAIL 5 errors, first: lane reset: lane 1's event of lane cycle h+17 counts 0, the rule expects 1

and on 1.4's::

    lane reset at WINDOW_DEPTH 24, COINC_TIME 96: lane 1 served in h+0, h+9 to h+28, not in h+1 to h+8
    lane reset: 105 events sent, EVENTS_LO 89, DISCARDED 68, LOST_EVENTS 0, WINDOW_FULL 0
    lane reset: core side released 36 core cycles after the request, first pop after 36, bound 38
    lane-reset-depth: 0 failed

``trigger_reset`` on 1.3's RTL, then on 1.4's::

    trigger across rst_n, round 3: rst_n low 80 ns, line_trig from 30.0 ns after its fall to 26.0 ns after its rise: IGNORED_TRIGGERS 1, LINE_NUMBER 0; after a trigger LINE_NUMBER 1, IGNORED_TRIGGERS 1
    BENCH FAIL 18 errors, first: trigger across rst_n, round 3: IGNORED_TRIGGERS 1 and LINE_NUMBER 0 after the reset, the rule expects 0 and 0

    trigger across rst_n, round 3: rst_n low 80 ns, line_trig from 30.0 ns after its fall to 26.0 ns after its rise: IGNORED_TRIGGERS 0, LINE_NUMBER 0; after a trigger LINE_NUMBER 1, IGNORED_TRIGGERS 0
    BENCH PASS

``bist_clear`` on 1.3's RTL, then on 1.4's::

    BIST 1 with three events of energy 10 two lane cycles before BIST_START, COINC_TIME 32: BIST_RESULT 0300, DISCARDED 3
    BIST 2 with three events of energy 10 two lane cycles before BIST_START, COINC_TIME 32: BIST_RESULT 0300, DISCARDED 6
    BENCH FAIL 7 errors, first: BIST 1: DISCARDED is 3, the window's entries should have been cleared

    BIST 1 with three events of energy 10 two lane cycles before BIST_START, COINC_TIME 32: BIST_RESULT 0300, DISCARDED 0
    BIST 2 with three events of energy 10 two lane cycles before BIST_START, COINC_TIME 32: BIST_RESULT 0300, DISCARDED 0
    trigger taken with BIST_START: line packet ended at 373645.4 ns, BIST still running at 418134.1 ns (5117 core cycles later), BIST_RESULT 0300

Two of the item's expectations differ from what the runs showed. The rounds of ``trigger_reset``
whose trigger falls 1, 9 and 17.5 ns after ``rst_n`` rises read 0 on 1.3's RTL too, because the
trigger is already low at the core's first sample after its release; 1.3 fails from 26 ns on. The
part of ``bist_clear`` with a trigger taken together with BIST_START passes on 1.3's RTL as well;
it guards the mend, and a scratch copy of 1.4's RTL that also cleared the counter pipeline at
BIST_START failed it (``count word 41 (column 10, bin 0) is 0, the rule expects 5``). A probe, not
kept as a test, found that on 1.4's RTL a trigger that rises 1 to 21 ns after ``rst_n`` rises is
neither accepted nor counted, as one that rose while ``rst_n`` was low: the core cannot tell the
two apart at its first sample. The interface states that boundary (section Line trigger).

Run 34: first layout of 1.4, failed sign-off in shift
-----------------------------------------------------

``make signoff NUM_CORES=8 CORES=8 SIGNOFF_ARGS=--record`` in a clean clone of ``ed9fceb`` (the
RTL mends and the flow mends, before the directed tests) with an empty ``build/``, 11:58 to 14:09
(131 minutes). Synthesis to the filled, sealed GDS took 97 minutes. Sign-off ended::

    FAIL  slack        61 of 63 items passed, 182 s
        fail output_setup/shift/slow_1p08V_125C: -0.37978 ns (at least 0),
          u_core.u_out_tx.launch_low[8]$_DFF_NN0_/Q to out_frame; 1 of 10 endpoints miss
        fail removal/shift/fast_1p32V_m40C: -0.004421 ns (at least 0), rst_n to
          u_core.u_core_rst.u_sync.u_stage1/RESET_B; 2 of 1274 endpoints miss
    SIGNOFF FAIL cordoba_chip (not signed off): 27 passed; failed: slack; not applicable: lock,
      frozen, rebuilt, levels, faults, record

Every other check passed, among them drc (0 markers), lvs (25 of 25), mutants (27 of 30, 19 of
20) and the goals (8 of 8, 0 unmerged neighbors). The lock read N/A because that clone had no
locked limits beside it; run 35's clone has them. The project's own checks all passed: reset
four-state check 0 unknown of 3,407 samples, scan shift 8 of 8 chains, idle 12.8% and partial load
43.4% of 19.541 mW, current density 24.7% of the DC limit, gated share 96.1% (4,289 of 4,461),
utilization 59.3%.

Both misses are in shift. At ``out_frame`` the path is the launch flop (0.35 ns), the
``sg13g2_xor2_1`` that forms the word (0.86 ns, 0.98 ns of slew into 74.7 fF of wire to the
buffer at the pad), that buffer (0.40 ns) and the pad (4.50 ns into 10 pF), launched 3.07 ns after
the falling edge of the shift clock. Release 1.3 had +0.350 ns there. The flow never repairs the
output lane, which it leaves to the one-corner reports, and the xor has no larger size. The
removal miss is at the two stages of the core's reset synchronizer, which rst_n reaches in shift
behind its delay chain while their clock comes late (1.38 ns at the fast corner); 1.3 had
+0.285 ns. The shift ECO session (``flow/eco_shift.tcl``, commit ``4bc71f8``) now puts a short
delay cell at each pin from rst_n under its 0.1 ns margin and, on each output lane port under
0.3 ns of shift setup, gives each stage of the worst path with over 0.3 ns of slew the next drive
strength or a buffer beside it. In run 35 it added six delay cells at the two reset pins (three
rounds) and one ``sg13g2_buf_4`` after the xor.

Run 34 also showed that ``write_spef`` in the hand-off session writes the database's own
extraction: its three hand-off SPEF files were the same but for their date, although sign-off's
files of the corners differ (``*C_UNIT`` 1.12 and 0.88 PF at the slow and fast corners). Commit
``8576121`` copies sign-off's file of each corner into the hand-off instead.

Its output-lane reports now show the lane from the tree on (``flow/lane_report.tcl`` on the
functional constraints): ``out_clk`` setup +1.99 ns after the tree, +3.27 ns at the end (slow
corner, flow extraction), and hold +3.75 ns at the end (fast corner).

Run 35: the release run
-----------------------

``make signoff NUM_CORES=8 CORES=8 SIGNOFF_ARGS=--record`` in a clean clone of commit ``8576121``
with an empty ``build/`` (linked to a fresh folder), nothing copied in while it ran, 14:12 to
15:53 (101 minutes), exit status 0. The flow reached the filled, sealed GDS at about 15:28.
Up to the shift ECO it repeats run 34 exactly (the same 184 shift delay cells in seven rounds, the
same two launch leaves split); the shift ECO then reported::

    [INFO FLW-0973] Shift ECO: delay cells at reset pins short of removal: 6.
    [INFO FLW-0974] Shift ECO: output lane cell _60497_ (sg13g2_xor2_1) buffered.
    [INFO FLW-0975] Shift ECO: output lane changes: 1.

Its removal at the reset pins went from -0.04 to +0.14 ns (flow extraction, fast corner). The
same two steps on run 34's routed database, with the ECO stages at 4 threads in a copy of that
build, had given shift output setup +0.291 ns and shift removal +0.193 ns in ``signoff run --only
slack`` (63 of 63 items) before run 35 was started.

Sign-off, the tool's own lines (slowest items)::

    PASS  slack        63 of 63 items passed, 124 s
    PASS  ir           2 of 2 items passed, 387 s
    PASS  mutants      2 of 2 items passed, 642 s
    PASS  lvs          25 of 25 items passed, 707 s
    PASS  rtl          7 of 7 items passed, 720 s
    PASS  drc          3 of 3 items passed, 899 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cordoba_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run --release -D variant=base -j 6`` on the same build, into its own folder, started
once the make run's sign-off had written its record (15:49)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        63 of 63 items passed, 158 s
    PASS  lvs          25 of 25 items passed, 622 s
    PASS  drc          3 of 3 items passed, 812 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cordoba_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

It ended at 16:03 (14 minutes).

The project's own checks in the same make run::

    PASS xcheck_reset: 0 unknown of 3407 output samples, 0 not low in reset, 424 out_clk edges, 1 packet of 258 words
    PASS scan_shift: 8 of 8 chains shift with their listed length over 1875 cycles, 0 trace problems
    PASS power_ratio: idle 12.7% (limit 15), partial 43.4% (limit 45) of 19.541687 mW full load, standard cells at the typical corner
    PASS current_density: worst 24.7% of the DC limit (Metal5 of VSS at 3641.0, 485.0 um), limit 70%
    VDD: 337484 pins, worst drop 0.68% (8.2 mV) at 2030.9, 1031.9 um, target 2%
    VSS: 337476 pins, worst drop 0.61% (7.3 mV) at 1981.2, 1027.8 um, target 2%
    PASS gated_share: 4289 of 4461 flops behind a clock gate, 96.1%, target 90%
    PASS chip_report: utilization 59.3%, core_clk insertion 1.453 to 2.865 ns, skew 1.413 ns over 3891 sinks (14 macro pins), slow corner, parasitics estimated from placement

Idle power is 2.482 mW and partial load 8.474 mW, so the ratios keep 0.45 and 0.32 mW to their
limits (1.3: 0.29 and 0.19 mW). ``make gate-enables`` on the run's sign-off reports
(``runs/gate_enables.rst``): coarse gates and band clones at least +4.606 ns, the macro ports'
gates +2.216 ns, synthesis's gates +0.200 ns (func, slow corner, at a window gate whose enable
comes from ``u_coinc_window.event_valid``).

The hand-off's SPEF files are byte for byte sign-off's files of their corners (``md5sum`` of
``build/handoff/cordoba_chip_CORNER.spef`` against ``build/signoff/full/parasitics/*.spef``), and
the timing models differ by corner (an input pin's capacitance 0.2440 pF slow, 0.2399 pF fast).

The output-lane reports of every stage now show the lane (``out_clk`` group, worst endpoint):

============ ============================= =============================
Stage        Setup, slow corner            Hold, fast corner
============ ============================= =============================
``4_`` tree  +1.99 ns at ``out_data[7]``   +3.68 ns at ``out_frame``
``5_`` route +3.37 ns at ``out_data[7]``   +3.71 ns at ``out_frame``
``6_`` final +3.27 ns at ``out_data[5]``   +3.77 ns at ``out_frame``
============ ============================= =============================

These use the flow's one extraction and no OCV; sign-off's figures for the same lane are in the
integration notes (+1.873 ns setup at the slow corner, +3.649 ns hold at the fast one).

Before and after
----------------

============================================ =============== =============== ===============
Figure                                       Run 33 (1.3)    Run 34          Run 35 (1.4)
============================================ =============== =============== ===============
Sign-off                                     SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF PASS
Shift output setup at ``out_frame`` (slow)   +0.350 ns       -0.380 ns       +0.291 ns
Shift removal, reset synchronizer (fast)     +0.285 ns       -0.004 ns       +0.193 ns
Hold slow / typical / fast                   +0.141 / +0.077 +0.120 / +0.064 +0.133 / +0.082
                                             / +0.051 ns     / +0.044 ns     / +0.044 ns
Logic cells, registers                       34,502, 4,459   34,611, 4,461   34,611, 4,461
Chip power at full load                      24.90 mW        24.78 mW        24.78 mW
Idle, partial load                           13.5%, 44.0%    12.8%, 43.4%    12.7%, 43.4%
core_clk insertion, slow corner              1.42 to 3.80 ns 1.41 to 3.59 ns 1.40 to 3.57 ns
Current density at 1.25 x                    25.3%           24.7%           24.7%
============================================ =============== =============== ===============

The kit's extra DRC rules
-------------------------

Sign-off leaves them out (``extra_rules = false``). A scratch configuration with them switched on
(not committed), ``signoff run --only drc -D variant=base -j 4`` with its own ``--out``, on run 35's
filled GDS from 16:04: parts 1, 2 and 3 ended with 0 markers at 16:14 to 16:23, part 5 with 0 at
16:28, the wells and front-end parts of the main deck with 0, its back end with the 817 pad-frame
markers that sign-off does not count, and density with 0. Parts 0 and 4 (front-end rules from NW.a
on, and the latch-up rules) were still running when the run was stopped at 16:37.

What failed or was not run
--------------------------

Run 34 failed sign-off on the two shift items above and is not a release. The kit's extra DRC
parts 0 and 4 were not run to the end on either layout. The new tests ran at the RTL in the bench and, in sign-off's gatesim, on
the synthesized and final netlists (24 of 24 runs); ``make lane-reset-depth`` runs at the RTL
only, since the chip is laid out at ``WINDOW_DEPTH`` 8.
