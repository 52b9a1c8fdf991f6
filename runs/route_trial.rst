Trial clock tree and route
==========================

This run took the stitched placement through the clock tree, global and detailed routing, the
finish step and the seal ring, with ``make cts route`` and the ORFS finish and GDS steps on eight
threads. It is a trial: the chip is not routed clean, and no sign-off check has read the result.
Timing is with one corner loaded at a time, from ``flow/lane_report.tcl``, since with both corners
in one session the forwarded output clock mixes their latencies.

Scan stitching
--------------

``flow/scan_stitch.tcl`` stitches the 4,190 scan flops by location after global placement::

    [INFO FLW-0911] Stitched 4190 scan flops into 8 chains with 5 lockup latches.
    scan chains of 523, 524, 524, 524, 523, 524, 524, 524 flops with 5 lockup latches

The first order put lane flops next to output launch flops and gave a -1.25 ns setup miss at
``u_out_tx.launch_high[0]/SCD``, with ``STA-1010 No common period was found between clocks
lane_clk and out_launch``. The scan flops' SCD checks carry no condition, so scan data pins are
timed in every mode. The core group now sits between the lane and launch groups of each
polarity, so a chain crosses only lane to core (bounded by set_max_delay) or core to launch.
The floorplan check was seen to fail on a copy with one lockup latch removed.

Figures
-------

========================= ======================================== ==========================================
Stage                     Slow setup (worst)                       Fast hold (worst)
========================= ======================================== ==========================================
After placement           core -0.02 ns                            not judged
After the tree            core -0.43 ns, output lane +0.63 ns      0.00 ns, core +0.05 ns
After routing, extracted  0.00 ns at a lockup latch (borrowing),   -0.248 ns at ``u_lane0_rx.high_half[2]``,
                          core +1.69, output lane +2.36 ns         core -0.10 ns, output lane +4.19 ns
========================= ======================================== ==========================================

============================ ====================================================================
Item                         Value
============================ ====================================================================
Core clock skew              2.68 ns after the tree, 2.44 ns after routing (own clock report)
Global route                 0 overflow, 12.8% of resources used, 2.96 m of wire
Detailed route               0 router violations after the second pass
Antennas                     1,154 diodes in the router's round, 6 nets and 7 pins still open
Finish report                5,307 slew violations, nearly all on the unbuffered scan enable net
Metal fill                   not made (the ORFS fill step copied the routed database)
Seal ring                    added by the kit's script, 3,950 x 1,580 um
Run time                     43 min for ``make route``
============================ ====================================================================

Diagnosis and next steps
------------------------

The -0.43 ns path after the tree starts on the BIST controller's gated branch, clocked 1.3 ns
late, and ends on the configuration branch, and it carries about 2 ns of hold delay cells. The
tree builder does not balance the gated sub-trees against each other, which gives the 2.7 ns of
skew and 767 hold buffers. A trunk with the coarse gates placed on it, as the plan asks, is the
fix to try next. The resizer skips nets that case analysis holds constant, so scan_en drove all
4,190 flops from one net. ``flow/scan_stitch.tcl`` now builds buffer trees of at most eight
loads for scan_en and test_mode; a second run with them passed placement, the tree (slow setup
-0.52 ns, fast hold +0.04 ns) and global route with 0 overflow, and was stopped during its second
detailed route. Hold after routing needs a repair step after detailed routing. The stock antenna
repair at global route ran over 20 minutes without finishing and was stopped, so diodes are
placed at the macro pins before global routing instead.
