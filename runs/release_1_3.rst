Run 33: the release run of 1.3
==============================

What was run
------------

``make signoff NUM_CORES=7 CORES=7 SIGNOFF_ARGS=--record`` in a clean clone of commit ``4d2eff6``
with an empty ``build/`` (linked to a fresh folder), nothing copied in while it ran. The one make
run built release 1.2 from synthesis to its filled, sealed GDS and hand-off views (22:37 to 01:08,
151 minutes), then ran 1.2's full ``signoff run`` and own checks beside the ECO's stages: the
patched copy's synthesis, the netlist swap and database edit on 1.2's final database, the flow's
timing ECO and routed round, fill, GDS, seal ring, metal fill, the ECO's hand-off views and its
picture (01:08 to 03:09). It then ran the ECO configuration's sign-off with the ECO's own checks
beside it, the current density and IR maps of the ECO's database, and the window loop on both
databases, and ended at 03:54 (317 minutes) with exit status 0.

Two ``signoff run --release`` runs followed on the same build, each into its own folder:

- 1.2's configuration (``-D variant=base -j 5``), 01:46 to 02:22, once 1.2's sign-off in the make
  run had written its record;
- the ECO's configuration (``-j 6``), 03:08 to 03:46, started once the ECO's filled GDS
  was written and beside the make run's own sign-off of the ECO. It compared the record rows of
  ``runs/signoff.csv`` as committed (run 32's); the make run's ``--record`` wrote the same rows
  again (the clone's ``runs/signoff.csv`` had no change afterwards), since the layout is the same.

Both layouts repeat earlier runs exactly: KLayout's layout comparison (``LayoutDiff``, smart cell
mapping) finds 1.2's filled GDS equal to run 30's, and the ECO's unmerged, merged and filled GDS
equal to run 32's. Run 32's ECO stages ran at 8 threads and this run's at 7.

1.2's sign-off
--------------

The make run's sign-off of 1.2 (the tool's own lines)::

    PASS  equiv        6 of 6 items passed, 176 s
    PASS  electrical   28 of 28 items passed, 297 s
    PASS  slack        63 of 63 items passed, 307 s
    PASS  clocks       21 of 21 items passed, 465 s
    PASS  power        4 of 4 items passed, 780 s
    PASS  ir           2 of 2 items passed, 974 s
    PASS  mutants      2 of 2 items passed, 1506 s
    PASS  lvs          25 of 25 items passed, 1632 s
    PASS  drc          3 of 3 items passed, 2144 s
    SIGNOFF PASS cordoba_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and its release run::

    PASS  lvs          25 of 25 items passed, 1643 s
    PASS  drc          3 of 3 items passed, 2166 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cordoba_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

1.2's own checks (``make -k final-checks``) give the figures of runs 28 and 30: reset four-state
check 0 unknown of 3,407 samples, scan shift 8 of 8 chains, idle 14.1% and partial load 44.4% of
18.534 mW, current density 23.7% of the DC limit, gated share 96.0%, utilization 57.9%.

The ECO's sign-off
------------------

The make run's sign-off of the ECO's configuration (``make window-signoff-run``, 03:10 to 03:50)::

    PASS  electrical   28 of 28 items passed, 417 s
    PASS  slack        63 of 63 items passed, 427 s
    PASS  frozen       4 of 4 items passed, 497 s
    PASS  power        4 of 4 items passed, 1002 s
    PASS  ir           2 of 2 items passed, 1199 s
    PASS  mutants      2 of 2 items passed, 1747 s
    PASS  lvs          25 of 25 items passed, 1932 s
    PASS  rtl          7 of 7 items passed, 1975 s
    PASS  drc          3 of 3 items passed, 2379 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cordoba_chip_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every figure of its report equals run 32's but the RTL simulation's run time (sign-off's
``report.json``, 122 figures compared), and so do the worst slacks at the pins of every mode and
corner.

Frozen figures against 1.2's final database of the same run: ports, pins, pin order and outline unchanged (4 of 4 items); 8,872 cells added, 4,857
removed, 187 resized and 2,661 moved, 32,508 nets rerouted, as in run 32. The ECO's stages took
121 minutes to the hand-off views beside 1.2's sign-off and own checks (run 32: 78 minutes on a
machine without other runs), against 151 minutes for 1.2's stages from synthesis.

The release run of the ECO's configuration::

    PASS  electrical   28 of 28 items passed, 376 s
    PASS  slack        63 of 63 items passed, 389 s
    PASS  frozen       4 of 4 items passed, 440 s
    PASS  lvs          25 of 25 items passed, 1979 s
    PASS  drc          3 of 3 items passed, 2290 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cordoba_chip_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO's own checks
--------------------

``make window-checks`` beside the ECO's sign-off, then ``make window-ir-checks`` on its
reports::

    PASS xcheck_reset: 0 unknown of 3407 output samples, 0 not low in reset, 424 out_clk edges, 1 packet of 258 words
    PASS scan_shift: 8 of 8 chains shift with their listed length over 1875 cycles, 0 trace problems
    PASS power_ratio: idle 13.5% (limit 15), partial 44.0% (limit 45) of 19.639092 mW full load, standard cells at the typical corner
    PASS gated_share: 4287 of 4459 flops behind a clock gate, 96.1%, target 90%
    PASS chip_report: utilization 59.7%, core_clk insertion 2.711 to 4.804 ns, skew 2.093 ns over 3889 sinks (14 macro pins), slow corner, parasitics estimated from placement
    PASS current_density: worst 25.3% of the DC limit (Metal5 of VSS at 3641.0, 485.0 um), limit 70%, 604678 wires and via arrays
    VDD: 334702 pins, worst drop 0.72% (8.6 mV) at 2152.3, 1054.6 um, target 2%
    VSS: 334694 pins, worst drop 0.63% (7.6 mV) at 2129.0, 1058.4 um, target 2%

Idle standard-cell power is 2.661 mW and partial load 8.645 mW, so the ratios pass by 0.29 and
0.19 mW (1.2: 0.17 and 0.12 mW), still under the 0.3 mW by which two trees of one design have
differed. The chip report's clock figures use placement estimates on the routed database; the
flow's clock report of the ECO (``6_final_clocks.rpt``, extracted) gives core_clk 1.419 to
3.802 ns at the slow corner (2.383 ns of skew; 1.2: 1.412 to 3.736 ns). The setup at every clock
gate's enable pin, from this sign-off's reports, is in ``gate_enables_eco.rst`` (worst +1.183 ns
at a gate of the new window logic, slow corner; the coarse gates and band clones at least
+5.342 ns).

Before and after
----------------

``make window-loop`` at the end of the make run, each database with the parasitics of its own
sign-off run (the tool's tab-separated lines: corner, slack, start, end, path cells)::

    1.2  slow  0.122  u_core.u_coinc_window.event_energy[6]$_DFFE_PP_/Q  u_core.u_coinc_window.entry_old[5]$_DFF_P_/D  381
    1.2  typ   3.476  (same path)
    1.2  fast  5.371  (same path)
    eco  slow  1.087  u_core.u_coinc_window.entry_old[0]$_DFF_P_/Q  u_core.u_coinc_window.entry_valid[6]$_DFF_PN0_/D  581
    eco  typ   4.000  (same path)
    eco  fast  5.628  (same path)

The before-and-after table of ``window_eco.rst`` (run 30's and run 32's databases) holds unchanged
for this run, whose layouts are the same; its figures were read again here from run 33's reports:

============================================= ========================= =========================
Figure                                        1.2                       ECO (1.3)
============================================= ========================= =========================
Logic cells, registers                        32,244, 4,259             34,502, 4,459
Window loop setup, slow / typical / fast      +0.122 / +3.476 /         +1.087 / +4.000 /
                                              +5.371 ns                 +5.628 ns
Worst setup, func, shift and BIST             0 ns at every corner      0 ns at every corner
                                              (lockup latch borrowing)  (lockup latch borrowing)
Worst flip-flop setup, func and BIST, slow    +0.122 ns (the loop)      +0.263 ns (``events[31]``)
Worst hold, slow / typical / fast             +0.173 / +0.081 /         +0.141 / +0.077 /
                                              +0.050 ns                 +0.051 ns
Chip power at full load                       23.81 mW                  24.90 mW
Standard cells: full, idle, partial load      18.53, 2.61, 8.22 mW      19.64, 2.66, 8.65 mW
Idle and partial load ratios                  14.1%, 44.4%              13.5%, 44.0%
Row S2 case: unmerged neighbors, WINDOW_FULL  149, 1,746                0, 0
Full-load workload: WINDOW_FULL               0                         0
Flops behind clock gates                      96.0%                     96.1%
Utilization (routed)                          57.9%                     59.7%
IR drop at full load, worst rail              0.55%                     0.57%
Current density at 1.25 x full load           23.7%                     25.3%
============================================= ========================= =========================

The row S2 figures are the bench's on each RTL (``make eco-bench`` and ``make eco-bench-unfixed``,
in CI); the ECO's sign-off holds ``bench_unmerged_neighbors`` at 0 as a goal. The ECO's worst
flip-flop setup at the slow corner is now ``u_cfg_regs.datapath_clear`` into
``u_cfg_regs.events[31]`` (+0.263 ns), a status counter outside the window.

The kit's extra DRC rules
-------------------------

Sign-off leaves them out (``extra_rules = false``, the release notes them as not run). One
``signoff run --only drc`` with them switched on (a scratch copy of the ECO's configuration,
``-j 4``, its own ``--out``) started at 22:37 on run 32's filled GDS, which is this run's layout:
the extra parts 1, 2, 3 and 5 found 0 markers (22:56 to 23:24), the main deck only the 817
pad-frame markers that sign-off does not count, the front-end and well parts 0 markers, and
density 0. Parts 0 and 4 were still running at 04:00, after 5 h 23 min, when this record was
written, as on the layouts of 1.1 and 1.2; they were not run to the end.

What was not run
----------------

- The kit's extra DRC parts 0 (front-end rules from NW.a on) and 4 (latch-up rules LU.c and
  LU.c1) to the end, on this layout as on 1.1's and 1.2's; sign-off leaves the extra rules out.
- The project's ``make power-groups`` split and the clock picture (``make clock-image``) on the
  ECO's database.
- Any check on silicon.
