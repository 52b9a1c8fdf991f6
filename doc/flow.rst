Cordoba-TDI physical flow
=========================

The chip is built with OpenROAD-flow-scripts (ORFS) on the IHP SG13G2 platform. Our own settings
and hook scripts live in ``flow/``, the constraints in ``constraints/``, and the top Makefile
includes ``flow/flow.mk``. Every stage writes its database under ``build/flow/``, and make
restarts at the first stage whose inputs changed. The flow currently ends after placement, with a
timing repair pass on the placed design.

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
``make place``             Global and detailed placement and a setup repair pass, then the
                           floorplan check, to ``3_6_place_repair_timing.odb``
``make check-floorplan``   The floorplan and scan check alone, on the placed database
``make layout-image``      A picture of the placed design, ``build/flow/cordoba_chip_placed.png``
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
``flow/place_report.tcl``        After placement, fails on an unconstrained endpoint or an
                                 unconnected supply, and writes the slow-corner timing reports
``flow/lane_report.tcl``         The output lane at one corner with propagated clocks
``flow/layout_image.py``         KLayout picture of a DEF
``scripts/check_floorplan.tcl``  Holds the placed design and the settings to the floorplan and
                                 scan targets
================================ ===============================================================

Synthesis maps against the slow corner with the area script of ABC, which gives the faster logic
on this platform. ABC's buffer chains are removed at the floorplan and the resizer buffers the
nets again after placement. Global placement is timing-driven and routability-driven at a target
density of 0.60, and one ``repair_timing`` pass on the slow and fast corners follows detailed
placement. Scan replacement turns every flop into ``sg13g2_sdfrbpq`` or
``sg13g2_sdfrbp`` and ties its scan enable to ``scan_en``. The chains are stitched later, so the
scan data pins stay open until then.

Floorplan
---------

The die follows from the first synthesis of the full RTL. Standard cells after scan replacement
and macros take 1.60 mm², which at 53% gives a core of 3.02 mm². With the core 340 um inside the
die edge on every side and the die at 2.5:1, that is a core of 3,304 by 914 um and a die of 3,984
by 1,594 um. The pad rows then hold the 32 north pads in 3,344 um.

The macros are placed by ``flow/macro_place.tcl`` from the core outline that the database holds,
as the *Cordoba-TDI specification* describes in its section Floorplan. The count buffers sit
flush with the core corners, the TDI macros 80 um apart in the middle of the south edge, and the
calibration macros 60 um below the north edge and 120 um in from the count buffers. The floorplan
check of the placement run measures 471 um between the facing pin edges of each count buffer and
512 um between the calibration and TDI macros. No row lies within 20 um of a macro.

The grid has a TopMetal1 and TopMetal2 ring fed by the core supply pads, straps of both layers
at 75.6 um, Metal1 rails, and Metal5 straps at 20 um over every macro. The Metal5 straps cross
the macros' Metal4 supply bars in both the periphery and the array band.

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

Checks
------

The flow stops with an error on a constraint that matches nothing (``require`` in the common
functional constraints), on an unconnected supply pin or grid shape after the grid and after
placement, and on an unconstrained endpoint after placement, where only the open scan data pins and
the forwarded clock port are left out. ``scripts/check_floorplan.tcl`` then checks the utilization
at the floorplan against the 53% target (within two points), macro orientation, pins facing the
core, halos, channels of at least 120 um in front of pin edges, keep-outs, the edge of every pad,
the signal layers, and scan replacement. Stitched chains are counted once they exist. The check
fails when a database is missing, and it was seen to fail on a copy of the placed database with
``u_bin_a0`` turned to R90.
