Clock trunk trials (run 16)
===========================

Run 16 tried a buffered trunk for the core clock on run 15's placed database (``3_place.odb`` of
variant ``r15``, RTL of commit ``4e5468c``). ``flow/clock_trunk.tcl`` finds the ``core_clk`` pad's
core-side net, lays an H-tree of ``sg13g2_buf_16`` from the pad to the centre of the core and from
there to two branch points and four taps at the centres of four equal bands, moves every sink of the
pad net to the tap of its band, and hands the tree builder the tap nets and every clock-gate output
as roots (``-clk_nets``). ``make clock-trunk-trial`` runs it through the tree and reports clock
arrival by gate group (``flow/clock_groups.tcl``, slow corner, placement parasitics, core_clk
register pins). With ``CLOCK_TRUNK_TRIAL=stock`` the same report is made on the flow's own tree of
the same placement (run 15's ``4_cts.odb``, built with the band clones of ``flow/clock_gate_split.tcl``).

Two trials were run, with stages of 250 um (13 buffers from pad to tap) and of 500 um (7 buffers).
The second ran through ``make clock-trunk-trial CLOCK_TRUNK_STAGE=500``. The first ran before that
target existed, from the same trunk script and an earlier copy of the group report that mixed the
lane-domain registers into the ungated groups, so those two rows are not separated for it.
The tool's lines for the second::

    [INFO FLW-0940] Clock trunk: 12 buffers, 4 to the centre, 2 to each branch, 1 to each tap.
    [INFO FLW-0941] Leaf trees on 111 clock nets.

The tree builder refused the test-mode clock muxes' outputs and the clock inverters' outputs as
roots (``CTS-0056 Error when finding -clk_nets in DB``), so they were left out of the list, and the
lane-domain registers behind ``u_lane_clk_mux`` got no tree in these trials. Their figures are not
in the table.

Arrival in ns at the slow corner, on placement parasitics:

========================================== ====== ================== ================== ==================
Group (gate levels, outermost coarse gate) Pins   Stock tree         Trunk, 250 um      Trunk, 500 um
                                                  min / mean / max   min / mean / max   min / mean / max
========================================== ====== ================== ================== ==================
0, ungated                                 80     1.86 / 1.88 / 1.94 not separated      2.15 / 2.33 / 2.41
1, fine gate only                          97     2.72 / 2.81 / 2.96 not separated      2.49 / 2.75 / 2.97
1, counter                                 466    3.04 / 3.26 / 3.37 3.26 / 3.34 / 3.42 2.87 / 2.95 / 3.04
1, BIST                                    274    3.11 / 3.36 / 3.75 3.22 / 3.51 / 4.05 2.83 / 3.13 / 3.66
1, window                                  323    3.49 / 3.52 / 3.55 3.72 / 3.80 / 3.90 3.33 / 3.42 / 3.51
1, merge                                   202    3.13 / 3.25 / 3.27 3.84 / 3.95 / 3.98 3.46 / 3.57 / 3.59
2, line processor                          1,132  3.75 / 4.22 / 4.71 4.17 / 4.54 / 5.15 3.79 / 4.16 / 4.78
2, configuration                           375    3.61 / 3.67 / 3.79 4.26 / 4.32 / 4.43 3.87 / 3.94 / 4.04
2, TDI                                     233    3.44 / 3.86 / 4.03 3.97 / 4.38 / 4.55 3.59 / 4.00 / 4.17
All core_clk register pins                 3,623  1.86 to 4.71       2.53 to 5.15       2.15 to 4.78
Skew                                              2.85               2.62               2.64
========================================== ====== ================== ================== ==================

The trunk levels the bands, but the skew stays, because it does not come from the length of the
die. It comes from the gate levels. Within the stock tree, one level of gating adds 1.2 to 1.6 ns
to the ungated registers' arrival and the second level another 0.4 to 0.7 ns. The gates are
``sg13g2_slgcp_1``, the only size of clock gate in the library, and each drives a sub-tree of
its own that the builder, given the gate outputs as separate roots, does not balance against the
other levels. The latest registers (line processor, two levels) stay at 4.2 ns mean with the
trunk, so neither target (0.5 ns of skew, 2.5 ns of insertion) is within reach of a trunk alone.

Two further trials followed that diagnosis, on the same placement and the 500 um trunk.
``flow/clock_gate_fold.tcl`` moves every fine gate behind a coarse gate onto the coarse gate's own
clock and feeds it the AND of the two enables (69 fine gates), so every register sees at most one
gate. The two enables are latched in the same low phase, and the test enable of both gates comes
from one source (checked through its buffer tree), so the gated clock carries the same pulses in
every mode. ``flow/clock_gate_cluster.tcl`` then clones every gate with more than 16 registers,
halving its registers along the longer side of their box until each clone drives one close group
(236 clones). ``make clock-trunk-trial CLOCK_TRUNK_TRIAL=folded`` and ``=clustered`` run them::

    [INFO FLW-0950] Fine clock gates moved to their coarse gate's clock: 69.
    [INFO FLW-0960] Clock gate clones by cluster: 236.
    [INFO FLW-0941] Leaf trees on 321 clock nets.

========================================== ====== ================== ================== ==================
Group                                      Pins   Trunk, 500 um      One gate level     One level, gates
                                                                                        in clusters of 16
========================================== ====== ================== ================== ==================
0, ungated                                 80     2.15 / 2.33 / 2.41 2.17 / 2.42 / 2.53 2.16 / 2.72 / 2.82
1, gate on the trunk (all groups)          3,543  2.49 to 4.78       2.49 to 4.11       2.57 to 3.70
All core_clk register pins                 3,623  2.15 to 4.78       2.17 to 4.11       2.16 to 3.70
Skew                                              2.64               1.94               1.53
========================================== ====== ================== ================== ==================

One gate level and small gate clusters take the skew from 2.85 ns (stock tree) to 1.53 ns and the
latest register from 4.71 ns to 3.70 ns. Both targets are still missed. What remains is the trunk
itself, about 2 ns from the pad to a tap at the slow corner (the ungated registers sit one leaf
tree below it), and the spread of the leaf trees that the tree builder hangs below each gate,
about 1 ns between clusters. Reaching 0.5 ns of skew and 2.5 ns of insertion needs a faster trunk
(a wider wire on Metal5 at a non-default rule, fewer and larger stages) and leaf trees built
together with their gates rather than one root at a time.

The fold also costs power that these trials did not measure: the leaf trees in front of the fine
gates run on every cycle where the coarse gate used to stop them. Sign-off's equivalence check
has not been run on a folded netlist. None of the trials was routed, and the flow still builds the
stock tree with band clones (``flow/pre_cts.tcl``).
