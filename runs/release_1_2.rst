Run 28: the release run of 1.2
==============================

What was run
------------

``make signoff NUM_CORES=7 CORES=7 SIGNOFF_ARGS=--record`` in a clean checkout of commit ``3bf86ab``
with an empty ``build/`` (linked to a fresh folder), nothing copied in while it ran: every stage
from synthesis to the filled, sealed GDS, the hand-off views, the full ``signoff run`` and the
project's own checks. It started at 04:47 and ended at 07:28 (161 minutes, with trials beside it).
The design changed from 1.1, so the recorded figures of ``runs/signoff.csv`` had to be renewed,
and the run's sign-off took ``--record``, which writes them from this run (record is then not
applicable). ``signoff run signoff/cordoba_chip.toml --release -j 7`` then ran on the same build
with the new record into its own folder, from 07:29 to 07:54. The testbench and its cases, locked
beside the limits, are those of 1.1.

What changed since 1.1
----------------------

Release 1.1 is the layout of run 25 (RTL of commit ``c4cc5aa``). Three changes lay out here for the
first time together:

* RTL of commit ``846db3f``: the counter pipeline's stage registers load per macro behind their
  valid bits, the time reference's stages load only on change and the merge gate no longer
  follows ``ev_valid`` (``runs/power_groups.rst``, section RTL freeze of the specification).
* The flow's clock tree: stages at least 300 um apart with leaf clusters of 8 within 80 um
  (``c967af4``), clock buffers over the fanout limit split at their loads' centroids and each
  delay string that ends on register pins ending in an ``sg13g2_buf_4`` (``6aae45d``).
* The power check nests the BIST units' slashed cell names in its SAIF copy instead of dropping
  them (``6aae45d``), so 97.5% of the pins take their activity from the simulation (93.9% before).

Run 27 (``c967af4``) had laid out the first two without the fixes of ``6aae45d`` and failed
sign-off on two items of the new tree::

    fanout/func/slow_1p08V_125C fail 15 pins over; worst clkbuf_0__34054_/X 16 (at most 8)
    slew/func/typ_1p20V_25C fail 192.26 ps (at most 150), u_core.clock_enable[1]$_DFF_PN1_/CLK

The first came from the stage length: with 300 um between buffers the builder buffers no branch
point of a small H-tree (the lane FIFO entries, the BIST clock and six gates from synthesis), so
the root buffer drove the 16 buffers of the fourth level through bare wire. The second came from
the balance: the enable flop of the first calibration gate hung on a branch of its own, and the
delay cell in front of it drove the two register pins at the cell's slow output slew.

Fix
---

``flow/clock_fanout.tcl`` runs on the built tree ahead of the balance. It halves the loads of every
clock net that a buffer drives along the longer side of their box until each part holds at most
8, and each part gets a copy of the driver at its loads' centroid, which is where the buffered
branch point would stand. On run 27's placement it put 30 copies on the 15 nets (trial fo1 in
``runs/clock_distribution.rst``). The builder's own ``-branching_point_buffers_distance`` removed
the fanout too, but it buffered every branch point and cost 2.6 mW at full load (trial fo2).
``flow/clock_balance.tcl`` ends a string whose branch is a group of register pins in an
``sg13g2_buf_4``, which put the clock pin of ``clock_enable[1]`` at 78 ps (typical, placement
parasitics) at the tree stage.

Sign-off's own lines
--------------------

The full run::

    PASS  equiv        6 of 6 items passed, 120 s
    PASS  electrical   28 of 28 items passed, 208 s
    PASS  slack        63 of 63 items passed, 213 s
    PASS  clocks       21 of 21 items passed, 351 s
    PASS  power        4 of 4 items passed, 545 s
    PASS  ir           2 of 2 items passed, 994 s
    PASS  mutants      2 of 2 items passed, 1110 s
    PASS  lvs          25 of 25 items passed, 1213 s
    PASS  drc          3 of 3 items passed, 1454 s
    SIGNOFF PASS cordoba_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run::

    PASS  lvs          25 of 25 items passed, 1184 s
    PASS  drc          3 of 3 items passed, 1480 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cordoba_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The two items of run 27 now read::

    fanout/func/slow_1p08V_125C pass 0 pins over; worst place15575/X 7 (at most 8)
    slew/func/typ_1p20V_25C pass 132.77 ps (at most 150), u_core.u_line_proc.y3[2]$_DFFE_PP_/CLK; 0 of 4264 pins over

The release bars failed nothing that the ordinary run passes, so ``signoff/pending`` is empty: the
project's own power-ratio row, the last one, is removed because the check passes.

Own checks
----------

``make -k final-checks``, part of ``make signoff``, on the final database::

    PASS xcheck_reset: 0 unknown of 3407 output samples, 0 not low in reset, 424 out_clk edges, 1 packet of 258 words
    PASS scan_shift: 8 of 8 chains shift with their listed length over 1800 cycles, 0 trace problems
    PASS power_ratio: idle 14.1% (limit 15), partial 44.4% (limit 45) of 18.534304 mW full load, standard cells at the typical corner
    PASS current_density: worst 23.7% of the DC limit (Metal5 of VSS at 3641.0, 485.0 um), limit 70%, 571596 wires and via arrays
    PASS gated_share: 4087 of 4259 flops behind a clock gate, 96.0%, target 90%
    PASS chip_report: utilization 57.9%, core_clk insertion 1.452 to 2.865 ns, skew 1.413 ns over 3689 sinks (14 macro pins), slow corner, parasitics estimated from placement

``make signoff`` exited with status 0, the first clean-checkout run to do so. ``make ir-maps``
gives 0.69% on VDD (8.3 mV) and 0.61% on VSS (7.3 mV) at 1.25 times full load, against 2%. The
power ratio passes with 0.17 mW to spare in idle and 0.12 mW at partial load, less than the
0.3 mW by which two trees of one design have differed, so a tree rebuilt from other inputs could
miss either ratio. The chip report's clock figures use placement estimates on the routed
database; the flow's clock report (``6_final_clocks.rpt``, extracted) gives core_clk 1.412 to
3.736 ns at the slow corner.

Before and after
----------------

Run 26 is release 1.1. Its power figures here come from ``scripts/power_ratio.sh`` of commit
``6aae45d`` run again on run 26's final database, so that both columns nest the slashed SAIF names
(run 26's own check read 24.69 mW, 14.2% and 48.6%). Power is standard cells at the typical corner
on the routed extraction. Clock figures are the flow's clock report at the slow corner, timing is
sign-off's.

=============================================== ========================== ==========================
Figure                                          Run 26 (1.1)               Run 28 (1.2)
=============================================== ========================== ==========================
Full load: clock, flops, logic (mW)             13.05, 8.14, 3.46          8.80, 6.40, 3.34
Full load, standard cells                       24.65 mW                   18.53 mW
Partial load: clock, flops, logic (mW)          7.24, 3.69, 1.05           4.58, 2.62, 1.03
Partial load, of full load                      11.97 mW, 48.6%            8.22 mW, 44.4%
Idle: clock, flops, logic (mW)                  2.70, 0.72, 0.04           1.89, 0.68, 0.04
Idle, of full load                              3.46 mW, 14.0%             2.61 mW, 14.1%
Chip power at full load (sign-off)              30.08 mW                   23.81 mW
core_clk arrival, skew                          1.93 to 4.14 ns, 2.21 ns   1.41 to 3.74 ns, 2.32 ns
Clock-pin slew, typical                         140.08 ps                  132.77 ps
Worst flip-flop setup, func and bist, slow      +0.196 ns                  +0.122 ns
Worst output setup, shift, slow                 +0.119 ns (``out_frame``)  +0.386 ns (``out_frame``)
Hold, every mode, slow / typ / fast             +0.183 / +0.102 / +0.048   +0.173 / +0.081 / +0.050
Shift port skew, core_clk                       0.997 ns                   0.865 ns
IR drop at full load, VDD / VSS                 0.68% / 0.60%              0.55% / 0.49%
Logic cells, signal wire                        32,028, 2,332,141 um       32,244, 2,317,295 um
=============================================== ========================== ==========================

The clock network falls by 4.3 mW at full load and 2.7 mW at partial load. Most of it is the
300 um stages and the RTL enables, and it lowers partial load by 4.2 points. Idle stays at 14%,
because the always-running part (the tree in front of the gates, the ungated registers and the
lane domain) falls in step with full load. The skew is unchanged in kind. The earliest pins are
ungated registers that the balance leaves early (1.41 ns), and the latest are still the line
processor's registers behind its coarse gate and a gate from synthesis (3.74 ns, the line gate's
1,185 pins averaging 3.26 ns). ``runs/clock_tree_run28.png`` shows the tree, beside
``runs/clock_tree_run24.png`` for 1.1.

Margins behind the 0 ns
-----------------------

Sign-off's worst setup item in every mode and corner is the lockup latch ``scan_lockup_2``, whose D
pin is timed with the latch's time borrowing and reads exactly 0 ns. The worst of each kind from
sign-off's own reports (``timing/MODE/CORNER/sta.tsv``):

===== =========== ========================================== ===========================================
Mode  Corner      Worst register or macro endpoint           Worst output
===== =========== ========================================== ===========================================
func  slow        +0.122 ns, ``u_coinc_window.event_energy``  +2.270 ns, ``out_data[4]``
                  ``[6]`` to ``entry_old[5]``
func  typical     +2.663 ns, ``lane1_data[8]`` to            +3.123 ns, ``out_data[4]``
                  ``u_lane1_rx.word[8]``
func  fast        +3.235 ns, ``u_out_tx.word[15]`` to        +3.714 ns, ``out_data[4]``
                  ``u_out_tx.launch_high[7]``
bist  all three   as func                                    as func
shift slow        +4.794 ns, ``scan_en`` to                  +0.386 ns, ``out_frame`` from
                  ``u_out_tx.launch_div/SCE``                ``u_out_tx.launch_low[8]``
shift typical     +6.293 ns, the same path                   +3.565 ns, ``out_frame``
shift fast        +7.122 ns, the same path                   +5.209 ns, ``out_frame``
===== =========== ========================================== ===========================================

The slow-corner path in func and bist is the window's single-cycle loop, as in 1.1. Setup at the
enable pin of every clock gate, in each mode and corner, is in ``runs/gate_enables.rst``: the
coarse gates and their band clones keep at least +4.924 ns (``u_gate_counter``'s west band
clone, slow), the macro ports' gates +2.251 ns and the gates that synthesis added +1.122 ns (the
window's, from ``u_coinc_window.event_valid``).

Run 29: the smaller buffers laid out
------------------------------------

Trial fo4 (``runs/clock_distribution.rst``) showed that the builder sizes a whole tree after its
root buffer, so that 1,303 of run 28's 1,333 clock buffers are ``sg13g2_buf_16`` at the tree stage,
and that an ``sg13g2_buf_8`` root with no ``sg13g2_buf_16`` in the list takes 2.9 mW off full load.
Run 29 is one ``make signoff NUM_CORES=7 CORES=7 SIGNOFF_ARGS=--record`` from a clean checkout of
commit ``9c2f02d``, which makes that change, started at 05:39 beside run 28.

It ended SIGNOFF FAIL with 27 checks passing (record not applicable), on two items::

    fail slew/func/typ_1p20V_25C: 158.64 ps (at most 150), u_core.u_line_proc.counts_stage[0][555]$_DFFE_PP_/CLK; 1 of 4264 pins over
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_tdi0.u_macro/A_DOUT[1] 66.2 fF (at most 64)

Every other check passed, and so did the project's own checks on its final database::

    PASS power_ratio: idle 14.1% (limit 15), partial 43.9% (limit 45) of 15.658949 mW full load, standard cells at the typical corner

Chip power at full load was 21.01 mW (clock 5.79 mW, run 28: 8.56 mW), core_clk 1.47 to 3.85 ns
(2.38 ns of skew), hold +0.055 ns at the fast corner. The ratios pass by 0.14 mW in idle and
0.17 mW at partial load, about as narrowly as run 28's, since full load fell with them.

The clock pin hangs on a leaf that the ECO's leaf split (``flow/clock_leaf.tcl``) had parted: the
leaf's ``sg13g2_buf_8`` at x = 1,931 um kept the register at x = 1,430 um and drove the far group's
new buffer at x = 2,557 um, so the group that stays behind was itself 500 um from its driver. With
run 28's ``sg13g2_buf_16`` leaves the same split passed. The macro output drives its register and
two gates of the BIST collar about 450 um away and three antenna diodes, and its routed wire came
out 2.2 fF over the limit, where run 28's route of the same net passed. Neither is fixed: the flow
went back to run 28's buffers (commit ``d93979b``), so that ``make`` rebuilds release 1.2. The
next attempt at the smaller buffers needs a leaf split that also moves the near group's buffer
to its group, and a routed-round step for macro outputs like the one for macro inputs.

The kit's extra DRC rules
-------------------------

One ``signoff run --only drc`` in a scratch copy of the sign-off configuration with
``extra_rules = true`` and its own ``--out``, ``-j 4``, started at 08:19 on run 28's filled GDS.

============================================== ======================= ===========================
Deck                                           Markers                 Ended
============================================== ======================= ===========================
main (front, back, wells)                      817 in back, all of     09:16
                                               them ``Pad.fR_*``
                                               markers inside the
                                               kit's I/O cells, which
                                               sign-off does not count
density                                        0                       08:38
extra part 1                                   0                       08:37
extra part 2                                   0                       08:52
extra part 3                                   0                       08:51
extra part 5                                   0                       09:00
extra part 0 (front-end rules from NW.a)       none yet                still running at 09:18
extra part 4 (latch-up, LU.c and LU.c1)        none yet                still running at 09:18
============================================== ======================= ===========================

Not run
-------

The kit's extra DRC parts 0 and 4 to the end, an ECO of run 29's two misses, and any check on
silicon.
