Cordoba-TDI physical flow
=========================

The chip is built with OpenROAD-flow-scripts (ORFS) on the IHP SG13G2 platform. Our own settings
and hook scripts live in ``flow/``, the constraints in ``constraints/``, and the top Makefile
includes ``flow/flow.mk``. Every stage writes its database under ``build/flow/``, and make
restarts at the first stage whose inputs changed. The CI flow ends after placement, with a timing
repair pass on the placed design, and the clock tree and routing follow as further targets.

Running it
----------

All targets run from the repository root. Each tool run takes ``NUM_CORES`` threads, which is 4
unless it is set on the command line.

========================== =====================================================================
Target                     What it does
========================== =====================================================================
``make synth``             Synthesis with clock gates inferred, to ``1_synth.odb``
``make floorplan``         Pad ring, scan flops, macros, rows and power grid, to
                           ``2_floorplan.odb``
``make place``             Global placement, scan stitching, detailed placement and a setup
                           repair pass, then the floorplan check, to
                           ``3_6_place_repair_timing.odb``
``make check-floorplan``   The floorplan and scan check alone, on the placed database
``make layout-image``      A picture of the placed design, ``build/flow/cordoba_chip_placed.png``
``make cts``               Clock tree from the repaired placement and timing repair at both
                           corners, to ``4_cts.odb``, with the clock and output lane reports
``make route``             Global and detailed routing, antenna repair and fill cells, to
                           ``5_route.odb``, with the same reports
``make finish``            Final report and GDS, to ``6_final.odb`` and ``6_final.gds``
``make sealring``          The kit's seal ring in the top cell, to ``6_final_sealed.gds``
``make fill``              Activ, GatPoly and metal fill in the sealed GDS, to
                           ``6_final_filled.gds``
``make density``           The kit's density rules on the filled GDS, into ``build/flow/density``
``make routed-image``      A picture of the routed design, ``build/flow/cordoba_chip_routed.png``
========================== =====================================================================

The databases are in ``build/flow/results/ihp-sg13g2/cordoba_chip/base/``, the logs and reports
in the neighbouring ``logs`` and ``reports`` folders. The placed database is also linked as
``build/flow/cordoba_chip_placed.odb``, which is what the early sign-off run reads::

    make place NUM_CORES=8
    signoff run signoff/cordoba_chip.toml --early build/flow/cordoba_chip_placed.odb

ORFS copies the SDC away from its folder, so ``flow.mk`` gives it ``cordoba_func.sdc`` with the
common functional file read in. A change to the constraints therefore starts again from synthesis,
which takes about a minute. A change to ``flow/synth.tcl`` or ``flow/config.mk`` does the same, a
change to ``flow/scan_replace.tcl`` restarts at the floorplan, and a change to a later hook script
restarts at its own stage. A whole run from synthesis to the checked placement takes about 8 minutes
on 4 threads.

Stages and scripts
------------------

================================ ===============================================================
File                             Role
================================ ===============================================================
``flow/config.mk``               ORFS settings, in the order of the stages
``flow/flow.mk``                 The make targets above
``flow/synth.tcl``               Yosys synthesis. Enable groups of four or more flops get an
                                 ``sg13g2_slgcp_1`` gate ahead of flop mapping, and every pad is
                                 kept.
``flow/pad_ring.tcl``            Pad rows, pads in the order of ``rtl/cordoba_chip.sv``,
                                 corners, I/O fill and bond pads
``flow/scan_replace.tcl``        Scan flop replacement, scan enables and clock gate test
                                 enables, run before the grid because the replacement fails on a
                                 built grid
``flow/macro_place.tcl``         Places the eight macros from the core outline and cuts rows in
                                 their halos
``flow/pdn.tcl``                 Core ring, straps, Metal1 rails and the Metal5 macro grid
``flow/pdn_check.tcl``           Fails on a supply pin without a net or an unconnected grid
                                 shape
``flow/scan_stitch.tcl``         Stitches the eight scan chains after global placement
``flow/place_report.tcl``        After placement, fails on an unconstrained endpoint or an
                                 unconnected supply, and writes the slow-corner timing reports
``flow/lane_report.tcl``         The output lane and the whole design at one corner with
                                 propagated clocks, after placement, the tree and routing
``flow/cts_repair.tcl``          Reads the constraints again on the built tree and repairs setup
                                 and hold at both corners
``flow/clock_report.tcl``        Insertion delay and skew of every clock over all its registers
                                 and macros
``flow/route_setup.tcl``         Routing tracks, layer capacities and antenna diodes at the
                                 macros, ahead of global routing
``flow/layout_image.py``         KLayout picture of a DEF
``scripts/check_floorplan.tcl``  Holds the placed design and the settings to the floorplan and
                                 scan targets
================================ ===============================================================

Synthesis maps against the slow corner with the area script of ABC, which gives the faster logic
on this platform. ABC's buffer chains are removed at the floorplan and the resizer buffers the
nets again after placement. Global placement is timing-driven and routability-driven at a target
density of 0.60, and one ``repair_timing`` pass on the slow and fast corners follows detailed
placement. Scan replacement turns every flop into ``sg13g2_sdfrbpq`` or
``sg13g2_sdfrbp`` and ties its scan enable to ``scan_en``.

Floorplan
---------

The die follows from the synthesis at the chosen window depth. Standard cells after scan
replacement and macros take 1.56 mm², which at 53% gives a core of 2.94 mm². With the core 340 um
inside the die edge on every side and the die at 2.5:1, that is a core of 3,270 by 900 um and a die
of 3,950 by 1,580 um. The pad rows then hold the 32 north pads in 3,310 um.

The macros are placed by ``flow/macro_place.tcl`` from the core outline that the database holds,
as the *Cordoba-TDI specification* describes in its section Floorplan. The count buffers sit
flush with the core corners, the TDI macros 80 um apart in the middle of the south edge, and the
calibration macros 60 um below the north edge and 120 um in from the count buffers. The floorplan
check of placement run 9 measures 460 um between the facing pin edges of each count buffer and
501 um between the calibration and TDI macros. No row lies within 20 um of a macro.

The grid has a TopMetal1 and TopMetal2 ring fed by the core supply pads, straps of both layers
at 75.6 um, Metal1 rails, and Metal5 straps at 20 um over every macro. The Metal5 straps cross
the macros' Metal4 supply bars in both the periphery and the array band.

Scan chains
-----------

``flow/scan_stitch.tcl`` stitches the chains once global placement has given every flop a
location. It sorts the 4,190 scan flops into clock groups by tracing each clock pin back through
buffers, inverters and clock gates to the core clock pad or one of the two clock muxes, and notes
whether an odd number of inverters lies on the way. Within a group the flops are ordered in
columns 60 um wide, up one column and down the next. The groups are then joined in a fixed order
and the whole sequence is cut into eight chains of equal length (523 or 524 flops).

========= ============================ ==========================
Chain     Scan input                   Scan output
========= ============================ ==========================
0 to 3    ``lane0_data[0]`` to ``[3]`` ``out_data[0]`` to ``[3]``
4 to 7    ``lane1_data[0]`` to ``[3]`` ``out_data[4]`` to ``[7]``
========= ============================ ==========================

Falling-edge groups come before rising-edge ones, because a chain that passes from a rising-edge
flop to a falling-edge flop shifts one bit twice in a cycle. An ``sg13g2_dllrq_1`` lockup latch
with its reset tied high sits at every change of group. Between groups of one polarity it is
clocked like the launching flop, so that its output changes half a cycle after the launch. From a
falling-edge group to a rising-edge one it is clocked like the capturing flop. The core group
stands between the lane and launch groups of each polarity. We need this because the scan data
pins of the IHP scan flops are timed in every mode (their setup and hold checks carry no
condition on the scan enable), and the functional constraints relate ``lane_clk`` to
``core_clk`` only. The same property lets the functional hold repair cover the shift paths
inside each group. The placed chains have five lockup latches.

A chain never ends on the first stage of a synchronizer, since that flop would then drive a pad.
The scan output of each chain enters an ``sg13g2_mux2_1`` in front of its ``out_data`` pad,
selected by ``test_mode``, which leaves the functional path as synthesis built it. The order of
every chain is written to ``3_scan_chains.txt`` in the reports folder for the scan shift
simulation. ``cordoba_shift.sdc`` times the scan inputs and outputs against ``core_clk`` at a
quarter of the 40 ns period.

The functional constraints hold ``scan_en`` and ``test_mode`` constant, and the resizer leaves
such nets alone, so the stitching script also gives both a tree of buffers with at most eight
loads on each net (``sg13g2_buf_4`` at the leaves and ``sg13g2_buf_8`` above). Without it the
scan enable reached all 4,190 flops from its pad on one net.

Clock tree and routing
----------------------

The tree is built from the repaired placement. The cell library limits every pin to a fanout of
8, clock pins included, so leaf clusters hold at most 8 sinks (``CTS_CLUSTER_SIZE``) within
60 um, and the tree builder places a buffer at least every 100 um (``CTS_BUF_DISTANCE``). The
stock repair after the tree is skipped. ``flow/cts_repair.tcl`` instead reads the constraints
again with ``::clock_tree_built`` set, propagates every clock and repairs setup and hold on the
slow and fast corners, with 50 ps of hold margin, followed by detailed placement.

With both corners in one session the forwarded ``out_clk`` takes a latency that mixes them, so
the repair and the stage reports show a false setup miss of about 4 ns on ``out_data``. The
figures that count come from ``flow/lane_report.tcl``, which loads one corner at a time and
writes ``4_output_lane_slow.rpt`` and ``4_output_lane_fast.rpt`` (``5_`` after routing).
``flow/clock_report.tcl`` writes the insertion delay and skew of each clock over all its
registers and macros, the late figures from the slow corner and the early ones from the fast
corner, into ``4_cts_clocks.rpt`` and ``5_route_clocks.rpt``.

Signals route on Metal2 to Metal5 in the global router, and the detailed router also uses Metal1
to reach the pins. The platform's tracks do not match the 0.48 um site and the 0.42 um row pitch,
so ``flow/route_setup.tcl`` lays tracks at those pitches on Metal1 to Metal5 before global
routing. It derates Metal2 by 0.65, Metal3 by 0.5 and the layers above by 0.15, because crowding
Metal2 and Metal3 slows the detailed router more than it saves wire. The macro abstracts carry
no antenna areas, so the same script puts an ``sg13g2_antennanp`` diode beside every macro input
and beside every gate that a macro output drives (3,240 diodes). The stock antenna repair at
global routing is skipped, since it ran for over 20 minutes on this design without finishing,
and the detailed router makes one round of antenna repair of its own. Fill cells are
``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, because the decap cells break Metal1 spacing.

Constraints
-----------

Each mode has its own SDC. ``cordoba_func.sdc`` and ``cordoba_bist.sdc`` hold the test pins low
and read the clocks and interfaces from ``cordoba_functional.tcl``. ``cordoba_shift.sdc`` holds
``test_mode`` high and times every flop on ``core_clk`` at 40 ns. The flow uses the functional
constraints.

============== =========================================================================
Clock          Definition
============== =========================================================================
``core_clk``   8.695 ns at its pad
``lane_clk``   20 ns at its pad, asynchronous to the core
``out_launch`` Generated on the output of the ``out_tx`` clock mux, rising at core edge 2
``out_clk``    Generated on the ``out_clk`` port, the core clock divided by four
============== =========================================================================

The lanes have 4.0 ns of input delay on both edges of ``lane_clk``, and the output lane 7.0 ns of
output delay on both edges of ``out_clk``, all against the pins. ``line_trig``, ``rst_n`` and
``chip_id`` are bounded to one core period, and so is each crossing between the lane and core
clocks in both directions. Before the clock tree is built, the core clock is ideal and the divided
clocks get no latency through the divider and the pads, so the output lane shows a false setup miss
in ``3_place_timing.rpt``. ``flow/lane_report.tcl`` therefore times the output lane again with
every clock propagated, setup with only the slow corner loaded and hold with only the fast one,
into ``3_output_lane_slow.rpt`` and ``3_output_lane_fast.rpt``. With both corners in one session
the forwarded clock's latency mixes them, which is why sign-off also times it one corner at a
time.

Fill
----

The kit's density rules (Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2, over the
whole die and in every 800 um window at a 400 um step) are met by ``flow/metal_fill.py``, which
adds fill to the sealed GDS. The kit's own ``filler.py`` is not used, because its Activ and GatPoly
step does not finish on a die of this size and its metal step leaves Metal1 and Activ short. Every
fill shape is a plain box on datatype 22 in the top cell, so LVS does not see it::

    PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
      klayout -n sg13g2 -zz -r flow/metal_fill.py -rd input=6_final_sealed.gds -rd output=6_final_filled.gds

The script works in tiles of 200 um, cut back at their edges by half a fill spacing so that fill
from two tiles never meets. Fill stays 6 um inside the seal ring opening. Without a seal ring in
the input it keeps 45 um free at the die edge, with the corners cut. Pads, I/O fillers and bond
pads take no fill at all. The SRAMs take none below Metal5, and no placed cell has an Activ or
GatPoly fill shape over it, which keeps fill out of the cells as sign-off requires.

========== ==================================== ============================================
Layer      Fill                                 Spacing to drawn shapes (rule)
========== ==================================== ============================================
Activ      4.0 um squares                       0.42 Activ, 1.1 Cont and GatPoly, 1.0 NWell
                                                and nBuLay edges and TRANS, 1.5 PWell:block
                                                edges, 1.5 placed cells (AFil.c1, c, d, e, i)
GatPoly    4.4 um squares over Activ squares,   1.1 Activ, GatPoly, Cont, pSD, nSD:block,
           4.4 x 1.4 um bars elsewhere          SalBlock, TRANS, NWell edges (GFil.d, e, f)
Metal1-5   2, 3 or 4 um squares, then           0.42 own metal, 1.0 TRANS (MFil.c)
           2 x 1 um bars
TopMetal   5 x 5 or 5 x 10 um bars, 3 um apart  3.0 own metal, 4.9 TRANS (TM1Fil.c, TM2Fil.c)
========== ==================================== ============================================

Where both device layers are allowed, each Activ square sits inside a GatPoly square with 0.2 um
to spare, which meets the end cap rule GFil.j and counts for both densities. No merged fill
shape is wider than 5 um (AFil.a, GFil.a, MFil.a2). The metal pattern is chosen per tile: the
sparsest of the three square patterns that brings the tile to 45% (Metal1, Metal2, TopMetal1,
TopMetal2) or 38% (Metal3 to Metal5), with the bars added where squares fall short, as they do
between the Metal1 rails. Metal3 to Metal5 aim lower because the SRAMs and pads, which get no
fill, are dense on those layers already. A tile whose routing is dense therefore gets little fill,
so the global density stays under its 60% limit after routing too.

Checks
------

The flow stops with an error on a constraint that matches nothing (``require`` in the common
functional constraints), on an unconnected supply pin or grid shape after the grid and after
placement, and on an unconstrained endpoint after placement, where only the forwarded clock port is
left out. ``scripts/check_floorplan.tcl`` then checks the utilization at the floorplan against the
53% target (within two points), macro orientation, pins facing the core, halos, channels of at
least 120 um in front of pin edges, keep-outs, the edge of every pad, the signal layers, scan
replacement and the chains. It traces each chain from its scan input through buffers to its output
mux and fails on a missing or branching link, a flop left out, a spread of more than 5% between the
longest and shortest chain, a change of clock group without a lockup latch or with a latch on the
wrong clock, a latch whose reset is not tied high, a rising to falling edge step, and a chain that
ends on a synchronizer's first stage. The check fails when a database is missing. It was seen to
fail on a copy of the placed database with ``u_bin_a0`` turned to R90, and on a copy with the first
lockup latch removed and its flops joined directly.
