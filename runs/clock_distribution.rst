Core clock distribution trials (clock-tree stage)
=================================================

Run 25's tree misses the project's clock targets by a wide margin: core_clk reaches its register
and macro pins between 1.93 and 4.14 ns at the slow corner on the routed database (2.21 ns of
skew, 0.5 ns allowed; latest 4.14 ns, 2.5 ns allowed), and the clock network is 12.75 of the
30.08 mW at full load. Before changing it we read the tree of run 25 itself.

What the tree is made of
------------------------

Every clock buffer of run 25 is an ``sg13g2_buf_16``: 1,681 of them drive clock nets in the final
database, for 4,204 clock pins, about 2.5 pins per buffer. The flow let the tree builder choose
its buffers and set a stage length of 100 um (``CTS_BUF_DISTANCE``), so a wire of 400 um becomes a
chain of four large buffers. The clock path to the latest register on the routed database shows
the rest of the cause (slow corner, sign-off's SPEF)::

    0.218    8.913 ^ core_clk (in)
    0.188    9.101 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
    0.210    9.311 ^ wire16472/X (sg13g2_buf_16)
    0.187    9.498 ^ clkbuf_0_core_clk_core/X (sg13g2_buf_16)
    ...      (four buf_16 in a row, 0.10 to 0.16 ns each)
    0.389   10.560 ^ u_core.u_gate_line.u_cell/GCLK (sg13g2_slgcp_1)
    ...      (three buf_16)
    0.189   11.205 ^ _68655_/GCLK (sg13g2_slgcp_1)
    ...      (eight buf_16, 0.10 to 0.14 ns each)
    0.226   12.336 ^ eco_clock_leaf_117762/X (sg13g2_buf_8)
            12.336 ^ u_core.u_line_proc.y3[15]$_DFFE_PP_/CLK

The register passes two gates (the line processor's coarse gate and a gate that synthesis added
for its register bank), and below each gate the builder hangs a tree of its own, whose depth
follows the gate's fanout. Registers without a gate sit one gate and one sub-tree earlier, and
run 23's delay cells (``flow/clock_balance.tcl``) pull them back to the mean.

The power split of ``runs/power_groups.rst`` shows what this costs: the tree in front of the gates
and the ungated registers' own tree run in every cycle (0.79 and 1.26 mW of the 3.50 mW in idle),
and the gated trees' buffers and wire are the largest part of every gated group.

Trials
------

Each trial starts from run 25's placement (``3_place.odb``, clean checkout of ``ef58de6``) and
runs the flow's clock-tree stage with the tree's timing repair. The clock figures are the flow's
own clock report (``4_cts_clocks.rpt``, slow corner, placement parasitics), and power is
``scripts/power_ratio.sh`` on the stage's database with placement parasitics. Both are estimates:
at this stage run 25 read 2.54 to 4.67 ns and 48.8%, where its routed database read 1.93 to
4.14 ns and 48.6%.

========= ==================================================================== ======================= ======================
Trial     Distribution                                                         core_clk min/mean/max,  Full load mW, idle,
                                                                               skew (ns)               partial load
========= ==================================================================== ======================= ======================
run 25    the flow's: builder's choice of buffers (all ``buf_16``), 100 um      2.536 / 3.778 / 4.671,  24.76, 14.3%, 48.8%
          stages, coarse gates cloned by 800 um band, up to three gate levels,  2.135
          ungated registers delayed by balance cells
ct1       fine gates folded onto the root (one gate level), every gate cloned  2.125 / 3.006 / 3.472,  25.88, 24.6%, 54.7%
          into clusters of 16, still all ``buf_16``, 300 um stages              1.347
ct3       run 25's gates with ``buf_4``, ``buf_8`` and ``buf_16`` (``buf_16``   2.120 / 3.531 / 4.145,  21.86, 13.1%, 47.7%
          at the root, ``buf_8`` at the leaves), 300 um stages, leaf clusters   2.025
          of 12 within 80 um
ct4       one gate level as ct1, ungated sinks in clusters behind ``buf_2``    2.667 / 2.878 / 3.067,  25.00, 22.2%, 53.2%
          stand-ins, right-sized buffers as ct3, no balance cells              0.399
ct5       two gate levels: coarse gates by band, fine gates cloned into        2.483 / 3.239 / 3.644,  24.10, 12.3%, 48.1%
          clusters of 16, stand-ins for registers straight on a coarse gate,   1.161
          right-sized buffers
ct6       as ct5, with a first-level stand-in for everything on the pad net    2.480 / 3.152 / 3.572,  24.24, 12.8%, 48.3%
          that has no coarse gate                                              1.092
ct7       leaf level as ct5, then coarse gates cloned into clusters of eight   2.679 / 3.110 / 3.454,  24.98, 13.7%, 49.1%
          leaf drivers (36 clones)                                             0.775
========= ==================================================================== ======================= ======================

Every trial kept the tree stage's timing: after the tree's repair the worst setup is the lockup
latch's 0 ns of borrowing and the worst hold +0.049 to +0.051 ns (run 25 at this stage: +0.043 ns).
Trial ct2 (an earlier form of ct4) is left out: its power run could not build, because a stand-in
buffer and its net had the same name.

Three findings follow.

- Right-sized buffers and longer stages (ct3) save 2.9 mW at full load (12% of the standard-cell
  power) and 0.5 ns of insertion, and lower the partial-load ratio by 1.1 points. They change
  nothing in the structure, so the skew stays.
- One gate level (ct1, ct4) gives the balance: with every register behind one gate clone or one
  stand-in and the builder's tree below it, the whole of core_clk falls within 0.40 ns (ct4). The
  price is power that runs in every cycle, about 2.7 mW in idle, because every fine gate's clock
  pin and the tree that reaches it now sit in front of the coarse gates. Idle reaches 22% of full
  load against 15%, so one gate level is not taken.
- With two levels the builder's trees between the levels decide the skew. It adds a root buffer
  to a net with several sinks and none to a net with one, and its depth grows with the sink count,
  so a coarse gate that drives a single leaf driver (the expiry bits' gate, 2.68 ns in ct7) is a
  level ahead of one that drives eight. The levels have to be equal by construction, with the
  buffers between the levels placed by the script and the builder left only the top tree.

Levels built by the script
--------------------------

``flow/clock_distribution.tcl`` in its present form builds everything below the top tree itself.
Each fine gate is cloned into leaf clusters (at most 16 registers within 80 um), each coarse gate
into tap clusters (at most eight leaf drivers within 300 um), a ``sg13g2_buf_1`` stand-in takes a
missing gate's place at either level, and every leaf and tap driver drives placed buffers only
(``sg13g2_buf_8``, at most eight loads, the library's fanout limit). The clock muxes' outputs get
the same levels and a small tree of tap buffers, since the builder refuses them as roots
(CTS-0056). The builder then builds only the top tree, from the ``core_clk`` and ``lane_clk`` pad
nets to the tap drivers (``-clk_nets``). Each step below came from the clock path of the earliest
and latest pins of the trial before it.

========= ==================================================================== ======================= ======================
Trial     Change against the trial before                                      core_clk min/mean/max,  Full load mW, idle,
                                                                               skew (ns)               partial load
========= ==================================================================== ======================= ======================
ct8       leaf and tap buffers behind every driver, builder on the pad nets    2.518 / 2.818 / 4.026,  not run
          only                                                                 1.507
ct9       leaf clusters bounded to 80 um (a fine gate clone drove 801 and      2.720 / 2.923 / 3.235,  22.84, 18.9%, 52.0%
          963 um nets at 0.95 ns of slew); clock inverters cloned first        0.515
ct10      tap clusters bounded to 300 um (a 928 x 453 um tap net cost          2.678 / 2.921 / 3.103,  23.48, 20.5%, 53.0%
          0.5 ns); a tree of tap buffers on each mux output                    0.425
ct11      stand-ins ``sg13g2_buf_1`` (0.18 ns at 20 fF against the gate's      2.669 / 2.897 / 3.060,  22.13, 19.6%, 52.0%
          0.22 ns; ``buf_2`` left the ungated registers 0.2 ns early) and      0.391
          tap buffers ``buf_8``
ct12      top-tree stages of 500 um instead of 300 um (six buffers from the    2.475 / 2.719 / 2.940,  21.91, 18.8%, 51.5%
          pad to a tap become four)                                            0.465
ct13      leaf clusters within 150 um (fewer clones)                           2.442 / 2.744 / 2.977,  20.13, 18.3%, 50.8%
                                                                               0.535
========= ==================================================================== ======================= ======================

The lane clock's skew fell with them, from 0.500 ns (ct7) to 0.202 ns (ct11, ct12). Clock-pin slew,
read as ``slew_max`` on all 4,218 register and macro clock pins with the slow and fast libraries
loaded, is at most 63 ps in ct9 to ct12 (the typical library was not loaded). After the tree's
repair the worst setup is the lockup latch's 0 ns in every trial, and the worst hold +0.045 ns in
ct11 and ct12 (+0.038 in ct10, +0.010 in ct13), under the +0.05 ns that the tree stage of the flow
keeps: the repair reached +0.051 ns and the detailed placement after it lost 6 ps at the lane
receivers' inputs at the fast corner.

ct12 meets the skew target at this stage (0.465 ns against 0.5) with its latest pin at 2.94 ns,
which routing would lower by about the 0.5 ns seen in run 25 (not measured). Its power does not
pass: idle rises to 18.8% of full load and partial load to 51.5%. A split of ct11's idle power by
the role of each clock cell puts 1.79 mW in the top tree, 0.72 mW in the buffers behind stand-ins,
0.33 mW in the lane domain's levels, 0.25 mW in the coarse gates and their clones, 0.19 mW in the
stand-ins and 0.16 mW in the fine gates. The levels that make the skew (about 650 fine gate clones,
1,050 leaf and 195 tap buffers) are clocked in every cycle wherever no gate stands above them, and
the coarse gates' clones on the top tree multiply the always-running part.

Two further points are open. About 100 clock gate clones share the ``test_mode`` nets of their
originals, which reach up to 131 SCE pins in ct9 and slews up to 2.92 ns against the library's
2.51 ns, probably because the flow's repair sees ``test_mode`` as a constant (not checked). And no
trial was routed.

On the new RTL
--------------

The RTL of commit ``846db3f`` lowers full load by 4.5 mW, so the distribution was judged again on
its placement (the build of the tree-stage estimate in ``runs/power_groups.rst``). Trials cd14 to
cd21 start from ct12 and aim at the cells that run in every cycle, read from a split of each trial's
idle power by the role of each clock cell.

========= ==================================================================== ======================= ======================
Trial     Change against the trial before                                      core_clk min/mean/max,  Full load mW, idle,
                                                                               skew (ns)               partial load
========= ==================================================================== ======================= ======================
cd14      ct12 as it stood, on the new RTL                                     2.478 / 2.712 / 2.918,  19.44, 20.6%, 49.6%
                                                                               0.440
cd15      tap clusters of 16 within 450 um (164 coarse clones on the top       2.486 / 2.814 / 3.227,  18.69, 17.5%, 47.5%
          tree instead of 206 sinks)                                           0.742
cd16      cd14 with the top tree in ``buf_8`` (the builder sizes the whole     2.627 / 2.853 / 3.041,  19.01, 18.8%, 48.5%
          top tree after its root buffer; all 43 were ``buf_16``)              0.414
cd17      cd16 with tap clusters of 16 within 300 um                           2.636 / 2.934 / 3.286,  18.86, 18.2%, 48.0%
                                                                               0.650
cd18      cd15 and cd16, with one tap root buffer behind every tap driver      2.733 / 2.931 / 3.164,  19.14, 16.9%, 47.4%
          (clones driving two tap buffers 450 um apart came 0.3 ns late)       0.431
cd19      ``buf_4`` leaf buffers behind the ungated stand-ins                  2.733 / 2.930 / 3.164,  18.99, 16.2%, 47.0%
                                                                               0.431
cd20      top-tree stages of 700 um (27 buffers become 21)                     2.711 / 2.939 / 3.151,  18.95, 16.0%, 46.9%
                                                                               0.440
cd21      the pad net's own taps within 900 um (15 tap drivers become 7)       2.729 / 2.940 / 3.129,  18.84, 15.5%, 46.5%
                                                                               0.400
========= ==================================================================== ======================= ======================

Every trial kept the lockup latch's 0 ns as the worst setup; hold after the tree's repair is
+0.043 ns in cd14 to cd17, +0.045 ns in cd18 to cd20 and +0.050 ns in cd21. cd21 keeps the skew at
0.400 ns and takes idle power from 4.00 to 2.93 mW against cd14, but idle is still 0.10 mW over
15% and partial load 0.28 mW over 45%. Of cd21's idle power, 0.66 mW is the top tree, about
0.77 mW the taps and leaves behind the pad net, about 0.49 mW the lane domain, 0.68 mW the
registers' own clock pins and 0.16 mW the coarse gates' clones. At partial load the gated tap
level behind the coarse gates draws about 52% of its full-load power, above the 45% that the ratio
allows, so that level is the next lever. Leaving the fine gates' leaf clusters to the builder was
not tried: the gated leaf buffers draw 2.37, 0.84 and 0.02 mW at full, partial and idle load, so
removing them would lower full load most and raise both ratios. Clock-pin slew of cd14 to cd21
and the ``test_mode`` slew at the gate clones were not read, and none of these trials was
routed.

Where this leaves the two targets
---------------------------------

No trial yet meets both targets. On run 25's RTL the distribution meets the skew target at the
tree stage and the right-sized builder tree (ct3) lowers power. The RTL change of commit
``846db3f`` (``runs/power_groups.rst``) takes full load down by 4.5 mW and leaves the power that
runs in every cycle where it was, which lowers the margin for a distribution that adds
always-running cells: with ct3's tree the new RTL reads idle 14.4% and partial load 44.6% at the
tree stage, with the designed distribution (cd21) 15.5% and 46.5% at 0.400 ns of skew. The next
steps are the gated tap level behind the coarse gates (partial load) and the pad net's taps and
the top tree (idle).

The flow's own tree now uses ct3's buffers and stage length (``flow/pre_cts.tcl``,
``flow/config.mk``), and ``make clock-distribution-trial`` builds cd21 (the settings are in
``flow/flow.mk``) for a variant; the flow's own tree is unchanged. Trials ct1 to ct13 and cd14 to cd20 used earlier forms
of the script or of its settings, which are not kept, and ct3 the flow's ``pre_cts.tcl`` with the
builder's arguments above added.

The flow's tree after run 27
----------------------------

Run 27 laid out the new RTL with ct3's settings and failed sign-off's electrical check at 15 root
buffers (``clkbuf_0_*``) with fanout 16. With 300 um stages the builder buffers no branch point
of a small H-tree, so each root drove its tree's 16 fourth-level buffers through bare wire. Reading
the tree stage's buffers also showed that the buffer list had changed little: the builder sizes a
whole tree after its root buffer, and 1,303 of the 1,333 clock buffers were ``sg13g2_buf_16``.
ct3's saving therefore came mainly from the longer stages. The trials below start from run 27's
placement (clean checkout of ``c967af4``) and run the flow's clock-tree stage. Power is
``scripts/power_ratio.sh`` with the slashed SAIF names nested (commit ``6aae45d``), so its
figures are about 0.1 point lower than those above for the same tree (cd21 reads 18.81 mW, 15.4%
and 46.4% that way).

========= ==================================================================== ======================= ======================
Trial     Change                                                               core_clk min/mean/max,  Full load mW, idle,
                                                                               skew (ns)               partial load
========= ==================================================================== ======================= ======================
fo1       ct3's settings with ``flow/clock_fanout.tcl`` (loads of a clock      2.015 / 3.659 / 4.495,  18.57, 14.3%, 44.5%
          buffer over 8 halved behind copies at their centroids, 30 copies)    2.480
fo2       fo1 with the builder's ``-branching_point_buffers_distance 50``      2.390 / 4.000 / 4.968,  21.19, 14.7%, 44.5%
          (no copy needed, every branch point buffered)                        2.578
fo3       fo1 with an ``sg13g2_buf_8`` root buffer (223 ``buf_16`` remain)     1.990 / 3.581 / 4.458,  16.12, 15.4%, 44.7%
                                                                               2.469
fo4       fo1 with an ``sg13g2_buf_8`` root and the list ``buf_4``,            2.028 / 3.675 / 4.547,  15.66, 14.1%, 44.0%
          ``buf_8`` (1,330 ``buf_8``)                                          2.519
========= ==================================================================== ======================= ======================

Hold after the tree's repair is +0.020, +0.047, +0.031 and +0.044 ns in fo1 to fo4, and the worst
setup the lockup latch's 0 ns. In each trial the same 56 to 58 clock pins read over 150 ps of slew at
this stage (typical corner, placement parasitics): the out_tx launch leaves, ``line_proc`` leaves
up to 0.54 ns and the two launch lockup latches, which the ECO's leaf split takes later (run 27's
sign-off found one pin over, behind a delay cell of the balance). fo4 takes 2.9 mW off full load,
1.4 mW off partial load and 0.4 mW off idle, but full load falls with them, so the margins in mW
stay small (0.14 mW in idle and 0.16 mW at partial load, against 0.13 and 0.10 mW in fo1). The
flow takes fo1's fanout split from commit ``6aae45d``. fo4's buffers went into commit ``9c2f02d``
and were laid out by run 29 (``runs/release_1_2.rst``), whose sign-off failed on one clock pin and
one macro output, so the flow went back to fo1's buffers in ``d93979b``.

