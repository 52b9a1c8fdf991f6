Placement runs at 115 MHz
=========================

``make place`` takes the chip from the RTL through synthesis, floorplan, scan flop replacement,
grid, global and detailed placement and repair, on eight threads. ``make global-route`` then
routes the placed database globally on Metal2 to Metal5 to judge congestion. Timing below is the
slow corner (1.08 V, 125 C) with 5% derates, the 3% uncertainty, scan flops and clock gates in,
and ideal clocks, since no tree is built yet.

Runs 1 to 7 were made on the RTL as it landed during the day at ``WINDOW_DEPTH`` 16, and runs 8
and 9 at depth 8. Runs 1 to 7 were judged on the flow's own reports in the build folder, which are
not kept.

What decided things
-------------------

ABC's buffer chains. The first placed run was 11.1 ns short before repair, mostly in ABC's buffer
chains on the fan-out of the incoming event to every window entry. With ``REMOVE_ABC_BUFFERS = 1``
the resizer buffers those nets after placement instead, and the worst path before repair went to
-5.65 ns, 29 cells deep, from ``u_event_merge.ev_col`` into ``u_coinc_window.entry_near``, which
repair then closed.

Timing-driven global placement. With the wire-length placer the core clock ended at -0.60 ns after
repair. ``GPL_TIMING_DRIVEN = 1`` brought it to +0.05 to +0.17 ns.

Die size. Run 8, the first at depth 8, kept the die of depth 16 and reached only 51.6% at the
floorplan. Run 9 shrinks the die to 3,950 x 1,580 um (core 3,270 x 900 um) at 2.5 to 1, which gives
52.8%. The count-buffer channels are 460 um and the calibration to TDI channels 501 um.

The floorplan check failed once, on run 2, with ``FAIL utilization at floorplan 50.7% is more than
2 points from the target 53%``, after the die had been set by hand. The die was then recomputed
from the synthesized cell area.

Run 9 figures
-------------

================================= ===================================================
Figure                            Value
================================= ===================================================
Utilization                       52.8% at floorplan, 53.8% after placement and repair
Core clock setup, worst           +0.09 ns (``u_bin_counter.saturation``), TNS 0
Asynchronous (recovery), worst    +0.40 ns (``u_out_tx.launch_high`` reset)
Crossings (set_max_delay), worst  +0.36 ns (``u_cfg_regs.u_cfg_errors``)
Lane capture                      +3.31 ns
Output lane, one corner at a time +2.21 ns setup slow, +3.61 ns hold fast (estimate, before the tree)
Global route                      0 overflow, 7.0% of resources used
Run time                          6 min 35 s for ``make place``
================================= ===================================================

The ``out_clk`` group in the flow's two-corner report shows -1.61 ns. That figure is not a miss:
before the tree the divided clocks carry no latency, and with both corners loaded their latency
mixes the slow and the fast corner. ``flow/lane_report.tcl`` times the output lane with one corner
loaded and every clock propagated, as sign-off does.

Excerpt of ``3_place_timing.rpt`` (run 9)::

    max_delay/setup group core_clk
    u_core.u_bin_counter.saturation$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.91    7.83    0.09 (MET)
    max_delay/setup group lane_clk
    u_core.u_lane1_rx.high_half[9]$_DFF_NN0_/D (sg13g2_sdfrbpq_1)    8.84    5.54    3.31 (MET)

Excerpt of the global route log (run 9)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2         1105923         83514            7.55%             0 /  0 /  0
    Metal3          983913        169248           17.20%             0 /  0 /  0
    Metal4         1113869          1359            0.12%             0 /  0 /  0
    Metal5         1018907         43012            4.22%             0 /  0 /  0
    Total          4222612        297133            7.04%             0 /  0 /  0

Open after these runs
---------------------

The logic gathers in the center and the channels between the count-buffer macros stay almost
empty, so ``bin_counter`` does not sit beside its buffers (see ``placed.png``). The event and read
data paths to the ends then rest on repair buffers. Placement regions per buffer, or a split of
``bin_counter`` per buffer, are the next step. Several core paths end at 0 to +0.1 ns after repair
and will need margin before the tree and routing. Scan chains are not stitched, so the 4,190 scan
data pins are the unconstrained endpoints that the flow exempts. The shift mode SDC does not yet
drive hold repair. No clock tree, detailed route or sign-off timing has run.
