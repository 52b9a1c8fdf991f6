Fill on the placed chip
=======================

No routed GDS existed yet, so ``flow/metal_fill.py`` was tried on a stand-in. The placed database
of the base variant (``3_place.odb``) was given ``sg13g2_fill_1`` and ``sg13g2_fill_2`` in every
free row site, so that the rows are as full as after routing, written as DEF and streamed with
ORFS's ``def2stream.py`` and the flow's LEFs and GDS files. The kit's ``sealring.py`` then added
the seal ring. This layout has the power grid and the pads but no signal wires, so its Metal2 to
Metal5 densities sit below those of the routed chip.

The first version built its keep-outs over the whole die at once. The merged cell rows became one
polygon with many holes, and the keep-outs alone took 21 minutes before the run was stopped. In
tiles of 200 um, with placed cells kept out by their outlines instead of their shapes, the fill took
244 s on one thread and 0.74 GB. A fixed pattern of 4 um metal squares took Metal3 to Metal5 to
about 61 to 63% of the die, over the 60% limit, so the metal pattern is now picked per tile
against a target density.

Density
-------

The kit's ``run_drc.py --density_only`` (four threads) on the sealed layout without and with
fill. The run with fill took 9 min 53 s and 1.7 GB, and reported no marker.

========== ============= ========== =========== ===============================================
Layer      Limits (%)    Before (%) After (%)   Windows of 800 um under the minimum, before
========== ============= ========== =========== ===============================================
Activ      35 to 55      31.49      40.51       none
GatPoly    15 or more    9.38       19.64       (no window rule)
Metal1     35 to 60      28.79      43.04       4, lowest 22.6%
Metal2     35 to 60      14.72      41.52       27, lowest 7.3%
Metal3     35 to 60      33.96      56.94       8, lowest 8.3%
Metal4     35 to 60      34.11      57.05       8, lowest 8.8%
Metal5     35 to 60      29.92      55.79       8, lowest 3.9%
TopMetal1  25 to 70      29.80      53.48       (no window rule)
TopMetal2  25 to 70      24.71      45.18       (no window rule)
========== ============= ========== =========== ===============================================

Before fill the check failed AFil.g, GFil.g, M1.j to M5.j, TM2.c and M1Fil.h to M5Fil.h. After
fill it passed every density rule.

Other rules
-----------

The full deck (``run_drc.py --no_density``, main and extra rules) ran on two windows cut from the
filled layout and from the same layout without fill: the lower left corner (0 to 500 um, seal
ring, corner pad, bond pads, core ring and the corner of the core) and a 300 um square of standard
cells in the middle of the core (1800 to 2100 um by 700 to 1000 um). Cutting the layout breaks
shapes at the window edges, so both versions show width and enclosure markers there.

========================= ================= ================= ======================================
Window                    Markers, no fill  Markers, filled   Filler rules (AFil, GFil, MnFil, TMnFil)
========================= ================= ================= ======================================
Lower left corner         1,748             1,926             178, all within 1 um of a window edge
Core, standard cells      1,899             2,012             113, all within 1 um of a window edge
========================= ================= ================= ======================================

In both windows every rule other than the filler rules has the same count with and without fill,
so the fill adds no spacing marker to any drawn shape. The filler markers are minimum widths
(AFil.a1, M1Fil.a1, M5Fil.a1, TM1Fil.a, TM2Fil.a) and end caps (GFil.j) of fill shapes that the cut
made narrow. The markers common to both versions come from the cut and from the layout under the
fill (Pad.fR at the bond pads, vias and TopMetal in the pad cells), and are not judged here.

Not checked
-----------

The full deck has not run on the whole filled chip, and LVS has not run on it. The routed chip
will have denser Metal2 to Metal5. The per-tile targets should then leave them under 60%, but
that has to be seen on the routed GDS.
