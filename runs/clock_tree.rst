Clock tree: coarse gates cloned by band
=======================================

Runs 11 and 12 built the core clock tree from the same stitched placement (the RTL before the
dead-time fix) and differ only in ``flow/clock_gate_split.tcl`` ahead of the tree. Both used
``make cts`` on 4 to 6 threads, about 4 minutes each. The figures are from
``flow/clock_report.tcl`` and from a probe that groups every register by the outermost clock gate
above it, with the slow corner's late arrival and placement parasitics.

Run 11 repeated the trial's tree with the tree builder's ``-balance_levels``, which this OpenROAD
version ignores (``CTS-0132 -balance_levels is obsolete``). Its skew was that of the trial::

    clock          pins late_min late_mean late_max     skew
    core_clk       3622    1.982    3.792    4.668    2.686

The probe showed where the late registers sit. The registers of the counter, BIST and line
processor gates were the last to be clocked, because each of those gates drives registers at
both ends of the 3.3 mm core, and the tree builder then hangs a die-wide sub-tree from one gate::

    outermost gate              registers   late arrival (ns)
    u_gate_counter              466         4.03 to 4.51
    u_gate_bist                 274         4.14 to 4.51
    u_gate_line (two levels)    1,132       3.76 to 4.67
    u_gate_cfg (two levels)     375         3.35 to 3.49
    SRAM wrapper gates          1 each      2.56 to 2.79
    ungated core registers      --          from 1.5

Run 12 cloned each coarse gate once for every 800 um band that its sinks cover. Eight clones
came out: three for the BIST gate, three for the counter, one each for the line processor and the
window. The counter and BIST registers moved 0.9 ns earlier, and the slow-corner setup slack after
the tree's repair went from -0.57 ns to -0.15 ns (one corner loaded, ``4_output_lane_slow.rpt``)::

    u_gate_counter, 4 bands     466         3.15 to 3.41
    u_gate_bist, 4 bands        274         3.26 to 3.66
    u_gate_line (two levels)    1,132       3.58 to 4.53

========================== ==================== ====================
Figure                     Run 11 (no clones)   Run 12 (clones)
========================== ==================== ====================
core_clk late max          4.668 ns             4.525 ns
core_clk skew (all pins)   2.686 ns             2.570 ns
Slow setup after repair    -0.573 ns            -0.148 ns
Fast hold after repair     +0.046 ns            +0.046 ns
========================== ==================== ====================

The skew over all pins barely moved, because its two ends are the ungated registers near the
west pad and the line processor's registers behind two levels of gates. The line processor's
fine gates each drive a small sub-tree under a coarse sub-tree, and nothing in the tree builder
balances the two levels against the ungated branches. That is left open. The planned trunk with
the coarse gates placed on it was not built as such. The tree builder's root tree from the west
pad stands in for it, with the clones at the centres of their bands.
