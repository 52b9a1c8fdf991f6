Runs 22 and 23: registered chip_id, stitched heads, balanced ungated tree
=========================================================================

Both runs are one ``make signoff`` from a clean clone with an empty ``build/``. Run 22 lays out
commit ``2f6877c`` (RTL of ``c4cc5aa``, which registers ``chip_id``, and the stitching of
``63fb04e``, which joins a falling-edge chain head to its rising-edge successor without a latch)
with run 21's flow, on 8 threads. Run 23 lays out commit ``538241a``, which adds the balance of
the ungated register tree at the clock tree stage, drops the lane test-clock delay cell of the
shift ECO and adds an electrical repair to the routed round, on 7 threads. The two ran side by
side.

While both were running, the functional constraints of commit ``be3ed0a`` were copied into both
clones: in run 22 during its ECO (so only sign-off read them), in run 23 during routing, with its
flow constraints written again before its ECO. The change is one false path, described below.

Diagnosis
---------

Run 21 left these classes open (``shift_closure.rst``). Each was read from sign-off's reports and
from OpenSTA sessions on run 21's database with sign-off's SPEF.

- Shift port skew, 1.496 ns against 1.2 ns. Grouping every core_clk register by the clock gate or
  mux above it put all 88 early registers on one tree, the one that the tree builder gives the
  registers hanging straight on ``core_clk`` (``clkbuf_regs_0_core_clk``): 1.61 to 1.73 ns at the
  slow corner in shift, against 2.19 ns and more for every gated group and a mean of 3.06 ns. The
  builder balances the ungated registers against the gates' clock pins, one gate and one leaf tree
  ahead of every gated register. The lane flops, which run 21's shift ECO delayed at the lane
  clock mux, were the latest pins (up to 4.01 ns), so that cell moved the wrong branch.
- Electrical: three macro data inputs driven by ``sg13g2_buf_1`` over 65 to 75 fF of routed wire
  (up to 0.677 ns of slew against 0.595 ns), 81.4 fF at ``u_cal1`` ``A_DOUT[9]`` and 335.8 fF at
  ``scan_lockup_3/Q``, a 1.4 mm stitch. The ECO's last electrical repair runs on global-route
  parasitics before the final detailed route, and nothing repaired on the routed extraction.
- Shift hold at the configuration counters on paths from ``chip_id`` and the six lane-to-core
  crossings at the lockups behind the chain heads: both had their RTL or stitching fix committed
  but not laid out.

Fixes
-----

``flow/clock_balance.tcl`` (run 23) walks the clock tree from the pad after it is built, sorts what
each branch carries (flip-flops, lockup latches, gates, muxes, macros, the builder's dummy loads)
and puts ``sg13g2_dlygate4sd3_1`` cells in front of each branch that carries only ungated
flip-flops, one per branch and round, until another cell would overshoot the other registers'
mean arrival (slow corner, placement parasitics). Three trials on run 21's placement (CTS stage
alone) shaped it:

============================================== ============= ============== ===========
Trial                                          Strings       Setup after    Farthest flop
                                                             tree repair    from the mean
============================================== ============= ============== ===========
Run 21's tree                                  none          -0.032 ns      1.55 ns (88 over 1.2)
Every ungated flop, lockups and divider too    1 branch      -1.435 ns      1.01 ns
Lockups kept, divider one cell, repair_design  6 branches    -0.021 ns      launch divider and
ahead of timing repair                         (11 cells)                   lockup under 1.2 ns
============================================== ============= ============== ===========

Moving the whole ungated tree delayed the out_tx launch divider too, and with it ``out_launch`` and
the lockup latch ``scan_lockup_3`` on the launch tree: its func SCD check at the next flop (the
library checks SCD whatever SCE holds) missed by 1.435 ns. Lockup latches therefore keep their
clock, and the divider moves by one cell (0.6 ns), enough for the shift port skew. The forwarded
``out_clk`` register moves with the rest, so in func ``out_clk`` comes later against the output
data, where run 21 kept 4.24 ns of output hold and 1.01 ns of setup.

Run 22's tree stage then showed the same kind of path without any balance: with the new stitching,
the lockup after the launch flops feeds ``u_bin_counter.last_word[0][5]/SCD``, at -0.75 ns after the
tree's repair (-1.34 ns in run 23, where the divider moved 0.6 ns). That check counts from the
launch tree's 5 ns of latency to the next core edge. Commit ``be3ed0a`` sets a false path from the
lockup latches on ``out_launch`` to ``core_clk`` in func and bist. Its reason is the scan enable:
the SCD pin behind the latch is selected only when ``scan_en`` is 1, and func and bist hold it at
0 by case analysis; shift mode, where the path is real, times it in full. An early sign-off run on
run 22's placement passed ``exceptions`` (the exception covers that one endpoint), ``constrained``
and ``sdc``. Clocking those latches from the core tree instead made the path worse (-1.17 ns on
run 22's routed database with placement parasitics), because the launch flop's data then passed
the open latch within the same core cycle.

``flow/eco_final.tcl`` (run 23) runs ``repair_design`` with 20% slew and capacitance margins after
its setup sizing, with ``test_mode`` and ``scan_en`` freed from case analysis as in the ECO. In
run 23's first ECO it stopped with RSZ-0074 (``found route to 2 pins, expected 3`` on a net whose
third pin is a diode that the ECO's antenna repair added after routing), and the flow's
``.DELETE_ON_ERROR`` removed the ECO's database. The repair now runs on placement parasitics
(commit ``b0949ea``), and run 23's ECO was started again from its routed stage, with the
stale-stage check held off so that the copied constraints did not restart the flow
(``make signoff -o stale-stages``). On run 22's routed database the repair as committed found 28
slew, 7 capacitance and 2 fanout violations under its margins and inserted 27 buffers, with none
left on its own estimate but the board-facing pad pins (a session that stops after the repair, 1
thread).

Run 22
------

SIGNOFF FAIL with 24 checks passing (3 h 36 min). Closed against run 21: crossings (the pending
row has nothing left under it), shift hold at the ``chip_id`` paths, shift output setup at
``out_frame`` (met), and func and bist setup with the false path (0 ns at latch borrowing). Open::

    FAIL  slack   hold/shift/slow_1p08V_125C: -0.50938 ns (at least 0),
          u_core.u_lane_fifo.read_gray[0]$_DFFE_PN0P_/Q to
          u_core.u_lane_fifo.g_read_sync[0].u_sync.u_stage1/D; 4 of 13953 endpoints miss
    FAIL  clocks  slew/func/typ_1p20V_25C: 164.08 ps (at most 150), u_core.chip_id_sampled[1]$_DFF_P_/CLK
          port_skew/shift/slow_1p08V_125C/core_clk: 1.2641 ns (at most 1.2),
          u_core.u_lane_fifo.g_time_sync[1].u_sync.u_stage1/CLK at 1.808, mean 3.072
    OPEN  electrical  slew/func/slow_1p08V_125C: 14 pins over; worst
          u_core.u_gate_counter.u_cell_band0/SCE 2.83 ns (at most 2.507)
    FAIL  antenna  net14537 on Metal2 at u_core.u_bist_bin_b1/bist_a_addr[6]$_DFF_PN0_/D (ratio 288.93)

The shift hold miss is a core register (``read_gray``, ungated, 1.9 ns) launching into the lane
synchronizer, which takes ``core_clk`` through the lane clock mux in shift (about 3.6 ns). The
clock-slew miss is a leaf of the new ``chip_id`` register. Its own checks: scan shift 8 of 8,
xcheck pass, gated share 95.9%, current density 31.0%, IR maps 0.84% and 0.74% at 1.25 x,
utilization 58.2%, power ratio partial 48.6% (miss) and idle 14.0% of 24.66 mW.

Clock insertion by group (``flow/clock_report.tcl`` of commit ``bd5d9c9`` on run 22's final
database, its own nominal extraction, slow corner, func), the "before" of the balance::

    group                                          pins late_min late_mean late_max
    ungated                                          92    1.886    1.914    2.022
    gates from synthesis                             79    2.202    2.262    2.334
    u_core.u_gate_counter                           466    2.477    2.652    2.746
    u_core.u_gate_bist                              302    2.559    2.750    3.021
    u_core.u_gate_window                            373    2.617    3.136    3.341
    u_core.u_gate_line                             1185    2.650    3.404    3.928
    u_core.u_gate_tdi                               240    2.645    3.426    3.612

The same groups after the balance (run 23's final database, same script and extraction)::

    group                                          pins late_min late_mean late_max
    gates from synthesis                             79    2.189    2.256    2.322
    u_core.u_gate_counter                           466    2.488    2.652    2.737
    u_core.u_gate_bist                              302    2.568    2.741    3.001
    u_core.u_gate_window                            373    2.604    3.125    3.327
    ungated                                          92    1.917    3.204    3.339
    u_core.u_gate_line                             1185    2.648    3.405    3.939
    u_core.u_gate_tdi                               240    2.655    3.437    3.616

The ungated group's low end (1.917 ns) is its lockup latch ``scan_lockup_1``, which keeps its
clock (1.898 ns at sign-off's slow corner, where the next pin is at 2.18 ns). Over all core_clk pins the spread hardly changes (1.886 to 3.928 ns in run
22, 1.917 to 3.939 ns in run 23), because its ends are now the fine gates that synthesis inferred
and the wrapper gates of the macros at the early end and the line processor's two gate levels at
the late end. The balance serves the port skew, not the project's skew target.

Run 23
------

SIGNOFF FAIL with 25 checks passing; crossings, and the shift output setup and port skew items,
failed only because their pending rows (run 21's list, which the checkout carried) had nothing
left under them. Closed against run 22: the shift port skew (0.897 ns against 1.2 ns, from 1.264;
the earliest port registers are now flops behind the gates that synthesis inferred
(``line_linger``, 2.11 ns) against a mean of 3.01 ns), the antenna check (the routed round's check found two nets after its reroute, and one round of
repair cleared them), and the
14 slew pins at the counter gate clones. Open::

    FAIL  slack   hold/shift/slow_1p08V_125C: -0.98071 ns (at least 0), line_trig to
          u_core.u_trigger_sync.u_stage1/D; 16 of 13953 endpoints miss
    FAIL  clocks  slew/func/typ_1p20V_25C: 168.28 ps (at most 150), u_core.chip_id_sampled[1]$_DFF_P_/CLK;
          3 of 4204 pins over
    OPEN  electrical  slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_cal0.u_macro/A_BM[31]
          0.6269 ns (at most 0.5952), u_core.u_cal1.u_macro/A_DIN[1] 0.6251 ns

The new shift hold misses come from the balance itself. The ungated registers include the
synchronizers that take the tester's ``line_trig`` and, in shift, the lane flops' time Gray code;
moving their clock about 1.3 ns later costs those inputs' hold. The shift ECO adds delay only at
the lane and ``chip_id`` inputs, and the three ``line_trig`` cells of ``flow/shift_delays.tcl``
were sized for the earlier clock. The worst paths::

    line_trig                               -> u_trigger_sync.u_stage1                -0.981
    u_lane_fifo.lane_time_gray[3]           -> g_time_sync[3].u_sync.u_stage1         -0.231
    u_lane_fifo.lane_time_gray[7]           -> g_time_sync[7].u_sync.u_stage1         -0.202

The next step is to hand the shift ECO every tester input and the register-to-register shift
paths into the synchronizers, each within its functional room; run 22's four misses from the read
pointer (-0.509 ns) are gone in run 23. The two macro pins are short of the routed round's
estimate on placement parasitics; repairing them on the extraction needs the diodes in the global
routes first.

=============================== ============ ============ ============
Figure                          Run 21       Run 22       Run 23
=============================== ============ ============ ============
Checks passing (sign-off)       24           24           25
Func/bist setup, slow           0 (latch)    0 (latch)    0 (latch)
Func hold, fast                 +0.032       +0.046       +0.037
Shift hold, slow                -0.943       -0.509       -0.981
Shift output setup              -0.109       met          met
Shift port skew                 1.496        1.264        0.897
Clock-pin slew (ps)             107.9        164.1        168.3
Electrical pins over            5            14           2
Antenna nets over               0            1            0
Crossings                       6 unlisted   clean        clean
core_clk skew (sign-off)        2.94         2.24         1.98
Power, full load (mW)           29.26        30.05        30.05
Signal wire (um)                2,361,192    2,332,538    2,330,390
=============================== ============ ============ ============

A ``signoff run --record`` on run 23's build with the pending list brought up to date ended
SIGNOFF OPEN with 26 checks passing and slack, clocks and electrical open, and wrote
``signoff.csv``. Own checks of run 23: scan shift 8 of 8 chains, xcheck pass, gated share 95.9%,
current density 31.0%, IR maps 0.84% and 0.74% at 1.25 x, utilization 58.2%, power ratio partial
48.6% (miss) and idle 14.1% of 24.67 mW.

Times are in ns unless marked. Bench 16 of 16, equivalence, RTL matching, gatesim 24 of 24,
mutants 27 of 30 and 18 of 20, coverage 96.9% and 92.0%, IR 0.67% and 0.59%, LVS 25 of 25 and the
kit's main and density DRC decks pass in runs 22 and 23. The kit's extra DRC rules were not run.
