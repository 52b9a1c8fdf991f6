Releases
========

Release 1.4
-----------

Status
~~~~~~

Release 1.4 is **signed off**, and it is the current release. Its release run (run 35,
``runs/release_1_4.rst``) is one ``make signoff`` at 8 threads with ``SIGNOFF_ARGS=--record`` from
a clean checkout of ``8576121`` with an empty ``build/``, nothing copied in: it built the chip from
synthesis to the filled, sealed GDS, ran sign-off, wrote the hand-off views from sign-off's
extraction of each corner and ran the project's own checks, in 101 minutes, and exited with
status 0. Sign-off ended SIGNOFF PASS with 29 checks (record not applicable, since the run wrote
the recorded figures), and ``signoff run --release`` on the same build ended SIGNOFF PASS with 30 checks, record 21 of 21 included. Every one of the
project's own checks passes, and ``signoff/pending`` is empty.

What 1.4 contains
~~~~~~~~~~~~~~~~~

- Release 1.3's design, built from synthesis: the coincidence window's ``WINDOW_DEPTH`` + 5 = 13
  entries and the unmasked ``fifo_pending`` are now in ``rtl/``, and 1.3's model, bench and cases
  in ``model/``, ``tb/`` and ``tests/cases/``. The functional ECO of ``eco/`` is not used; its
  scripts, patches and configuration stay in the tree and run at commit ``d2a64eb``.
- Three RTL mends. The lane FIFO has sixteen entries above ``WINDOW_DEPTH`` 8, so that after a
  LANE_RESET every lane word from the 16th lane cycle on is served at every legal depth, and the
  core side is released within ``WINDOW_DEPTH`` + 14 core cycles of the request (22 in the chip,
  which keeps eight entries). The trigger's edge detect waits until its synchronizer and
  retiming register hold samples taken after the release of ``rst_n``, so a trigger held high
  across the reset is no longer counted in IGNORED_TRIGGERS. BIST_START clears the merge, the
  window and the binner, so hits in the window no longer reach DISCARDED or the open buffer during
  the test, while a trigger taken with the command still has its line processed and sent.
- Three directed tests in the bench (``lane_reset``, ``trigger_reset``, ``bist_clear``) and
  ``make lane-reset-depth``, each failing on 1.3's RTL and passing on 1.4's
  (``runs/release_1_4.rst``).
- Two flow mends. The output-lane reports of every stage read the functional constraints and show
  the lane's paths from the tree on, and the hand-off's SPEF and timing model of each corner come
  from sign-off's extraction of that corner.
- Commit ``8576121``. The commits after it change records and documents only.
- The hand-off views in ``build/handoff/``: the filled GDS with seal ring, the abstract LEF,
  Liberty and SPEF at the slow, typical and fast corners from sign-off's extraction of each, the
  final netlist, the SDC of each mode, the three workloads' power reports with activity and SRAM
  select counts, and the IR and current-density maps (``doc/integration.rst``). Ports, pins, pin
  order and outline are those of the earlier releases.

What was run
~~~~~~~~~~~~

========================================= ====================================================
Run                                       Result
========================================= ====================================================
``make signoff`` from a clean checkout of SIGNOFF PASS, 29 checks; exit status 0
``8576121``, empty ``build/``, 8 threads
(run 35, 101 minutes)
``signoff run --release`` on that build   SIGNOFF PASS, 30 checks, record 21 of 21 (14 minutes)
Own checks on the final database          reset four-state check (0 unknown of 3,407), scan
                                          shift (8 chains of 557 to 558 flops), power ratio
                                          (idle 12.7%, partial load 43.4% of 19.54 mW),
                                          gated share 96.1%, utilization 59.3%, current
                                          density 24.7% and IR maps (0.68% and 0.61% at
                                          1.25 x) pass
The directed tests on 1.3's and 1.4's     fail on 1.3's RTL (``c75a90e``) and pass on 1.4's
RTL                                       (``runs/release_1_4.rst``)
``make mutant-proofs``                    5 of 5 as expected (mutants 25 and 103)
Run 34, the first layout (``ed9fceb``)    SIGNOFF FAIL on shift output setup at ``out_frame``
                                          (-0.380 ns) and shift removal at the core's reset
                                          synchronizer (-0.004 ns); mended in the shift ECO
Clean-checkout CI                         see the README
========================================= ====================================================

The kit's extra DRC rules, with a scratch configuration (``-j 4``, its own ``--out``) on run 35's
filled GDS: parts 1, 2, 3 and 5 0 markers, the main deck only the 817 pad-frame markers that
sign-off does not count, density 0; parts 0 and 4 unfinished when stopped (``runs/release_1_4.rst``).

Not run: the kit's extra DRC parts 0 and 4 to the end, and any check on silicon.

What sign-off leaves out
~~~~~~~~~~~~~~~~~~~~~~~~

As for 1.2 (below): glitch power, the pads' own current in the IR analysis, the insides of the
macros and I/O cells in LVS and DRC, the kit's extra DRC rules, and four compare points of the RTL
comparison that rest on 20,000 random cycles.

Before and after
~~~~~~~~~~~~~~~~

========================================= ======================== ========================
Figure                                    1.3 (run 33, the ECO)    1.4 (run 35)
========================================= ======================== ========================
Logic cells, registers                    34,502, 4,459            34,611, 4,461
Chip power at full load                   24.90 mW                 24.78 mW
Idle, partial load (of full load)         13.5%, 44.0% of 19.64 mW 12.7%, 43.4% of 19.54 mW
Hold slow / typical / fast                +0.141 / +0.077 /        +0.133 / +0.082 /
                                          +0.051 ns                +0.044 ns
Shift output setup at ``out_frame``       +0.350 ns                +0.291 ns
core_clk insertion (skew)                 1.42 to 3.80 ns (2.38)   1.40 to 3.57 ns (2.18)
Signal wire                               2,525,182 um             2,518,522 um
Lane words lost after LANE_RESET at       4 lane cycles,           none
``WINDOW_DEPTH`` 24 (core alone)          LOST_EVENTS 8
========================================= ======================== ========================

Open items
~~~~~~~~~~

- Clock skew and insertion targets (0.5 ns, 2.5 ns at the slow corner): core_clk 1.40 to 3.57 ns
  (2.18 ns of skew). Sign-off's clock checks pass.
- Power margins: idle passes by 0.45 mW and partial load by 0.32 mW, just over the 0.3 mW by which
  two trees of one design have differed.
- Mutant survivors 22, 25, 30 and 103 (25 and 103 proved), and the kit's extra DRC parts 0 and 4,
  unfinished on this GDS.

Release 1.3
-----------

Status
~~~~~~

Release 1.3 is **signed off**. Its release run (run 33,
``runs/release_1_3.rst``) is one ``make signoff`` at 7 threads with ``SIGNOFF_ARGS=--record`` from
a clean checkout of ``4d2eff6`` with an empty ``build/``, nothing copied in: it built release 1.2
from synthesis to its filled GDS and hand-off views, signed it off, made the functional ECO on
its final database, and signed off the ECO's configuration (``signoff/cordoba_chip_eco.toml``).
Both sign-off runs ended SIGNOFF PASS (1.2: 29 checks; the ECO: 30 checks, record not
applicable in both, since the run wrote the recorded figures), and ``signoff run --release`` on
the same build ended SIGNOFF PASS for both (1.2: 30 checks; the ECO: 31 checks, record
included). Every one of the project's own checks passes on both databases, and
``signoff/pending`` is empty. ``make signoff`` exited with status 0.

What 1.3 contains
~~~~~~~~~~~~~~~~~

- Release 1.2's design with the fix of review row S2: the coincidence window holds
  ``WINDOW_DEPTH`` + 5 = 13 entries, so that no traffic within the interface fills it, and
  ``fifo_pending`` is no longer masked by the lane FIFO's clear (review row W3). COINC_TIME's
  limit stays 32 and CONFIG_INFO still reports ``WINDOW_DEPTH`` 8. WINDOW_FULL stays as a status
  count that no legal input reaches (``doc/interface.rst``, Coincidence window).
- The fix is a functional ECO on 1.2's routed database: the RTL, model and bench patches of
  ``eco/`` applied to a copy under ``build/``, the window's new logic found by its registers'
  names and swapped in at the window's boundary nets, placed beside the window's data flow,
  repaired, routed, filled and sealed again (``doc/flow.rst``, section Functional ECO;
  ``runs/window_eco.rst``). ``rtl/``, ``tb/``, ``tests/cases/``, ``model/``, ``constraints/`` and
  the flow of 1.2 are unchanged, so ``make`` still rebuilds 1.2.
- Commit ``4d2eff6``; the ECO's layout is that of commit ``08a950b`` (run 32), which run 33
  repeats exactly (KLayout's layout comparison of the filled GDS).
- The hand-off views of the ECO's database in ``build/handoff_eco/``: the filled GDS with seal ring,
  the abstract LEF, Liberty at the slow, typical and fast corners, the final netlist, the flow's one
  extraction under each corner's SPEF name, the SDC of each mode, the three workloads' power reports
  with activity and SRAM select counts, and the IR and current-density maps
  (``doc/integration.rst``). Ports, pins, pin order and outline are those of 1.2 (sign-off's frozen
  check).

What was run
~~~~~~~~~~~~

========================================= ====================================================
Run                                       Result
========================================= ====================================================
``make signoff`` from a clean checkout of 1.2: SIGNOFF PASS, 29 checks; the ECO: SIGNOFF
``4d2eff6``, empty ``build/``, 7 threads  PASS, 30 checks; exit status 0
(run 33, 317 minutes)
``signoff run --release`` of both         1.2: SIGNOFF PASS, 30 checks, record 20 of 20
configurations on that build              (36 minutes); the ECO: SIGNOFF PASS, 31
                                          checks, record 21 of 21 (38 minutes); both
                                          note the extra DRC rules as not run
Own checks on the ECO's database          reset four-state check, scan shift (8 chains of 557
                                          to 558 flops), power ratio (idle 13.5%, partial
                                          load 44.0% of 19.64 mW), gated share 96.1%,
                                          utilization 59.7%, current density 25.3% and IR
                                          maps (0.72% and 0.63% at 1.25 x) pass
Own checks on 1.2's database              as in run 28 (idle 14.1%, partial load 44.4% of
                                          18.53 mW, current density 23.7%)
Window loop (``make window-loop``)        slow / typical / fast: 1.2 +0.122 / +3.476 /
                                          +5.371 ns, the ECO +1.087 / +4.000 / +5.628 ns
The ECO's bench, mutants and proof        bench 12 of 12 runs, ``bench_unmerged_neighbors``
                                          0; mutants 27 of 30 and 18 of 20; survivor 102
                                          proved (``make eco-mutant-proofs``)
The bench patch on 1.2's RTL              fails in ``test=coinc`` and ``test=errors`` only,
(``make eco-bench-unfixed``)              149 neighbor pairs unmerged
Clean-checkout CI                         see the README
========================================= ====================================================

The kit's extra DRC rules, with a scratch copy of the ECO's configuration (``-j 4``, its own
``--out``) on the same layout: parts 1, 2, 3 and 5 0 markers, the main deck only the 817 pad-frame
markers that sign-off does not count, density 0; parts 0 and 4 unfinished (``runs/release_1_3.rst``).

Not run: the kit's extra DRC parts 0 and 4 to the end, and any check on silicon.

What sign-off leaves out
~~~~~~~~~~~~~~~~~~~~~~~~

As for 1.2 (below), and on the ECO's configuration: the frozen check keeps no placement, since the
synthesis numbers every swapped cell anew and the configuration cannot name them in ``except``;
its figures (8,872 cells added, 4,857 removed, 187 resized, 2,661 moved, 32,508 nets rerouted)
show how much changed.

Before and after
~~~~~~~~~~~~~~~~

The table of ``runs/window_eco.rst`` (runs 30 and 32) holds for run 33's databases, which are the
same layouts: 34,502 logic cells and 4,459 registers (1.2: 32,244 and 4,259), chip power at full
load 24.90 mW (23.81), idle 13.5% and partial load 44.0% of 19.64 mW (14.1% and 44.4% of
18.53 mW), hold +0.141 / +0.077 / +0.051 ns (+0.173 / +0.081 / +0.050), the review's case 0
neighbors unmerged (149).

Open items
~~~~~~~~~~

- Power margins: idle passes by 0.29 mW and partial load by 0.19 mW, under the 0.3 mW by which two
  trees of one design have differed.
- Clock skew and insertion targets (0.5 ns, 2.5 ns at the slow corner): core_clk 1.42 to 3.80 ns
  (2.38 ns of skew). Sign-off's clock checks pass.
- Mutant survivors (1.2's five, with the ECO's survivor 102 proved in its place) and the kit's
  extra DRC rules, as in 1.2.

Release 1.2
-----------

Status
~~~~~~

Release 1.2 is **signed off**: its release run, one ``make signoff`` from a clean checkout with an
empty ``build/`` (run 28), ended SIGNOFF PASS with 29 checks (record not applicable, since the run
renewed the recorded figures with ``--record``), and ``signoff run --release`` on the same build
ended SIGNOFF PASS with 30 checks, record 20 of 20 included. Every one of the project's own checks
passes on it, the power ratio for the first time: idle 14.1% and partial load 44.4% of 18.53 mW.
``signoff/pending`` is empty. The project's clock skew and insertion targets are still missed, and
the power ratios pass by less than the 0.3 mW by which two trees of one design differ (below).

What 1.2 contains
~~~~~~~~~~~~~~~~~

- Commit ``3bf86ab``: the RTL of commit ``846db3f`` (counter stages per macro, time reference
  stages on change, merge gate without ``ev_valid``), the flow's tree with 300 um stages, the
  fanout split and the buffer at the end of each delay string, the power check that nests the
  kept blocks' SAIF names, and the testbench and cases of 1.1, locked and unchanged. The commits
  after it change records, documents and the enable table (``make gate-enables``), and
  ``9c2f02d`` with its revert ``d93979b`` leaves the flow as it was in ``3bf86ab``.
- The hand-off views of run 28 in ``build/handoff/``: the filled GDS with seal ring, the abstract
  LEF, Liberty at the slow, typical and fast corners, the final netlist, the flow's one extraction
  under each corner's SPEF name, the SDC of each mode, the three workloads' power reports with
  activity and SRAM select counts (``power/``), and the IR and current-density maps (``maps/``).
  ``doc/integration.rst`` describes them.

What was run
~~~~~~~~~~~~

========================================= ====================================================
Run                                       Result
========================================= ====================================================
``make signoff`` at 7 threads with        SIGNOFF PASS, 29 checks pass (frozen, rebuilt,
``SIGNOFF_ARGS=--record`` from a clean    levels, faults, record not applicable); exit status
checkout of ``3bf86ab``, empty            0 (``runs/release_1_2.rst``)
``build/`` (run 28, 161 minutes)
``signoff run --release`` on that build   SIGNOFF PASS, 30 checks pass, record 20 of 20;
(25 minutes)                              it notes the extra DRC rules as not run
Own checks on that build                  reset four-state check, scan shift (8 chains), power
                                          ratio (idle 14.1%, partial load 44.4% of 18.53 mW),
                                          gated share 96.0%, utilization 57.9%, current
                                          density 23.7% and IR maps (0.69% and 0.61% at
                                          1.25 x) pass
Clean-checkout CI                         see the README
========================================= ====================================================

One ``signoff run --only drc`` with the kit's extra rules switched on (a scratch copy of the
configuration, ``-j 4``, its own ``--out``) started at 08:19 on the 1.2 GDS: extra parts 1, 2, 3 and
5 found 0 markers (08:37 to 09:00), the main deck only the 817 pad-frame markers that sign-off does
not count, and density 0. Parts 0 and 4 had not finished when the records were written (09:18),
as on 1.1's layout after 5 h 05 min.

Not run: the kit's extra DRC parts 0 and 4 to the end, and any check on silicon.

What sign-off leaves out
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's notes on run 28 are those of 1.1 (below), with 4 of 15,068 compare points of the RTL
comparison on random cycles (``u_cfg_regs.queue_address[0..3][10]``).

Open items
~~~~~~~~~~

- Power margins: idle passes by 0.17 mW and partial load by 0.12 mW, under the 0.3 mW by which
  two trees of one design have differed, so the ratios hold for this layout and not for any tree
  that the flow might build from other inputs.
- Clock skew and insertion targets (0.5 ns, 2.5 ns at the slow corner): core_clk 1.41 to 3.74 ns
  (2.32 ns of skew). The designed distribution of ``flow/clock_distribution.tcl`` met 0.400 ns of
  skew at the tree stage (latest pin 3.13 ns), but missed both power ratios there (idle 15.4%,
  partial load 46.4%, trial cd21). Sign-off's clock checks pass.
- The smaller clock buffers of trial fo4, which take 2.9 mW off full load, failed sign-off on one
  clock pin and one macro output when laid out (run 29, ``runs/release_1_2.rst``).
- Mutant survivors, review row S2 and the kit's extra DRC rules, as in 1.1.

Release 1.1
-----------

Status
~~~~~~

Release 1.1 is **signed off**: its release run, one ``make signoff`` from a clean checkout with an
empty ``build/`` (run 26), ended SIGNOFF PASS with 30 checks, and ``signoff run --release`` on the
same build ended SIGNOFF PASS with 30 checks as well. The project's own power check misses partial load (48.6% of
full load against 45%), which is the one row of ``signoff/pending``, and the project's clock skew
and insertion targets are missed; both are listed below.

What 1.1 contains
~~~~~~~~~~~~~~~~~

- Commit ``b2716b4``: the RTL of commit ``c4cc5aa``, the flow of ``ef58de6`` (the same layout as
  run 25), the testbench and its cases, now locked beside the limits and unchanged, the mutant
  proofs, the constraints of the three modes, the project's own checks and the sign-off
  configuration.
- The hand-off views of run 26 in ``build/handoff/``: the filled GDS with seal ring, the abstract
  LEF, Liberty at the slow, typical and fast corners, the final netlist, the flow's one extraction
  under each corner's SPEF name, the SDC of each mode, the three workloads' power reports with
  activity and SRAM select counts (``power/``), and the IR and current-density maps (``maps/``).
  ``doc/integration.rst`` describes them.

What was run
~~~~~~~~~~~~

========================================= ====================================================
Run                                       Result
========================================= ====================================================
``make signoff NUM_CORES=7 CORES=7`` from SIGNOFF PASS, 30 checks pass (frozen, rebuilt, levels,
a clean checkout of ``b2716b4``, empty     faults not applicable); record 20 of 20 within 2%
``build/`` (run 26, 179 minutes)          of runs/signoff.csv; the GDS is the same layout
                                          as run 25's (``runs/release_1_1.rst``)
``signoff run --release`` on that build   SIGNOFF PASS, 30 checks pass, the same items;
(26 minutes)                              it notes the extra DRC rules as not run
Own checks on that build                  reset four-state check, scan shift (8 chains), gated
                                          share 95.9%, utilization 58.2%, current density
                                          31.0% and IR maps (0.84% and 0.74% at 1.25 x) pass;
                                          the power check fails (partial load 48.6%, idle
                                          14.2% of 24.69 mW)
``signoff run --only drc`` with the kit's  extra parts 1, 2, 3 and 5: 0 markers; parts 0 and 4
extra rules, on run 25's GDS (the same    unfinished after 5 h 05 min
layout)
Clean-checkout CI of the commits after    see the README (CI of each commit)
1.1
========================================= ====================================================

Not run: the kit's extra DRC rules to the end (parts 0 and 4), and any check on silicon.

What sign-off leaves out
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's own notes on run 26 name what its checks did not cover:

- The RTL comparison is not a full proof: 4 of 14,888 compare points rest on 20,000 random cycles
  (``u_cfg_regs.queue_address[0..3][10]``), and it compares with ``scan_en`` and ``test_mode`` at 0.
- Power comes from an activity run without cell delays, so glitch power is left out.
- The IR analysis leaves out the pads' own current, and treats the supplies as ideal at the pads;
  IOVDD and IOVSS are not analysed.
- LVS and DRC treat the SRAM macros, the bond pads, the I/O cells, corners and fillers as black
  boxes, not checked inside. The DRC does not count 817 pad-frame markers inside them, where a bond
  pad meets its I/O cell.
- The ten output pads' load (10 pF on the board) is held to their delay tables' range and their
  slew is not judged; the inputs of the output pads and the bond pads have no antenna gate area in
  the LEF and are not checked for antennas.

Open items
~~~~~~~~~~

- Partial-load power: 48.6% of full load against 45% (run 26; runs 25 and 24b the same). Three
  changes were tried before 1.1 (``runs/power_workloads.rst``). The clock network is 12.75 of
  30.08 mW at full load.
- Clock skew and insertion targets (0.5 ns, 2.5 ns at the slow corner): core_clk reaches its
  register and macro pins between 1.93 and 4.14 ns (2.21 ns of skew). Sign-off's own clock checks
  (slew, port skew) pass.
- The kit's extra DRC rules: sign-off leaves them out (``extra_rules = false``). Parts 1, 2, 3 and
  5 found 0 markers; parts 0 (front-end rules from NW.a) and 4 (latch-up, LU.c and LU.c1) did not
  finish.
- Five mutant survivors (22, 25, 28, 106, 108), within the bars (27 of 30, 18 of 20). Mutants 25
  and 106 are proved to change no output of their unit (``make mutant-proofs``), 22, 28 and 108
  rest on written arguments (``runs/mutant_survivors.rst``).
- Review row S2: with COINC_TIME at its limit and unmerged hits in every lane cycle, the window
  must force out an entry that a later neighbor would have merged with. WINDOW_FULL counts each such
  eviction; the fix (four entries beyond the depth, or a lower COINC_TIME limit) is not made.

Release 1.0
-----------

Status
~~~~~~

Release 1.0 is **not signed off**. Its release run (``signoff run --release``) ends SIGNOFF FAIL,
as it must while items stay open: every open item fails under the release bars.

What 1.0 contains
~~~~~~~~~~~~~~~~~

- Commit ``6e0aca0``: the specification and interface (``doc/``), the reference model, the RTL of
  commit ``7026d64`` (frozen, with the changes listed in the specification's section RTL freeze),
  the testbench and its cases, the constraints of the ``func``, ``shift`` and ``bist`` modes, the
  flow from synthesis to the filled, sealed GDS, the project's own checks and the sign-off
  configuration.
- The hand-off views that ``make signoff`` builds in ``build/handoff/``: the filled GDS with seal
  ring, the abstract LEF, Liberty at the slow, typical and fast corners (each written in a session
  of its own), the final netlist, the flow's one extraction under each corner's SPEF name, the SDC
  of each mode, the power reports of the three workloads with their activity files and SRAM select
  counts (``power/``), and the IR and current-density maps (``maps/``). ``doc/integration.rst``
  describes them.

What was run
~~~~~~~~~~~~

========================================= ====================================================
Run                                       Result
========================================= ====================================================
``make signoff`` from a clean checkout of SIGNOFF FAIL, 24 checks pass; record failed (the
``6e0aca0``, empty ``build/``, 8 threads  recorded figures were run 15's); rtl, antenna, slack,
(run 18, 199 minutes)                     clocks and electrical open (``runs/release_run.rst``)
``signoff run --release`` on that build   SIGNOFF FAIL: rtl, antenna, slack, clocks,
                                          electrical and record fail; 24 checks pass
Own checks on that build                  reset four-state check, scan shift (8 chains),
                                          current density (30.0%) and IR maps (0.83% and
                                          0.72% at 1.25 x) pass; the power check fails
                                          (partial load 50.7%, limit 45%); gated share 96.0%
                                          and utilization 58.1% were run by hand, since make
                                          stops that target after the power check's miss
ECO of commit ``8afa059`` on run 18's     24 checks pass; functional setup -1.917 ns at five
route, then a full sign-off run with      chain heads (core paths -0.24 ns), shift hold
``--record`` (run 19)                     -0.933 ns, antenna clean
                                          (``runs/eco_extraction.rst``)
Clean-checkout CI of ``b610cde``          9 of 9 steps pass (model, mutants, coverage,
                                          placement, floorplan check, global route, reset
                                          check, gated share, early sign-off)
========================================= ====================================================

Not run: the kit's extra DRC rules (left out, as the sign-off configuration says), a
clean-checkout ``make signoff`` of the commits after ``6e0aca0`` (run 19's ECO was run on run
18's routed stage in a build folder), and the hand-off views of run 19's database.

Open items
~~~~~~~~~~

These were the rows of ``signoff/pending`` at 1.0, with their figures from run 19 unless they say
otherwise. Run 21, a clean-checkout ``make signoff`` after 1.0 (``runs/shift_closure.rst``), closed
the functional and BIST setup, the clock-pin slew, the slew of the diode-loaded net, the scan_en
delay cell's load and the RTL register matching; the current list is in the README and in ``signoff/pending``.

- Functional and BIST setup: -1.917 ns at five chain heads' SCD pins, whose shift-mode delay cells
  exceed the lane-to-core bound, and -0.24 ns at nine core paths.
- Shift mode: hold -0.933 ns at the lanes' functional D pins, output setup -0.197 ns at
  ``out_frame``, core_clk port skew 1.395 ns against 1.2 ns.
- Clocks: skew and insertion targets missed (run 16's trials not in the flow); clock-pin slew
  164.1 ps against 150 ps at one out_tx launch flop.
- Electrical: one net with routing-stage diodes on an ``sg13g2_inv_1`` (3.06 ns slew), macro outputs
  up to 77.6 fF against 64 fF, the last ``scan_en`` delay cell at 377.5 fF in shift.
- Partial-load power: 50.7% of full load against 45% (run 18).
- RTL register matching: 115 window registers named differently by synthesis.
- Placement by data flow (review row S11) was not attempted.
