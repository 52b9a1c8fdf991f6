Runs 20 and 21: chain heads, the shift stage's functional room and a clean-checkout run
=======================================================================================

Diagnosis
---------

Run 19 left four classes open, each read from sign-off's reports and from OpenSTA sessions on its
database with sign-off's SPEF:

- Six of the eight chains started on core flops. The tester may change a scan input at the clock
  edge (0 ns of hold at the pin), while core_clk reaches those flops about 3 ns after its pad, so
  their SCD pins missed shift hold by up to 2.99 ns (run 18). The SCD pins also keep the
  lane-to-core bound of one core period in func and bist, since the library's SCD checks do not
  depend on SCE, and that bound left them 3.08 ns at the slow corner. The delay that hold needs
  and the room that the bound leaves overlap by less than the late and early derates take, so no
  delay cell can serve both. A false path on those pins in func and bist was tried in a scratch
  copy of the constraints: sign-off's ``constrained`` check fails it (``lane_clk to core_clk: no
  bound on the paths to ...SCD``), as a crossing must keep its bound.
- The shift stage put delay cells only on chain heads and chip_id's register pins, and the lanes'
  own D pins missed hold by 0.93 ns. Their functional room was 3.9 ns at the slow corner (not
  "little", as the pending row had it).
- The ECO timed both corners at nominal capacitance, while sign-off reads the slow corner at 1.12
  times and the fast corner at 0.88 times (the C_UNIT of its SPEF files).
- The electrical misses came from three places: an ``sg13g2_inv_1`` of the ``test_mode`` tree
  drove 0.48 pF (3.06 ns of slew) but the resizer sees no slew on a net that case analysis holds
  constant; the scan_en delay chain's dont_touch last cell drove 377.5 fF in shift; macro outputs
  at 77.6 fF where the global route's estimate had them under 64 fF.

Fix
---

- ``flow/scan_stitch.tcl`` (commit ``0c2d41f``): every chain starts on the falling-edge lane flop
  nearest its scan input pad, which samples half a period after the tester's edge and is timed
  within ``lane_clk`` in func. Twelve lockup latches, chains of 524 and 525 flops.
- ``flow/eco_budget.tcl`` (new) times the functional constraints alone and writes the functional
  setup room of every register pin that the lanes and chip_id reach, and of each first pin after
  their pads. ``flow/eco_shift.tcl`` puts delay cells at every tester-input pin that misses shift
  hold, charges each cell against that room, and where a register pin has none left puts the cell
  on the path's branch from the pad instead (``18dd3a2``).
- The same stage delays the lane flops' test clock (one ``sg13g2_dlygate4sd3_1`` on the lane clock
  mux's test input), takes the single-load padding buffers out of the out_tx launch tree, splits
  each launch leaf whose loads lie in two groups more than 200 um apart, and buffers the scan_en
  delay chain's last cell.
- ``flow/eco.tcl``: the last electrical repair frees ``test_mode`` and ``scan_en`` from case
  analysis and keeps 20% of slew and capacitance margin. ``flow/eco_parasitics.tcl``: each corner
  reads the extraction scaled as sign-off scales it (``815e233``).
- ``flow/eco_final.tcl`` (new): a sizing-only setup round on the routed chip that reroutes only the
  nets of the cells it changed. Its first form crashed in the router's dirty-net callback (signal
  11) and now runs inside an incremental global route (``b739a6d``).
- RTL (``d4edd36``): the event path's clock gates follow the data (the window's main gate opens
  only on an arrival, a leaving entry or a clear; the expiry bits and the merge's time reference
  have gates of their own) and the window's entry arrays are packed.

Runs
----

Run 20 took the new ECO onto run 18's routed stage (RTL ``7026d64``, chains still headed by core
flops) in a variant of its own, with 4 threads. Its shift stage was that of commit ``ebaff7e``,
without branches, and its ECO timed both corners at nominal capacitance; the routed setup round of
``b739a6d`` read the ECO's extraction scaled by hand (``sed`` on the C_UNIT line). It was judged by
``signoff run -D variant=r20 --only slack,clocks,electrical,sdc,constrained,exceptions,antenna``.
The shift stage with branches was also run alone on run 18's route: it put 875 delay cells and
stopped 73 pins, 59 of them below 0 ns (the six core chain heads and the configuration counters
that chip_id reaches).

Run 21 is one ``make signoff NUM_CORES=8 CORES=8`` from a clean clone of ``0c2d41f`` with an empty
``build/``, started at 22:02 and ended at about 02:15. The ECO scripts were pulled to ``815e233``
(the RSZ-3003 fix, the branches and the corner scaling) while synthesis and placement ran, and
``flow/eco_final.tcl`` was copied from ``b739a6d`` after run 20's round crashed (signal 11 in the
router's dirty-net callback), before run 21 reached its ECO stage. The stages before the ECO are
those of ``0c2d41f`` throughout.

================================== ======================== ========================
ECO stage figure                   Run 20 (run 18's route)  Run 21
================================== ======================== ========================
Functional room written for        273 register pins        265 register pins,
                                                            40 branches
Launch padding out, leaves split   6, 3                     2, 1
Shift hold before, slow / fast     -2.98 / -1.40 ns         -1.64 / -0.81 ns
Shift hold after, slow / fast      -1.24 / -0.67 ns         -1.03 / -0.57 ns
(new nets without parasitics)
Delay cells, pins stopped by room  823, 90                  781, 78
ECO changed or added cells         33                       83
Routed round, slow setup           -0.19 to -0.19 ns        -0.54 to -0.06 ns
(ECO's view, before and after)
================================== ======================== ========================

The routed round resized one or two cells in either run and destroyed no wire of its own (the
count of rerouted nets was 0, which was not explained). The detailed route after it started from
about 570 (run 20) and 590 (run 21) violations against the new incremental global route and
cleared them, so wires moved beyond the resized cells, and most of run 21's gain in that round is
likely to come from there rather than from the sizing.

Sign-off
--------

======================================== ================ ================ ================
Figure                                   Run 19           Run 20           Run 21
======================================== ================ ================ ================
Setup func/bist, slow                    -1.917 ns, 14    -0.001 ns, 1     met
Hold func, fast                          +0.041 ns        -0.059 ns, 1     +0.032 ns
Shift hold, slow / typ / fast            -0.933 / -0.675  -1.105 / -0.766  -0.943 / -0.696
                                         / -0.505 ns      / -0.548 ns      / -0.538 ns
Shift hold, worst place                  lane D pins      core chain heads chip_id paths
Shift output setup at out_frame          -0.197 ns        met              -0.109 ns
Port skew, shift, slow                   1.395 ns         1.464 ns         1.496 ns
Clock-pin slew, typical                  164.1 ps         met              107.9 ps
Slew, slow (worst pin)                   3.06 ns (72)     0.642 ns (9)     0.677 ns (3)
Capacitance, slow (worst pin)            377.5 fF         69.4 fF (2)      335.8 fF (3)
Crossings                                pass             not run          6 unlisted
rtl register comparison                  115 unmatched    not run          pass
Wire length                              2,325,132 um     not run          2,361,192 um
Power, full load                         29.31 mW         not run          29.26 mW
======================================== ================ ================ ================

Run 21's verdict was SIGNOFF FAIL with 24 checks passing. The shift-mode chain heads and lane pins
meet hold, and what stays is the configuration counters behind chip_id (-0.943 ns slow), whose
cells the functional room stopped. The port skew grew, and reading its early register showed why:
the early registers belong to the tree builder's ungated register tree (about 1.57 ns against a
mean of 3.06 ns), so the delay cell on the lane clock mux's test input moved the wrong branch. The
falling-edge heads brought lockup latches on the core clock behind lane flops, which the crossings
check reports in func and bist. The electrical misses that remain are new ones: three macro data
inputs over 0.595 ns of slew, one calibration output at 81.4 fF and one lockup latch output at
335.8 fF.

A second ``signoff run --record`` on run 21's build, with the pending list of commit ``e31db72``
(the four closed rows removed, the crossings row added), ended SIGNOFF OPEN with 25 checks passing
(rtl among them) and crossings, slack, clocks and electrical open; ``signoff.csv`` holds its
figures.

Fixes that followed, not laid out: ``c4cc5aa`` samples chip_id into a register (bench 16 of 16,
mutants 27 of 30 and 18 of 20, coverage 96.9% and 92.0%), and ``63fb04e`` stitches each head
straight to its rising-edge successor (the floorplan check passes on a stitching trial and fails on
run 19's placement, whose chains start on rising-edge flops).

Not done: a routed run of ``c4cc5aa`` and ``63fb04e``; balancing the ungated register tree; the
hand-off views of run 20; run 20's own full sign-off (only its timing, clock, electrical and
antenna checks ran).

``routed.png`` shows run 21's final database (``make routed-image``).
