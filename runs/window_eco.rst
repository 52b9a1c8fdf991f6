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

==================================== ============ ============ ============
Slow corner, core_clk (ns)           Attempt 1    Attempt 2    Attempt 3
==================================== ============ ============ ============
Setup before the timing ECO          +0.29 (a)    -1.92        +0.31 (a)
Setup after the timing ECO           -1.91        -1.13 (b)    -0.26
Setup after the routed round         -1.18        not run      -0.24
Hold after the timing ECO            -0.14        not run      -0.11
==================================== ============ ============ ============

(a) new nets unwired, on wire-load estimates; (b) after its repair, before its route.

Attempt 3 after the timing ECO: setup -0.26 ns with a TNS of -0.257 ns (one endpoint), hold
-0.11 ns at the slow and -0.04 ns at the fast corner, a global route without overflow. The routed
round resized 2 cells for setup and left -0.231 ns (TNS -0.6 ns, 2 endpoints, the worst at
``u_core.u_cfg_regs.u_cfg_errors.count[1]``, a status counter in the changed region, not the
window loop), put delay cells at 5 hold endpoints and rerouted 3 nets: after it the flow's own
timing reads -0.24 ns of core_clk setup at the slow corner and +0.05 ns of hold at the fast one.
The finish stage was running when these records were written; the ECO's sign-off has not run on
any ECO database, so these are the flow's figures, not sign-off's.

``runs/window_eco.png`` (``make window-image``, from the final database of attempt 3 in run 30,
before any sign-off run) shows in red the 9,025 cells that 1.2's netlist does not have: the
window's new logic in the box of its registers, and the buffers, delay cells and ties that the
repairs added elsewhere.

.. image:: window_eco.png

