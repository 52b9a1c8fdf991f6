Window ECO on release 1.2 (toward release 1.3)
==============================================

Review row S2 is a functional miss of release 1.2: at full load with unmerged hits in every lane
cycle and COINC_TIME at its limit of 32, the full window forces out an entry whose neighbor is
still within the coincidence time. The fix gives the window ``WINDOW_DEPTH`` + 5 = 13 entries
(the specification's section Window depth and coincidence time derives the count) and unmasks
``fifo_pending`` during the FIFO's clear (review row W3). It is made as a functional ECO on 1.2's
routed database: the patches in ``eco/``, the netlist swap of ``eco/window_cone.py``, the
database edit of ``eco/window_eco.tcl`` and then the flow's own timing ECO and routed round
(``doc/flow.rst``, section Functional ECO).

Function
--------

``make eco-bench`` (sign-off's bench on the patched copy): 12 of 12 runs pass, and the figure
``bench_unmerged_neighbors`` is 0. In ``test=coinc`` the case of row S2 sends 90 pairs with the
lane FIFO empty (at most 2 entries in flight) and 60 with it backlogged (5 of 8 entries in 364 of
378 core cycles, the core clock at 17.3 and then 10.0 ns), and WINDOW_FULL reads 0.
``make eco-bench-unfixed`` puts the bench patch on 1.2's RTL: ``test=coinc`` and ``test=errors``
fail (20 and 2 errors), no other run does, and the coinc run prints ``FIGURE unmerged_neighbors
149`` (90 pairs apart with the FIFO empty, 59 of 60 backlogged). On 1.2's RTL WINDOW_FULL read 380
after the old unpaired full-load section, 916 after the S2 pairs and 1,746 at the end of the coinc
run.

Changed expected files (``eco/window_bench.patch``, written by ``model/gen_cases.py``):

================ ============================================ =================================
File             Hits that now merge                          WINDOW_FULL read back
================ ============================================ =================================
``coinc``        unpaired full-load section: 12 x (0,0) into  at least 1, now exactly 0
                 (1,1); S2 section: 30 each of (32,7) into
                 (31,7), (41,7) into (40,7), (7,7) into
                 (8,7); upper places: 9 x (21,7) into (20,7),
                 9 x (32,6) into (31,6); COINC_TIME 10: 4 x
                 (31,6)+(32,6), 4 x (31,7)+(32,7)
``errors``       none (the full-load section has no           at least 1, now exactly 0
                 neighbors)
================ ============================================ =================================

Sign-off's mutant check on the patched copy: 27 of 30 and 18 of 20 (1.2: the same), coverage
96.9% of lines and 92.0% of branches; the one branch lost is the forced arm of ``leave_select``,
which legal traffic no longer reaches. Survivor 102 (``position_write`` of an entry held open) is
proved to change no output of the 13-entry window by ``make eco-mutant-proofs`` (k-induction,
depth 4, 63 s; seen failing on a bad input at step 3).

Probe runs (not kept): with 16 physical places and a monitor, ``test=coinc`` and ``test=errors``
at 57 lane phases and three skews needed at most 13 places in all 342 runs. ``test=resets`` on the
patched RTL passed at 29 lane phases and three skews (87 runs).

Estimates before the ECO
------------------------

Synthesis of the patched copy (the flow's own script): 42,300 cells in the top module against
39,359 for 1.2, 4,459 flip-flops against 4,259, 162 clock gates against 152.

A placed trial of the patched copy (synthesis to the repaired placement, 4 threads) gave a worst
setup slack into the window's registers of +0.798 ns at the slow corner (placement parasitics,
ideal clocks), against +0.776 ns for 1.2's placement: the loop stays in one cycle with the 3%
uncertainty in.

Power at the tree stage (``scripts/power_ratio.sh`` with placement parasitics, estimates): the
netlist edit and placement of trial 1 below on the tree stage of a clean 1.2 build read 19.78 mW
at full load, idle 13.4% and partial load 43.7%, against 18.57 mW, 14.3% and 44.5% for 1.2's tree
stage.

Attempt 1: new cells alone, sized on placement parasitics
---------------------------------------------------------

On the routed stage of a clean 1.2 build (before 1.2's timing ECO), ``eco/window_cone.py`` found
647 data pins in the changed region (581 of the window's registers, 29 clock gates that synthesis
put in, 16 pins of the configuration registers, 13 of the binner, 7 coarse gate enables and one
lane FIFO pin), removed 4,856 of the 5,028 logic cells in their cones (172 also drive other logic)
and put in 9,373 logic cells, 10 clock gates with 32 clock buffers, 200 registers and 195 tie
cells. The new registers joined the chains 25 each; chain 7, which holds no register on the core
clock, takes its share at its end behind the lockup latch ``scan_lockup_eco_7``.

With only the new cells free, the placer spread them through the gaps between locked cells over
some 600 um. The repair on placement parasitics met the loop with 0.2 ns to spare, but after the
flow's timing ECO had routed the chip again the loop missed setup by 1.91 ns at the slow corner:

::

    u_core.u_coinc_window.event_energy[2]$_DFFE_PP_/CLK   3.332  (clock, launch)
    eco_w_49973_/X (sg13g2_buf_1)     fanout 4  0.186 pF  0.959 ns slew
    eco_w_61516_/Y (sg13g2_nand3_1)   fanout 1  0.140 pF  1.662 ns
    u_core.u_coinc_window.entry_near[12]$_DFF_P_/D        12.491  arrival
    slack                                                 -1.912  (VIOLATED)

The routed round's sizing brought it to -1.182 ns (TNS -23.1 ns), so attempt 1 does not close.
Its global route had no overflow and its antenna repair ended clean once the crash below was
cured.

The same run found a crash of the global router's antenna repair (signal 11 in
``dbInst::getBBox``): it names a new diode after the count of those it finds, and a removed
diode had left a gap in the names, so the name was taken. ``eco/window_eco.tcl`` now closes the
gaps.

Attempt 2: the window's region placed again, sized on global-route parasitics
-------------------------------------------------------------------------------

The placer also moves the 2,518 logic cells of 1.2 inside the box of the window's registers
(20 um margin), registers, gates and clock buffers staying on their leaves, and the new logic is
sized and buffered on global-route parasitics with 0.3 ns of margin. On the same trial database
the repair started from -1.114 ns and met the margin with 362 cells resized and 171 buffers.

Run 30: release 1.2 built again, and the ECO on it
--------------------------------------------------

A clean clone of ``1fdf7c3`` with an empty ``build/`` ran ``make finish sealring metal-fill
handoff NUM_CORES=7`` from 10:31 to 13:09, release 1.2's flow unchanged. The clone then took the
ECO's commits (``a0573ef``) and ran ``make signoff NUM_CORES=7 CORES=7 SIGNOFF_ARGS=--record``: the
stage check kept every stage (their inputs' content had not changed), 1.2's sign-off ended
**SIGNOFF PASS** with 29 checks (record not applicable with ``--record``), with the figures of run
28 (23.81 mW at full load; hold +0.173, +0.081 and +0.050 ns; IR 0.55% and 0.49%), and every one
of the project's own checks passed on it (power ratio idle 14.1% and partial 44.4% of 18.53 mW,
scan shift 8 of 8, gated 96.0%, current density 23.7%, utilization 57.9%).

Attempt 2's first run beside it stopped in the flow's timing ECO, which found no wire to extract:
the ECO stage had taken up every signal wire for its repair on global-route parasitics (the
router could not follow 1.2's wire of an unchanged net, RSZ-0074). From ``3bd8720`` the ECO stage
routes the chip itself after that repair, and ``make eco-synth window-finish NUM_CORES=7`` started
again on run 30's build at 13:55.

Attempt 2 then ran to the flow's timing ECO. On the ECO stage's own routing the loop read -1.92 ns
at the slow corner (hold -1.17 ns on new scan paths), the timing ECO's repair on that extraction
resized 188 cells and inserted no buffer, and left -1.132 ns (TNS -15.9 ns, 6 endpoints) before
its own route; the run was stopped there. The path was the same as in attempt 1: the launch from
``event_energy`` ran through five synthesis ``sg13g2_buf_1`` and two long nets, whose extracted
capacitance (0.160 and 0.120 pF) was 2.1 and 2.3 times their placement estimate (0.076 and
0.053 pF) on the same database. Over 74 shorter new nets the extraction read 1.12 times the
estimate (median 1.08), so the estimate fails on the long nets of a spread window, not in general.
On the placement estimate the same path met with +0.07 ns.

Attempt 3: synthesis buffers out, repair on doubled wire capacitance
--------------------------------------------------------------------

The ECO stage now takes the 2,485 synthesis buffers among the new cells out before placement, as
the flow's floorplan stage takes them out of the whole netlist, and repairs on placement
parasitics with every layer's wire capacitance doubled, keeping 0.3 ns. On the trial database the
repair started from -8.09 ns (the doubled capacitance slows the whole chip), inserted 405 buffers
and resized 786 cells (191 of them 1.2's), and left -1.055 ns, in ``line_proc`` outside the
window, which 1.2's own routed sign-off meets. Attempt 3's first run on run 30's build (from
14:54) stopped at the timing ECO's extraction: the buffer removal had left 1.2's net ``_00718_``
with its wires but no pin, and the SPEF reader refused its empty connection list (STA-1670). The
ECO stage now removes such nets (``9b932a3``), and attempt 3 started again at 15:30. Its ECO stage
ended at 15:42 (repair from -7.87 ns on the doubled capacitance to -1.055 ns in ``line_proc``, 187
of 1.2's cells resized); the timing ECO then stopped twice more at its extraction on nets written
with empty connection lists, whose wires no longer started from their pins: nets whose pins had
changed, and nets with a pin on a moved or resized cell. On this run those wires were taken up by
a separate step on the ECO stage's database (1,166, then 4,416 wires), the same rule that the ECO
stage applies at its end from ``dd6173c``, and the timing ECO ran from 16:03:

================================ ========== ========== ========== ========== ==========
Slow corner, core_clk (ns)       Attempt 1  Attempt 2  Attempt 3  Attempt 4  Attempt 5
================================ ========== ========== ========== ========== ==========
Setup before the timing ECO      +0.29 (a)  -1.92      +0.31 (a)  +0.31 (a)  +0.31 (a)
Setup after the timing ECO       -1.91      -1.13 (b)  -0.26      +0.08      +0.03
Setup after the routed round     -1.18      not run    -0.24      +0.31      +0.26
Hold after the timing ECO        -0.14      not run    -0.11      -0.09      -0.06
Fast hold after the routed round not run    not run    +0.05      +0.05      +0.05
================================ ========== ========== ========== ========== ==========

(a) new nets unwired, on wire-load estimates; (b) after its repair, before its route. These are
the flow's own figures (``5_eco_timing.rpt``, ``5_eco_final.rpt``); sign-off's are below.

Attempt 3 after the timing ECO: setup -0.26 ns with a TNS of -0.257 ns (one endpoint), hold
-0.11 ns at the slow and -0.04 ns at the fast corner, a global route without overflow. The routed
round resized 2 cells for setup and left -0.231 ns (TNS -0.6 ns, 2 endpoints, the worst at
``u_core.u_cfg_regs.u_cfg_errors.count[1]``, a status counter in the changed region, not the
window loop), put delay cells at 5 hold endpoints and rerouted 3 nets: after it the flow's own
timing reads -0.24 ns of core_clk setup at the slow corner and +0.05 ns of hold at the fast one.
The finish stage was running when these records were written; the ECO's sign-off has not run on
any ECO database, so these are the flow's figures, not sign-off's.

Attempt 4: the repair's delay lines out (run 31)
------------------------------------------------

The one path that attempt 3 missed after its routed round was not in the window loop. It ran
from ``u_line_proc.header_countdown[1]`` into ``u_cfg_regs.u_cfg_errors.count[1]``, and 3.5 ns
of it was a string of 32 ``sg13g2_buf_1`` that the ECO stage's setup repair had put between two
adjacent cells of the counter's increment (from ``6_finish.rpt``, slow corner)::

    _43007_/X (sg13g2_xor2_1)                                6.93
    rebuffer19193/X ... rebuffer19140/X (32 x sg13g2_buf_1)  10.52
    _43074_/Y (sg13g2_xnor2_1)                               10.67
    u_core.u_cfg_regs.u_cfg_errors.count[1]$_DFFE_PN0P_/D    10.80 arrival, 10.75 required

Attempt 3's final database held twelve such strings of 3 to 32 buffers, each buffer the only load
of the one before and every string within about 30 um, all made by that repair. The ECO stage now
takes out every string of three or more of the repair's buffers that are on average less than
20 um apart (``bac3501``). Two runs on the way were stopped in the ECO stage: ``remove_buffers``
given a list of 161 buffers took out 2,089 (estimated worst slack -17.7 ns), so the buffers now
go by hand, and with pairs taken out as well the estimate read 0.36 ns less slack (some pairs
span 100 to 800 um).

Run 31 ran the ECO stages of ``bac3501`` on run 30's build (``make window-finish NUM_CORES=8``,
18:05 to 19:25, beside ``signoff run --release`` of 1.2): 12 strings with 132 buffers taken out,
the ECO stage's estimate unchanged at -1.055 ns, and setup met after the timing ECO and the routed
round by the flow's timing (table above). Its sign-off (``make window-signoff-run
SIGNOFF_ARGS=--record``) failed four checks:

- electrical: 12 clock pins over the fanout limit of 8. The new clock gates' leaves were capped
  at their twin's two leaves, so 25 registers left leaves at 12 and 13 sinks
  (``eco_w_74587__leaf_1/X`` 13), and new gates and registers had joined four leaves of 1.2
  (``clkbuf_leaf_3_u_core.u_coinc_window.clk`` at 10, three others at 9).
- power and ir: the configuration named the workload with the bench's plusarg instead of the
  name of its run (``test=workload,cases=cases``), so neither ran.
- drc: one M2.b marker (Metal2 notch of 0.21 um at 1560.96, 983.47 um, net ``_13869_``, a router
  jog 5 nm off its track).
- slack failed only on the pending row, which nothing failed under any more.

Attempt 5 (run 32)
------------------

``08a950b`` gives each new gate a leaf for every eight registers and hangs new clock loads on the
nearest clock net with fewer than eight sinks, and ``60a1728`` names the workload run. Run 32 ran
the ECO stages of ``08a950b`` on run 30's build (variant ``window2_eco``, renamed to
``window_eco`` afterwards, 19:34 to 20:52, 78 minutes at 8 threads; 11 strings with 129 buffers
taken out, 40 clock buffers for the new gates), and then sign-off at ``8093cb8``:

::

    signoff run signoff/cordoba_chip_eco.toml -j 8 --record --out build/signoff/eco
    PASS  electrical   28 of 28 items passed, 177 s
    PASS  frozen       4 of 4 items passed, 287 s
    PASS  power        4 of 4 items passed, 398 s
    PASS  ir           2 of 2 items passed, 670 s
    PASS  lvs          25 of 25 items passed, 1296 s
    PASS  drc          3 of 3 items passed, 1508 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF FAIL cordoba_chip_eco (not signed off): 29 passed; failed: slack

The slack check failed only on its item for the pending row (``nothing fails under the pending
row cordoba_chip_eco:slack``); setup and hold passed at every mode and corner, and the row went in
``5652c63``. ``signoff run signoff/cordoba_chip_eco.toml -j 6 --release`` on the same build at
``5652c63`` (21:27 to 21:56, beside a CI run) then ended::

    PASS  electrical   28 of 28 items passed, 265 s
    PASS  slack        63 of 63 items passed, 271 s
    PASS  drc          3 of 3 items passed, 1536 s
    PASS  lvs          25 of 25 items passed, 1664 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cordoba_chip_eco: 31 passed; not applicable: rebuilt, levels, faults

and 1.2's configuration on the same build had ended SIGNOFF PASS with ``--release`` as well (30
checks, 18:07 to 18:50).

Frozen figures (sign-off's frozen check against 1.2's final database, which keeps ports, pins,
pin order and outline): 8,872 cells added, 4,857 removed, 187 resized and 2,661 moved, and
32,508 nets rerouted. The moved cells are mostly 1.2's cells inside the box of the window's
registers, which the ECO places again, and cells that the legalizer shifted beside resized ones;
the synthesis numbers every swapped cell anew, so the configuration cannot name them in
``except`` and keeps no placement. The flow's timing ECO routes every signal net again
(``doc/flow.rst``, section Clock tree and routing), so a net counts as rerouted wherever its new
route differs from 1.2's. The
ECO's stages took 78 minutes to the filled GDS, against 158 minutes for 1.2's stages from
synthesis in run 30 (and 161 minutes for run 28's whole ``make signoff``).

Before and after
----------------

1.2 is run 30's final database (its sign-off at ``a0573ef``), the ECO is run 32's. Setup, hold
and chip power are sign-off's, the window loop is ``make window-loop`` (each database with the
parasitics of its own sign-off run), standard-cell power is ``scripts/power_ratio.sh`` at the
typical corner, and the bench figures are sign-off's bench on each RTL (``make eco-bench`` and
``make eco-bench-unfixed``).

============================================= ========================= =========================
Figure                                        1.2                       ECO (1.3)
============================================= ========================= =========================
Logic cells, registers                        32,244, 4,259             34,502, 4,459
Window loop setup, slow / typical / fast      +0.122 / +3.476 /         +1.087 / +4.000 /
                                              +5.371 ns                 +5.628 ns
Worst setup, func, shift and BIST             0 ns at every corner      0 ns at every corner
                                              (lockup latch borrowing)  (lockup latch borrowing)
Worst hold, slow / typical / fast             +0.173 / +0.081 /         +0.141 / +0.077 /
(func and BIST; shift within 0.001 ns)        +0.050 ns                 +0.051 ns
Chip power at full load                       23.81 mW                  24.90 mW
Standard cells: full, idle, partial load      18.53, 2.61, 8.22 mW      19.64, 2.66, 8.65 mW
Idle and partial load ratios                  14.1%, 44.4%              13.5%, 44.0%
Row S2 case: unmerged neighbors, WINDOW_FULL  149, 1,746                0, 0
Full-load workload: WINDOW_FULL               0                         0
Flops behind clock gates                      96.0%                     96.1% (4,287 of 4,459)
Utilization (routed)                          57.9%                     59.7%
IR drop at full load (worst rail)             0.55%                     0.57%
============================================= ========================= =========================

The bench counts unmerged neighbors in ``test=coinc`` only; with WINDOW_FULL at 0 no entry is
forced out in the workload, so no neighbor is left unmerged there on either RTL. The window loop
gained 0.97 ns at the slow corner: the ECO stage's repair sized the new loop on doubled wire
capacitance with 0.3 ns of margin, and the loop's worst path is now a different one
(``entry_old[0]`` to ``entry_valid[6]``). The ECO's own checks on run 32's database: reset
four-state check 0 unknown of 3,407 samples, scan shift 8 of 8 chains (557 to 558 flops, 5%
balance met), power ratio as above, gated share 96.1%, chip report 59.7% utilization, current
density 25.3% of the DC limit at 1.25 x full load (Metal5 of VSS; 1.2: 23.7%), and a static drop
of 0.72% on VDD and 0.63% on VSS scaled to 1.25 x (``make window-ir-checks``; 1.2: 0.69% and
0.61%).

The picture (``make window-image`` on run 32's final database) shows in red the 8,898 cells that
1.2's netlist does not have: the window's new logic in the box of its registers, and the buffers,
delay cells and ties that the repairs added elsewhere.

.. image:: window_eco.png

What was not run: one ``make signoff`` from a clean checkout with an empty ``build/`` that builds
1.2 and the ECO in one go (run 32's 1.2 stages are run 30's, from a clean clone of ``1fdf7c3``,
and its ECO stages ran separately at ``08a950b``), and the kit's extra DRC rules, which sign-off
leaves out as for 1.2.
