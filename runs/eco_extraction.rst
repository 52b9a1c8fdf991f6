Run 19: the ECO against a sign-off-like extraction, with a shift-mode hold stage
=================================================================================

Diagnosis
---------

Run 15's sign-off showed -0.488 ns of functional setup after an ECO that had repaired to 0.2 ns of
margin, and run 18's -1.377 ns after an ECO whose own view ended at -1.16 ns. The ECO extracted
the routed chip with the kit's rules and annotated the result straight into the timer. On run
15's final database that view carried about a fifth of the capacitance of the same extraction
written to SPEF and read back: the clock pad's net read 0.016 pF against 0.092 pF, and the worst
shift-mode hold path (``lane0_data[1]`` to a chain head's SCD pin) read -2.246 ns against -2.898 ns,
where sign-off reads -2.964 ns (OpenSTA sessions on run 15's database, the shift-mode constraints,
slow corner). Sign-off also sets the cut resistances (Cont 22, Via1 to Via4 20, TopVia1 4 and
TopVia2 2.2 ohm, read from its extraction script), where the platform's RC script gives the vias
2 ohm, and scales the nominal capacitance by 1.12 at the slow corner and 0.88 at the fast one.

The shift-mode hold misses (run 15: -2.96 ns slow) sit at the eight chain heads' SCD pins and at
registers that ``chip_id`` reaches: the tester's hold budget is 0 ns at the pins, and core_clk
reaches those registers about 3 ns after its pad. In func and bist the same branches carry no hold
check, but they keep the bound of one core period; on run 15 the pad-to-SCD paths kept 3.0 ns of
it and ``chip_id``'s worst path 0.89 ns. A single-session multi-mode analysis (OpenSTA modes and
scenes) was tried for the ECO and dropped: on run 15's database it read func setup -0.30 ns and
fast hold -0.21 ns, where the func mode alone, on the same parasitics, reads -0.49 ns and +0.05 ns
as sign-off does.

Fix (commit ``8afa059``)
------------------------

- ``flow/eco_parasitics.tcl``: the extraction with sign-off's cut resistances, written to SPEF and
  read back at both corners (nominal capacitance at both).
- ``flow/eco_shift.tcl``: a session with the shift-mode constraints alone puts delay cells at every
  chain head's SCD pin and every register pin that ``chip_id`` reaches whose hold keeps under
  0.1 ns, round by round, then repairs slew and capacitance in shift.
- ``flow/eco.tcl``: takes out the delay cell next to any such pin whose functional setup keeps
  under 0.3 ns, then repairs as before; antennas are repaired on the new global route (jumpers
  first) and the electrical repair runs after them on global-route parasitics.

Runs
----

A rehearsal on run 15's routed stage (RTL of commit ``4e5468c``) and then run 19 proper on run
18's routed stage (RTL of commit ``7026d64``, the release run's route), each ``make`` of the ECO
target in a variant of its own (``r19``), then ``make finish sealring metal-fill`` and a full
``signoff run --record`` (7 threads).

================================== ======================== ========================
ECO stage figure                   Rehearsal (run 15 route) Run 19 (run 18 route)
================================== ======================== ========================
Shift ECO rounds, delay cells      10, 911                  11, 900
Shift hold before, slow / fast     -2.82 / -1.34 ns         -2.98 / -1.40 ns
Shift hold after, slow / fast      -0.98 / -0.56 ns         -0.92 / -0.51 ns
(new nets without parasitics)
Cells taken out for func setup     158 (753 kept)           66 (834 kept)
Hold buffers (functional)          18                       15
Antenna repair on the global route 20 jumpers for 16 nets,  19 jumpers for 15 nets,
                                   11 diodes; 8 after       12 diodes; 8 after
                                   detailed routing         detailed routing
After the ECO, ECO's view: setup   +0.04 ns slow            +0.04 ns slow
After the ECO, ECO's view: hold    +0.04 ns fast            +0.05 ns fast
After the ECO, antenna nets        0                        0
================================== ======================== ========================

The ECO's own view after the reroute (``5_eco_timing.rpt``) put the lane-to-SCD bounds of the
``path delay`` group at +0.15 ns, but a fresh session on the ECO's own database, loaded the same
way (``load_design``, the flow constraints, the same extraction), reads -1.850 ns at
``lane0_data[2]`` to ``line_proc.counts_stage[0][593]/SCD``: eleven delay cells (5.0 ns) on a
branch whose bound left 3.0 ns. The shift stage was run again on run 18's route into a scratch
variant, and a fresh session on its output, loaded as the ECO loads it, ran the trimming's own
query: it reads -1.52 ns at that pin and below 0.3 ns at six of the seven chain heads behind
delay cells. The query finds them, then, and the ECO session did not take them out; the
difference lies in that session's state before the trimming, and its cause has not been found.
The shift stage also put more cells on these pins than their hold needed, since the new nets had
no parasitics while it counted.

Sign-off of run 19
------------------

Figures of ``signoff run -D variant=r19 --record`` (``build/signoff/r19b``), against run 18's on
the same route with the ECO of commit ``6e0aca0``:

========================================= ========================================= ===============
Item                                      Run 19                                    Run 18
========================================= ========================================= ===============
Setup, func and bist, slow                -1.917 ns at 14 endpoints: five chain     -1.377 ns, 65
                                          heads' SCD pins (-1.10 to -1.92 ns, over  endpoints
                                          the lane-to-core bound), nine core paths
                                          at -0.24 ns and better
Hold, func, slow / typical / fast         +0.193 / +0.097 / +0.041 ns               +0.233 / +0.126
                                                                                    / +0.062 ns
Hold, shift, slow / typical / fast        -0.933 / -0.675 / -0.505 ns, 23 to 42     -2.986 / -1.955
                                          endpoints, worst ``lane1_data[4]`` to     / -1.359 ns
                                          ``lane1_rx.word[4]`` (the lanes'
                                          functional D pins, left to their bounds)
Output setup, shift, slow                 -0.197 ns at ``out_frame``                -0.210 ns
Port skew, shift, core_clk                1.395 ns (limit 1.2)                      1.386 ns
Clock-pin slew, typical                   164.1 ps, 1 of 4,198 pins                 164.6 ps, 6
Electrical, slow                          slew 3.06 ns on 72 pins (an               3.34 ns, 84
                                          ``sg13g2_inv_1`` net with route-stage     pins
                                          diodes); macro outputs up to 77.6 fF;
                                          the last ``scan_en`` delay cell 377.5 fF
                                          in shift (dont_touch, so the shift
                                          repair left it)
Antenna                                   pass (0 nets)                             3 nets
Power at full load                        29.31 mW                                  29.30 mW
Utilization, wire length                  58.4%, 2,325,132 um                       58.1%,
                                                                                    2,301,134 um
LVS, DRC (main and density decks),        pass                                      pass
gatesim, equiv, IR (0.66%), goals
Verdict                                   SIGNOFF FAIL, 24 checks passing: only     SIGNOFF FAIL
                                          the antenna row of the pending list       (record), 24
                                          failed, since nothing failed under it     passing
                                          (the row is now removed); rtl, slack,
                                          clocks and electrical open
========================================= ========================================= ===============

What is left
------------

- The trimming must see the functional bound of the lane-to-SCD branches, and the shift stage must
  count the new nets' delay: its next version inserts in a fresh session after a placement-based
  estimate of the new nets, or caps each chain head's delay at the bound's slack measured in a
  func-only session before it.
- The net with 60 route-stage diodes on an ``sg13g2_inv_1`` keeps its slew miss (3.06 ns): the
  ECO's electrical repair did not take it, with the diodes from the routing stage still on it.
  Taking the routing stage's diodes off before the ECO's reroute, so that its antenna repair on the
  global route (jumpers first) replaces them, is the next step.
- The lanes' functional D pins keep their shift-mode hold misses (-0.93 ns); their functional
  bounds leave little room for delay, so the fix is the clock (insertion at the lane registers).
