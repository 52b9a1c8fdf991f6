Runs
====

One row per run that decided something. Timing is the slow corner after placement and repair with
ideal clocks, unless the row says otherwise. Records: ``size_window_depth.rst``, ``place.rst``,
``route_trial.rst`` (run 10, extracted parasitics, one corner at a time), ``clock_tree.rst`` (runs
11 and 12), ``route_full.rst`` (run 14), ``second_pass.rst`` (run 15), ``clock_trunk.rst`` (run 16), ``release_run.rst`` (run 18), ``eco_extraction.rst`` (run 19), ``shift_closure.rst`` (runs 20 and 21), ``tree_balance.rst`` (runs 22 and 23), ``eco_closure.rst`` (runs 24, 24b and 25), ``release_1_1.rst`` (run 26), ``release_1_2.rst`` (runs 28 and 29), ``window_eco.rst`` (runs 30 to 32 and the window ECO's trials), ``release_1_3.rst`` (run 33), ``release_1_4.rst`` (runs 34 and 35), ``placement_regions.rst`` (placement trial) and ``fill_trial.rst`` (fill and the kit's density check on the placed chip).

=== ============================ ============ ========= ======== ====== ======== ===== ==============
Run Stage reached                WNS (ns)     TNS (ns)  Hold     GR ovf DRC      Depth Area (core)
=== ============================ ============ ========= ======== ====== ======== ===== ==============
1   placement, stub core         not kept     not kept  not run  --     not run  --    --
2   placement, floorplan check   -5.65 pre-   not kept  not run  --     not run  16    --
    failed (utilization 50.7%)   repair
3-6 placement, ABC buffers out,  -0.60 to     not kept  not run  0      not run  16    --
    timing-driven placer         +0.09
7   placement                    +0.17        0         not run  0      not run  16    3,304 x 914 um
8   placement                    0.00         0         not run  --     not run  8     3,304 x 914 um
9   placement, global route      +0.09        0         not run  0      not run  8     3,270 x 900 um
10  routed trial, stitched       0.00         0         -0.248   0      router 0 8     3,270 x 900 um
    scan, tree, seal ring        (core +1.69)           fast
11  clock tree, no gate clones   -0.573       -5.85     +0.046   --     --       8     3,270 x 900 um
    (one corner at a time)
12  clock tree, coarse gates     -0.148       -0.67     +0.046   --     --       8     3,270 x 900 um
    cloned by band
13  routed rehearsal of run 11   0.00         0         -0.242   0      router 0 8     3,270 x 900 um
    (ECO stopped on script                              fast
    faults, then lost)
14  full pass, ECO, fill, full   -0.639       -1.54     func     0      router 0 8     3,270 x 900 um
    sign-off run (sign-off's                            passes;          DRC not
    figures, func mode)                                 shift            done
                                                        -2.89
15  second full pass: trigger    -0.488       -6.23     func     0      router 0 8     3,270 x 900 um
    wake-up, tester-input                               passes;         kit's
    delays, pad-ring fill, full                         shift           main and
    sign-off run (func mode)                            -2.96           density
                                                                        decks 0
16  clock trunk trials on run    not judged   --        --       --     --       8     3,270 x 900 um
    15's placement (core_clk
    skew 1.53 ns at best,
    against 2.85)
17  placement and clock tree of  -1.59        -6.74     +0.045   --     --       8     3,270 x 900 um
    the RTL with per-unit event  placed;      placed    fast,
    gates (run 15 same stages:   -0.247       -0.247    tree
    -1.65, -7.17; tree -0.610)   tree         tree
18  release run: make signoff    -1.377       -29.58    func     0      router 0 8     3,270 x 900 um
    from a clean checkout of                            passes;         kit's
    6e0aca0, RTL 7026d64, then                          shift           main and
    signoff run --release                               -2.986          density
                                                                        decks 0
19  ECO with SPEF-based          -1.917 (5    -8.28     func     0      router 0 8     3,270 x 900 um
    extraction, shift-mode hold  chain heads;           passes;         kit's
    stage and antenna repair on  core paths             shift           main and
    the global route, on run     -0.24)                 -0.933          density
    18's route (8afa059)                                                decks 0
20  ECO trial on run 18's route  -0.001 (1    -0.001    func     0      not run  8     3,270 x 900 um
    (shift stage of ebaff7e and  endpoint)              -0.059
    b739a6d's routed round);                            fast;
    timing, clocks, electrical                          shift
    and antenna checks only                             -1.105
21  clean-checkout make          0 (func and  0         func     0      router 0 8     3,270 x 900 um
    signoff of 815e233 (RTL      bist met);             passes;         kit's
    d4edd36), falling-edge       shift                  shift           main and
    chain heads, budgeted shift  output                 -0.943          density
    stage, corner-scaled ECO     -0.109                 (chip_id        decks 0
                                                        paths)
22  clean-checkout make          0 (func and  0         func     0      router 0 8     3,270 x 900 um
    signoff of 2f6877c (RTL      bist met,              passes;         kit's
    c4cc5aa, heads without       false path             shift           main and
    latches), sign-off with      after the              -0.509          density
    be3ed0a's constraints        launch                 (lane           decks 0
                                 lockup);               sync, 4
                                 shift met              ends)
23  clean-checkout make          0 (func and  0         func     0      router 0 8     3,270 x 900 um
    signoff of 538241a (tree     bist met);             passes;         kit's
    balance), ECO restarted      shift met              shift           main and
    with b0949ea and 5c31714                            -0.981          density
    routed rounds, be3ed0a's                            (trigger        decks 0
    constraints                                         sync)
24  clean-checkout make          0 (all three 0         func     0      router 0 8     3,270 x 900 um
    signoff of a96c640 (shift    modes met)             -0.023          kit's
    ECO at line_trig and the                            fast (1         main and
    synchronizers, clock leaves                         lane            density
    split, macro input drivers),                        input);         decks 0
    nothing copied in                                   shift
                                                        met
24b routed round of 0870bc2      0 (all three 0         all      0      router 0 8     3,270 x 900 um
    (hold on the routed          modes met)             modes           kit's
    extraction) run once more                           met,            main and
    on run 24's ECO database,                           +0.051          density
    full sign-off --record                              fast            decks 0
25  clean-checkout make          0 (all three 0         all      0      router 0 8     3,270 x 900 um
    signoff of ef58de6, nothing  modes met)             modes           kit's
    copied in; SIGNOFF PASS                             met,            main and
                                                        +0.048          density
                                                        fast            decks 0
26  release run of 1.1: clean-   0 (all three 0         all      0      router 0 8     3,270 x 900 um
    checkout make signoff of     modes met)             modes           kit's
    b2716b4, the same GDS as                            met,            main and
    run 25; SIGNOFF PASS                                +0.048          density
                                                        fast            decks 0
27  clean-checkout make          0 (all three 0         all      0      router 0 8     3,270 x 900 um
    signoff of c967af4 (RTL      modes met)             modes           kit's
    846db3f, 300 um tree                                met,            main and
    stages); SIGNOFF FAIL on                            +0.051          density
    fanout and one clock pin                            fast            decks 0
28  release run of 1.2: clean-   0 (all three 0         all      0      router 0 8     3,270 x 900 um
    checkout make signoff of     modes met)             modes           kit's
    3bf86ab (fanout split, end                          met,            main and
    buffers); SIGNOFF PASS, own                         +0.050          density
    checks pass                                         fast            decks 0
29  clean-checkout make          0 (all three 0         all      0      router 0 8     3,270 x 900 um
    signoff of 9c2f02d (clock                           modes           kit's
    buffers at most buf_8);                             met,            main and
    SIGNOFF FAIL on one clock                           +0.055          density
    pin and one macro output                            fast            decks 0
30  1.2 again from a clean       0 (all three 0         all      0      router 0 8     3,270 x 900 um
    checkout (stages of                                 modes           kit's
    1fdf7c3, make signoff at                            met             main and
    a0573ef): SIGNOFF PASS 29,                                          density
    own checks pass; window ECO                                         decks 0
    on it (see window_eco.rst)
31  window ECO attempt 4 on      0 (all three 0         all      0      router 0 8     3,270 x 900 um
    run 30's build (bac3501):    modes met)             modes           kit's
    setup met; SIGNOFF FAIL on                          met             main 1
    clock fanout, power                                                 (M2.b)
    workload name, one M2.b
31r signoff run --release of     0            0         +0.050   --     0        8     3,270 x 900 um
    1.2 on run 30's build:                              fast
    SIGNOFF PASS, 30 checks
32  window ECO attempt 5 on      0 (all three 0         all      0      router 0 8     3,270 x 900 um
    run 30's build (08a950b):    modes met)             modes           kit's
    ECO sign-off passes every                           met,            main and
    check but the pending row;                          +0.051          density
    after its removal signoff                           fast            decks 0
    run --release: SIGNOFF PASS
    31
33  release run of 1.3: clean-   0 (all three 0         all      0      router 0 8     3,270 x 900 um
    checkout make signoff of     modes met)             modes           kit's
    4d2eff6 (1.2, then the                              met,            main and
    ECO); both configurations                           +0.051          density
    SIGNOFF PASS, with and                              fast            decks 0
    without --release; own
    checks pass; layouts equal
    runs 30 and 32
34  first layout of 1.4: clean-  -0.380       -0.380    -0.004   0      router 0 8     3,270 x 900 um
    checkout make signoff of     (shift                 shift           kit's
    ed9fceb from synthesis;      output at              removal         main and
    SIGNOFF FAIL on two shift    out_frame)             fast            density
    items, all else passes                                              decks 0
35  release run of 1.4: clean-   0 (all three 0         all      0      router 0 8     3,270 x 900 um
    checkout make signoff of     modes met)             modes           kit's
    8576121; SIGNOFF PASS, with                         met,            main and
    and without --release; own                          +0.044          density
    checks pass                                         fast            decks 0
=== ============================ ============ ========= ======== ====== ======== ===== ==============

Hold is judged only after the clock tree. The DRC column is the router's own checker. The kit's
deck runs inside sign-off, and in run 14 it had not finished when the records were written. In
run 15 the kit's main and density decks found no marker; its extra rules were left out. Run 15's
second sign-off run ended SIGNOFF OPEN, every miss on the pending list. Run 17 placed the RTL of
commit ``7026d64`` with the flow of run 15 (utilization 52.8% at floorplan, 54.2% placed, chains
of 524 to 525 flops, 96.0% of flops gated); its WNS and TNS are those of the placement's repair
report with ideal clocks, as for run 15's placement beside it. Its clock tree (``make cts``, the
flow of run 15) gave core_clk 2.23 to 4.55 ns, skew 2.32 ns, and -0.247 ns of slow setup after the
tree's repair, against 2.85 ns and -0.610 ns for run 15's tree (``4_cts_clocks.rpt`` and
``4_cts_timing.rpt``, placement parasitics).

Runs 18 and 19 are judged by sign-off's own figures (func mode, slow corner for WNS and TNS). Run 18
ended SIGNOFF FAIL with 24 checks passing: its record check failed because the recorded figures
were run 15's, and its release run failed on every open item, as a release run must. Run 19 was
recorded (``signoff.csv``) and ended with 24 checks passing and rtl, slack, clocks and electrical
open; its antenna check failed only because the antenna row of the pending list had nothing left
under it, and the row is removed.

Run 20 is the ECO of the new flow on run 18's route, with the chain heads of run 18 (core flops),
judged by ``signoff run --only slack,clocks,electrical,sdc,constrained,exceptions,antenna``. Run 21
is one ``make signoff`` from a clean checkout of ``0c2d41f`` with an empty ``build/``, whose ECO
scripts were brought to ``815e233`` and ``flow/eco_final.tcl`` to ``b739a6d`` before the ECO stage
started (``shift_closure.rst``). It ended SIGNOFF FAIL with 24 checks passing. rtl, slack and
clocks failed partly because pending rows had nothing left under them (rtl registers, func and bist
setup, clock slew; the rows are removed), crossings on six lane-to-core crossings at the new chain
heads, and record because ``signoff.csv`` held run 19's figures.

Run 22 is one ``make signoff`` from a clean checkout of ``2f6877c``, with the functional
constraints of ``be3ed0a`` copied in during its ECO so that sign-off read them
(``tree_balance.rst``). It ended SIGNOFF FAIL with 24 checks passing: crossings and the shift
output setup failed only because their pending rows had nothing left under them, and slack
(shift hold at four lane synchronizer endpoints), clocks (port skew 1.264 ns, one clock pin at
164 ps), antenna (one net), electrical and record stayed open.

Run 23 is one ``make signoff`` from a clean checkout of ``538241a`` with the functional
constraints of ``be3ed0a`` copied in during routing. Its first ECO stopped in the routed round
(RSZ-0074), which lost the ECO's database, and the ECO was run again from the routed stage with
``flow/eco_final.tcl`` of ``5c31714`` (``make signoff -o stale-stages``, so that the copied
constraints did not restart the flow). It ended SIGNOFF FAIL with 25 checks passing: crossings,
the shift output setup and the shift port skew failed only on pending rows with nothing left
under them, and slack (shift hold at the ``line_trig`` and lane time synchronizers), clocks (one
``chip_id`` leaf at 168 ps) and electrical (two macro pins) stayed open.

Run 24 is one ``make signoff`` from a clean checkout of ``a96c640`` with an empty ``build/`` and
nothing copied in while it ran (``eco_closure.rst``). It ended SIGNOFF FAIL with 26 checks
passing: slack on one fast-corner hold endpoint in func and bist (-0.023 ns, ``lane1_data[6]``),
clocks and electrical only on their pending rows with nothing left under them, and record on the
hold figure. Run 24b is the routed round of ``0870bc2`` run once more on run 24's ECO database
(variant ``r24b``), then finish, seal ring, fill and ``signoff run --record`` with the pending list
of the records commit: SIGNOFF PASS with 29 checks passing.

Run 25 is one ``make signoff`` from a clean checkout of ``ef58de6`` with an empty ``build/`` and
nothing copied in while it ran (``eco_closure.rst``), 181 minutes at 7 threads. It ended
**SIGNOFF PASS** with 30 checks passing, record within 2% of run 24b's figures; of the project's
own checks only the power ratio fails (partial load 48.6% against 45%).

Run 26 is the release run of 1.1, one ``make signoff`` from a clean checkout of ``b2716b4``
(``release_1_1.rst``), 179 minutes at 7 threads, followed by ``signoff run --release`` on the same
build. Its GDS is the same layout as run 25's, and every sign-off figure is the same. Run 25's
shift hold was recorded as +0.033 ns; that figure is the removal check at the reset synchronizer,
and the hold in shift is +0.048 ns as in func.

Run 27 is one ``make signoff NUM_CORES=6`` from a clean checkout of ``c967af4``: the RTL of
``846db3f`` (the counter, time reference and merge enables) with the right-sized clock buffers of
trial ct3. It reached the filled, sealed GDS; the flow's view after the routed round is setup
+0.07 ns and hold +0.06 ns on core_clk (``5_eco_final.rpt``), and its clock report gives core_clk
1.43 to 3.73 ns at the slow corner (2.30 ns of skew; run 26: 1.93 to 4.14 ns). ``power_ratio.sh`` on
its final database gives full load 18.54 mW, idle 14.3% and partial load 44.5%, both ratios inside
their limits for the first time, by 0.13 and 0.10 mW, less than the 0.3 mW by which two trees
differ. The check still fails, on its own bar of 95% annotated pins: 93.9% of the pins take their
activity from the SAIF, as in runs 18 and 26, where the ratio failed first. Its sign-off run had
ended SIGNOFF FAIL with 27 checks passing, failing clocks, electrical and record. Equivalence (the new RTL against the routed netlist, 6 of 6), slack (63 of 63,
setup and hold met in every mode and corner), bench, crossings, routing and antenna pass, and two
fail on the right-sized tree: electrical, with 15 of the builder's root buffers
(``clkbuf_0_*``) driving 16 loads against the fanout limit of 8, and clocks, with one clock pin at
192.26 ps against 150 ps (``u_core.clock_enable[1]``, typical corner). Record fails because the
design changed: chip power at full load 23.77 mW against the recorded 30.08 mW, and 510 excepted
endpoints against 506. LVS, DRC, IR, gatesim, mutants and rtl pass.

Run 28 is the release run of 1.2, one ``make signoff NUM_CORES=7 CORES=7 SIGNOFF_ARGS=--record``
from a clean checkout of ``3bf86ab`` (``release_1_2.rst``), 161 minutes, followed by ``signoff run
--release`` on the same build. It adds the fanout split and the buffers at the end of the delay
strings to run 27's design and nests the SAIF names in the power check. Sign-off ended SIGNOFF
PASS with 29 checks (record not applicable, since the run renewed ``signoff.csv``), the release
run SIGNOFF PASS with 30, and every own check passes: idle 14.1% and partial load 44.4% of
18.53 mW. ``make signoff`` exited with status 0.

Run 29 is one ``make signoff NUM_CORES=7 CORES=7 SIGNOFF_ARGS=--record`` from a clean checkout of
``9c2f02d``, run 28's design with clock buffers no larger than ``sg13g2_buf_8`` (trial fo4),
started beside run 28 (``release_1_2.rst``). Chip power at full load fell to 21.01 mW and the own
checks passed (idle 14.1%, partial load 43.9% of 15.66 mW), but sign-off ended SIGNOFF FAIL with
27 checks passing, on one clock pin at 158.64 ps (typical) and one macro output at 66.2 fF. The
flow went back to run 28's buffers in ``d93979b``.


Runs 34 and 35 build release 1.4 from synthesis (``release_1_4.rst``). Run 34, a clean checkout
of ``ed9fceb``, failed sign-off on shift output setup at ``out_frame`` (-0.380 ns) and shift
removal at the core's reset synchronizer (-0.004 ns), which the shift ECO then took on. Run 35, the
release run, is one ``make signoff NUM_CORES=8 CORES=8 SIGNOFF_ARGS=--record`` from a clean
checkout of ``8576121``; it ended SIGNOFF PASS (29 checks), ``signoff run --release`` on its build
SIGNOFF PASS (30 checks), and every own check passes.

Runs 30 to 32 (release 1.2 built again and the ECO's attempts 4 and 5 on it) are recorded in
``window_eco.rst``. Run 33 is the release run of 1.3, one ``make signoff NUM_CORES=7 CORES=7
SIGNOFF_ARGS=--record`` from a clean checkout of ``4d2eff6`` (``release_1_3.rst``), which builds
1.2, makes the functional ECO on its final database and signs off both configurations. Both ended
SIGNOFF PASS, and so did ``signoff run --release`` of each on the same build; every own check
passes on both databases. Its 1.2 layout equals run 30's and its ECO layout run 32's.
