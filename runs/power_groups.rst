Power by clock gate, run 25
===========================

The core clock reaches its registers through the twelve coarse gates near the trunk (the counter,
line and BIST gates cloned by band), through the gates in the SRAM wrappers, which hang on the same
trunk beside the coarse gates, and through the gates that synthesis adds for register banks. Run 25
(clean checkout of ``ef58de6``, RTL ``c4cc5aa``) passes idle at 14.2% of its 24.69 mW full load
and misses partial load at 48.6%, 0.90 mW above the 45% limit. This record splits the standard-cell
power that the ratio check judges over those gates, to show where the partial-load power goes.

Both databases were measured with the check's own activity and settings. The routed database is
the ``cordoba_chip.odb`` copy in run 25's power-check folder, with ``6_final.spef``. The
clock-tree stage (``4_cts.odb`` and ``4_cts.sdc`` of run 25) had no activity yet, so
``scripts/power_ratio.sh`` was run on it first with ``POWER_SPEF`` empty. Its figures rest on
placement parasitics and are estimates. That run reported the expected miss::

  workload standard-cell power 24.759618 mW, 96.2% of pins annotated from the SAIF (estimate: placement parasitics)
  idle standard-cell power 3.548489 mW, 96.2% of pins annotated from the SAIF (estimate: placement parasitics)
  partial standard-cell power 12.080840 mW, 96.2% of pins annotated from the SAIF (estimate: placement parasitics)
  FAIL power_ratio: idle 14.3% (limit 15), partial 48.8% (limit 45) of 24.759618 mW full load, ...

By group
--------

Figures are full / partial / idle load, in mW at the typical corner. "Open" is the share of core
cycles in which the gate passes a pulse. The three largest excesses at partial load are marked
with an asterisk.

========================================= ===== ================== ==================== ==================== ========== =========
Group                                     Flops Open %             Routed mW            Tree stage mW        Expected % Excess mW
                                                                                        (estimate)
========================================= ===== ================== ==================== ==================== ========== =========
u_core.u_gate_counter (3 cells) *         466   99.6 / 50.9 / 2.0  5.87 / 2.93 / 0.12   5.94 / 2.96 / 0.12   22.0       1.655
u_core.u_gate_window                      373   100.0 / 54.4 / 0.2 4.43 / 1.20 / 0.00   4.44 / 1.20 / 0.00   22.0       0.713
u_core.u_gate_merge *                     255   100.0 / 71.8 / 0.5 2.60 / 1.05 / 0.01   2.62 / 1.05 / 0.01   22.0       0.724
u_core.u_gate_reference *                 78    100.0 / 95.9 / 0.5 1.04 / 0.97 / 0.01   1.05 / 0.97 / 0.01   22.0       0.742
u_core.u_gate_cfg                         396   100.0 / 71.8 / 2.2 1.06 / 0.59 / 0.02   1.05 / 0.59 / 0.02   25.0       0.384
u_core.u_gate_line (2 cells)              1185  18.1 / 4.5 / 2.0   1.96 / 0.50 / 0.04   1.97 / 0.50 / 0.03   4.5        0.000
u_core.u_gate_cal0                        65    100.0 / 30.9 / 0.2 0.84 / 0.24 / 0.00   0.83 / 0.24 / 0.00   25.0       0.046
u_core.u_gate_cal1                        65    100.0 / 31.1 / 0.2 0.82 / 0.24 / 0.00   0.82 / 0.25 / 0.00   25.0       0.047
u_core.u_gate_expiry                      8     100.0 / 92.0 / 0.2 0.26 / 0.13 / 0.00   0.26 / 0.13 / 0.00   22.0       0.095
u_core.u_gate_tdi                         240   18.1 / 4.5 / 2.0   0.38 / 0.09 / 0.01   0.37 / 0.09 / 0.01   4.5        0.000
u_core.u_gate_binner                      13    83.6 / 23.7 / 0.2  0.24 / 0.07 / 0.00   0.24 / 0.07 / 0.00   22.0       0.005
u_core.u_gate_bist (4 cells)              301   0.0 / 0.0 / 0.2    0.06 / 0.02 / 0.02   0.06 / 0.02 / 0.02   0.0        0.000
u_core.u_cal1.u_gate                      0     43.5 / 12.2 / 0.0  0.03 / 0.01 / 0.00   0.03 / 0.01 / 0.00   10.9       0.001
u_core.u_cal0.u_gate                      0     43.5 / 12.1 / 0.0  0.03 / 0.01 / 0.00   0.03 / 0.01 / 0.00   10.9       0.001
u_core.u_bin_b1.u_gate_a and _b (2 cells) 0     15.2 / 4.3 / 0.0   0.02 / 0.01 / 0.00   0.02 / 0.01 / 0.00   3.8        0.001
u_core.u_bin_a1.u_gate_a and _b (2 cells) 0     15.0 / 4.3 / 0.0   0.02 / 0.01 / 0.00   0.02 / 0.01 / 0.00   3.7        0.001
u_core.u_bin_b0.u_gate_a and _b (2 cells) 0     14.3 / 3.9 / 0.0   0.02 / 0.01 / 0.00   0.02 / 0.01 / 0.00   3.6        0.000
u_core.u_bin_a0.u_gate_a and _b (2 cells) 0     14.4 / 3.8 / 0.0   0.02 / 0.01 / 0.00   0.02 / 0.01 / 0.00   3.6        0.000
u_core.u_tdi1.u_gate_a and _b (2 cells)   0     8.9 / 2.2 / 0.0    0.01 / 0.01 / 0.00   0.02 / 0.01 / 0.00   2.2        0.000
u_core.u_tdi0.u_gate_a and _b (2 cells)   0     8.9 / 2.2 / 0.0    0.01 / 0.01 / 0.00   0.02 / 0.01 / 0.00   2.2        0.000
tree in front of the gates                                         0.79 / 0.79 / 0.79   0.81 / 0.81 / 0.81
ungated core_clk registers                109                      1.78 / 1.75 / 1.74   1.81 / 1.79 / 1.77
gates from synthesis only                 79                       0.30 / 0.17 / 0.07   0.29 / 0.17 / 0.07
balance cells                                                      0.07 / 0.07 / 0.07   0.07 / 0.07 / 0.07
lane_clk domain                           566                      1.71 / 0.99 / 0.53   1.72 / 1.00 / 0.54
inputs, ties and rest                                              0.30 / 0.13 / 0.04   0.19 / 0.09 / 0.04
sum of the rows                           4199                     24.69 / 12.01 / 3.50 24.76 / 12.08 / 3.55
standard cells of the check                                        24.69 / 12.01 / 3.50 24.76 / 12.08 / 3.55
========================================= ===== ================== ==================== ==================== ========== =========

No macro sits behind a coarse gate. Each SRAM takes its clock from its own wrapper gate (one for a
1P macro, one per port for a 2P macro, counted as one group), which clocks nothing else. The macros
themselves are outside the standard cells, as in the check: 1.334 / 0.146 / 0.003 mW in all, the
calibration memories 0.258 / 0.009 / 0.000 mW each and the count buffers 0.19 to 0.21 / 0.031 to
0.033 / 0.000 mW each. The pads (4.60 / 3.76 / 3.77 mW, the ``core_clk`` pad 0.02 mW of it) are
left out too. The rows add up to the check's totals within 0.0001 mW at every load, on both
databases. The tree stage ranks the gate groups as the routed layout does, each within 0.07 mW.

The same groups of the routed database by part:

=============================== ===================== ===================== ===================== =====================
Group                           Tree and wire         Gate cell             Registers             Logic
=============================== ===================== ===================== ===================== =====================
u_core.u_gate_counter           3.289 / 1.681 / 0.066 0.010 / 0.009 / 0.005 2.332 / 1.167 / 0.046 0.235 / 0.068 / 0.001
u_core.u_gate_window            1.795 / 0.543 / 0.001 0.003 / 0.003 / 0.002 1.400 / 0.350 / 0.001 1.230 / 0.305 / 0.001
u_core.u_gate_merge             1.054 / 0.472 / 0.002 0.003 / 0.003 / 0.002 1.009 / 0.388 / 0.002 0.539 / 0.185 / 0.000
u_core.u_gate_reference         0.622 / 0.596 / 0.003 0.003 / 0.003 / 0.002 0.379 / 0.343 / 0.006 0.040 / 0.024 / 0.000
u_core.u_gate_cfg               0.587 / 0.387 / 0.010 0.003 / 0.004 / 0.002 0.349 / 0.159 / 0.003 0.120 / 0.044 / 0.001
u_core.u_gate_line              1.111 / 0.278 / 0.020 0.004 / 0.004 / 0.004 0.595 / 0.153 / 0.008 0.254 / 0.068 / 0.004
u_core.u_gate_cal0              0.419 / 0.123 / 0.000 0.003 / 0.003 / 0.002 0.241 / 0.070 / 0.000 0.173 / 0.049 / 0.000
u_core.u_gate_cal1              0.411 / 0.122 / 0.000 0.003 / 0.003 / 0.002 0.238 / 0.071 / 0.000 0.164 / 0.048 / 0.000
u_core.u_gate_expiry            0.070 / 0.064 / 0.000 0.003 / 0.003 / 0.002 0.047 / 0.032 / 0.000 0.142 / 0.028 / 0.000
u_core.u_gate_tdi               0.249 / 0.062 / 0.004 0.002 / 0.002 / 0.002 0.113 / 0.028 / 0.001 0.012 / 0.003 / 0.000
u_core.u_gate_binner            0.151 / 0.043 / 0.000 0.004 / 0.003 / 0.002 0.057 / 0.017 / 0.000 0.025 / 0.007 / 0.000
u_core.u_gate_bist              0.000 / 0.000 / 0.008 0.007 / 0.007 / 0.007 0.006 / 0.002 / 0.003 0.050 / 0.015 / 0.000
u_core.u_cal1.u_gate            0.027 / 0.008 / 0.000 0.005 / 0.003 / 0.002
u_core.u_cal0.u_gate            0.027 / 0.008 / 0.000 0.005 / 0.003 / 0.002
u_core.u_bin_b1.u_gate_a and _b 0.019 / 0.005 / 0.000 0.005 / 0.004 / 0.003
u_core.u_bin_a1.u_gate_a and _b 0.019 / 0.005 / 0.000 0.005 / 0.004 / 0.003
u_core.u_bin_b0.u_gate_a and _b 0.018 / 0.005 / 0.000 0.005 / 0.004 / 0.003
u_core.u_bin_a0.u_gate_a and _b 0.018 / 0.005 / 0.000 0.005 / 0.004 / 0.003
u_core.u_tdi1.u_gate_a and _b   0.011 / 0.003 / 0.000 0.004 / 0.003 / 0.003
u_core.u_tdi0.u_gate_a and _b   0.011 / 0.003 / 0.000 0.004 / 0.003 / 0.003
tree in front of the gates      0.792 / 0.792 / 0.792
ungated core_clk registers      1.261 / 1.261 / 1.261                       0.478 / 0.459 / 0.459 0.040 / 0.033 / 0.017
gates from synthesis only       0.119 / 0.075 / 0.046                       0.085 / 0.050 / 0.025 0.093 / 0.046 / 0.003
balance cells                   0.073 / 0.073 / 0.073
lane_clk domain                 0.809 / 0.545 / 0.354                       0.815 / 0.402 / 0.168 0.085 / 0.042 / 0.012
inputs, ties and rest                                                                             0.298 / 0.125 / 0.043
=============================== ===================== ===================== ===================== =====================

How the split is made
---------------------

``scripts/power_groups.py`` runs ``scripts/power_groups.tcl`` once per workload. The Tcl sources
``scripts/power_ratio.tcl`` itself, so the Liberty files, constraints, parasitics, SAIF window and
report are those of the check, and then writes every instance's power and pins. Each register,
macro and clock cell joins the group of the outermost RTL clock gate above its clock pin, as in
the clock report (a coarse gate and its band clones are one group). Tree cells in front of the
gates that reach no gate through buffers belong to the ungated row, and the delay cells of the
tree balance have a row of their own. A coarse gate's internal and leakage power is its "gate
cell" column, and the switching of its output net goes to the tree behind it. A register counts
whole (clock pin, internal power and its output net). A combinational cell takes the mean of the
shares of its input pins, where a pin driven by a register, macro or clock cell carries that
group and one driven by a pad, a tie or nothing carries the last row. The shares are worked out
from the registers forward, so a cell with three inputs from the window and one from the merge
puts 75% of its power on the window. The script reads the reports and SAIF windows of the check's
folder (``POWER_CHECK``) and stops with a FAIL line when its rows and the check's standard cells
differ by more than 1%.

The open share is the toggle count of the gate cell's ``GCLK`` in the check's SAIF window,
halved, over the window's length in 8.695 ns cycles. For a group of several cells the largest is
taken. Clones share their enable and gave the same share to 0.05%. The excess at partial load
is P x (s - e) / s, where s is the open share, P is the group's dynamic power without the gate
cell, and e is the share that the load itself asks for. That is 22% (the share of cycles with an
event at 25 Mevents/s) for the event-path stage gates (merge, reference, window, expiry, binner
and counter). For the configuration, calibration, line, TDI and BIST gates and the wrapper gates
it is a quarter of the full-load share, since both the event rate and the line rate drop to a
quarter. A calibration gate opens for the event words of its own lane only, so it is held to a
quarter of its share too. With 22% instead, its excess would be 0.070 mW (``u_gate_cal0``) and
0.071 mW (``u_gate_cal1``) rather than 0.046 and 0.047 mW.

Largest excesses
----------------

The three largest excesses at partial load add to 3.12 mW on the routed database, against the
0.90 mW by which partial load misses its limit. The window gate follows at 0.713 mW, within
0.011 mW of the merge gate, in the same order at the tree stage.

- ``u_gate_counter`` (1.655 mW, open 50.9%). Its enable is ``hit_valid || bin_valid ||
  counter_busy || line_need || event_control``, and ``counter_busy`` in ``bin_counter`` covers the
  access, update and last stages of the four macro pipelines. A hit therefore holds the gate open
  for about five cycles, from ``hit_valid`` to the last forwarding stage. The binner gate, open for
  two cycles per hit, shows a hit about every eight cycles at partial load, so the counter's clock
  runs about half the time. The line pass adds its 4.5%. The counter's clock tree spans the die in
  three bands and takes 1.68 mW of the group's 2.93 mW.
- ``u_gate_reference`` (0.742 mW, open 95.9%). Its enable adds ``window_busy`` to the merge's
  terms, and ``window_busy`` is high while any window entry is valid. An entry lives about nine
  cycles (COINC_TIME 32) plus the lag of the reference, and at partial load an event comes about
  every 4.6 cycles, so the window is seldom empty and the reference clock stops in only 4.1% of
  the cycles. The six 13-bit delay stages are clocked in all the others, although the lane time
  that they carry moves once per lane cycle (2.3 core cycles).
- ``u_gate_merge`` (0.724 mW, open 71.8%). Its enable is ``fifo_pending || !fifo_empty ||
  merge_busy || event_control``, and ``merge_busy`` covers the entry register, the three
  calibration wait stages and ``ev_valid``. Each FIFO entry with an event keeps the merge open for
  about seven cycles, from the pointer crossing to ``ev_valid``, and such entries arrive about
  every five core cycles at partial load (two lanes with an event about every nine cycles each), so
  the pipeline rarely drains between them.

Power that runs in every cycle
------------------------------

In idle, 3.06 of the 3.50 mW are in three rows. The ungated ``core_clk`` registers (109 flops,
among them the ``out_tx`` registers, the lane FIFO's read side and the gate enables) have a tree of
their own from the tree builder, ``clkbuf_regs_0_core_clk`` and the 44 ``sg13g2_buf_16`` below it,
which takes 1.17 of the row's 1.26 mW of tree power at every load. The tree in front of the gates
takes 0.79 mW, and the lane clock domain 0.53 mW. The 11 balance cells take 0.07 mW. At partial
load the rows without a gate of their own add to 3.90 mW.

The counter, reference and merge enables
----------------------------------------

The three largest excesses were then taken into the RTL (the specification's section RTL freeze
gives each change): the counter's pipeline stages load per macro behind their own valid bits and
its coarse gate no longer follows the last stage and the saturation pulse, each stage of the time
reference loads only when its input differs, and the merge gate no longer follows ``ev_valid``.
The bench passes 16 of 16 runs on the RTL, mutants 27 of 30 and 18 of 20 with the same five
survivors, coverage 96.9% of lines and 92.2% of branches. The new RTL was synthesized and placed
with the flow in a build folder of its own and taken through the flow's clock-tree stage, and the
power check and this split were run on that stage (placement parasitics, estimates):

===================== ==================== ==================== ==================== ====================
Group                 Open %, run 25 tree  Open %, new RTL      mW, run 25 tree      mW, new RTL
===================== ==================== ==================== ==================== ====================
``u_gate_counter``    99.6 / 50.9 / 2.0    98.7 / 43.9 / 2.0    5.94 / 2.96 / 0.12   1.80 / 0.61 / 0.02
``u_gate_reference``  100.0 / 95.9 / 0.5   100.0 / 95.9 / 0.5   1.05 / 0.97 / 0.01   0.91 / 0.68 / 0.01
``u_gate_merge``      100.0 / 71.8 / 0.5   100.0 / 67.5 / 0.5   2.62 / 1.05 / 0.01   2.76 / 1.09 / 0.01
standard cells                                                  24.76 / 12.08 / 3.55 20.24 / 9.20 / 3.24
===================== ==================== ==================== ==================== ====================

The counter change saves 4.1 mW at full load and 2.35 mW at partial load, the reference change
0.29 mW at partial load, and the merge change nothing that can be told from the 0.3 mW by which
two trees differ. Partial load falls from 48.8% to 45.5% of full load, still over 45%, and idle
rises from 14.3% to 16.0%, over its 15%, because full load falls more than the 3.1 mW that runs
in every cycle. The same RTL with the right-sized tree of trial ct3 (``runs/clock_distribution.rst``)
reads 18.56 mW at full load, idle 14.4% and partial load 44.6% at the tree stage: both ratios pass
there, by 0.10 and 0.08 mW, less than the 0.3 mW of tree-to-tree noise. Neither has been routed.

What was not run
----------------

The split is a model. The equal share over input pins is one rule among several, and the excess
takes every dynamic part of a group to scale with its open cycles, while the data switching of
its registers and logic follows the events, so it is an upper estimate of what a narrower enable
could save. The tree-stage figures are estimates from placement parasitics, and the new RTL has
not been routed, nor checked for equivalence (sign-off's check compares against the routed
netlist). The script was seen to fail on a partial-load SAIF with the
coarse gates' instances removed, on a truncated dump and on a check report whose clock row was
raised by 10%.

Release 1.2 (run 28)
--------------------

``make power-groups`` on run 28's routed database (release 1.2, RTL ``846db3f``, the check's
SAIF names nested) adds its rows to the check's 18.53 / 8.22 / 2.61 mW within 0.0002 mW. The
largest excesses at partial load are now::

  largest excess: u_core.u_gate_merge 0.694 mW, u_core.u_gate_window 0.645 mW, u_core.u_gate_reference 0.523 mW

The counter gate's excess fell from 1.655 to 0.278 mW with the per-macro stage enables. The time
reference's gate still passes 95.9% of partial-load cycles, and its tree and wire draw 0.37 mW
there, although its registers now load only on change, and the merge gate passes 67.5%. What runs
in every cycle is 0.57 mW of tree in front of the gates, 1.24 mW for the ungated core_clk
registers and their tree, 0.52 mW in the lane domain and 0.07 mW of balance cells (idle). These
are where the 0.12 mW of partial-load margin and the 0.17 mW of idle margin would have to grow.
