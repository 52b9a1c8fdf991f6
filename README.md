# Cordoba-TDI

Cordoba-TDI is a photon-counting TDI processor for a CdTe X-ray line-scan module. One chip serves
a 64-column, 8-row sensor segment. It takes events from two 10-bit DDR lanes, calibrates them,
merges charge shared between neighboring pixels, counts hits per pixel in four energy bins,
corrects the counts for dead time and integrates each object line over the eight rows. Finished
lines leave with a CRC-16 on an 8-bit DDR output lane. The chip is one flat design in IHP SG13G2:
64 pads, eight SRAM macros, about 32,000 standard cells and a 115 MHz core clock.

![Routed chip](runs/routed.png)

Release 1.3 is **signed off**, and its hand-off is the ECO's database. Run 33, its release run,
is one `make signoff` of commit `4d2eff6` from a clean checkout with an empty `build/` and nothing
copied in: it built release 1.2 from synthesis to the filled, sealed GDS and hand-off views, ran
1.2's full `signoff run` and own checks beside the functional ECO on 1.2's final database, then
the ECO configuration's sign-off and own checks and the window loop on both databases, in
317 minutes at 7 threads, and `make signoff` exited with status 0. Sign-off of both
configurations ended **SIGNOFF PASS** (1.2: 29 checks; the ECO: 30 checks), and `signoff run
--release` on the same build ended SIGNOFF PASS for both (1.2: 30 checks; the ECO: 31 checks,
record included). Every one of the project's own checks passes on both databases. The hand-off
views of 1.3 are those of the ECO's database in `build/handoff_eco` (`doc/integration.rst`);
`runs/release_1_3.rst` is the run's record and `doc/release.rst` the release notes.

Release 1.3 is release 1.2 with the coincidence window's fix for review row S2: 13 entries
instead of 8, so that no legal input fills the window, and one unmasked FIFO term, made as a
functional ECO on 1.2's routed database (`eco/`, `signoff/cordoba_chip_eco.toml`,
`runs/window_eco.rst`). In the review's case, which leaves 149 neighbor pairs unmerged on 1.2's
RTL, none is left unmerged and WINDOW_FULL reads 0. Both layouts of run 33 are the same as those
of runs 30 (1.2) and 32 (the ECO's fifth attempt, which first passed sign-off). Against 1.2 the
ECO adds 2,258 logic cells and 200 registers, raises chip power at full load from 23.81 to
24.90 mW, and passes every sign-off and own check: the window loop +1.087 ns at the slow corner (1.2: +0.122 ns),
hold +0.051 ns fast, idle 13.5% and partial load 44.0% of 19.64 mW.

Release 1.2 (run 28, commit `3bf86ab`) stays signed off and `make signoff` still rebuilds it, as
the ECO's start. The project's clock skew and insertion targets are still missed in both, and the
power ratios pass by less than the 0.3 mW by which two trees of one design have differed; both
are listed below.

## Targets

Figures are from run 33, the release run of 1.3 (clean checkout of commit `4d2eff6`), on the
ECO's final database, which is the hand-off, unless the row says otherwise; the project's own
checks ran in the same `make signoff`. Release 1.2's figures (run 28) are in brackets where they
differ.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained input | 100 Mevents/s | 100.000 at COINC_TIME 32, every hit paired | ECO bench, test=workload |
| Lost events at full and partial load | 0, WINDOW_FULL 0 | 0 and 0 in both | ECO bench, test=workload and test=partial |
| Neighbors within the coincidence time merged at the longest time (review row S2) | none unmerged | 0 unmerged, WINDOW_FULL 0, with the lane FIFO empty and backlogged [1.2: 149 pairs unmerged, WINDOW_FULL 1,746] | ECO sign-off run 33, goals; `make eco-bench-unfixed` |
| Trigger to first count word | at most 28 core cycles | 23 in the worst phase | ECO bench, test=trigger and test=workload |
| Routed setup, all three modes | no negative slack | met at all three corners: 0 ns at a lockup latch's time borrowing (sign-off's worst item); worst flip-flop +0.263 ns at the slow corner in func and BIST (`datapath_clear` to `u_cfg_regs.events[31]`); the window's loop +1.087 ns [+0.122 ns]; shift output setup +0.350 ns at `out_frame` [+0.386 ns] | sign-off run 33, slack; `make window-loop` |
| Routed hold, all three modes | no negative slack | +0.141 slow, +0.077 typical, +0.051 ns fast in every mode [+0.173, +0.081, +0.050]; removal +0.238 ns fast | sign-off run 33, slack |
| Size | about 32,000 logic cells | 34,502 (4,459 registers) [32,244 and 4,259] | sign-off run 33, size |
| Utilization | 53% at floorplan | 53.1% at 1.2's floorplan, 59.7% routed [57.9%] | floorplan check (CI); `make window-checks`, run 33 |
| Routing | no overflow, no violation | 0 router violations, 2,525,182 um of signal wire [2,317,295 um], none on TopMetal1 or TopMetal2 | sign-off run 33, routing and goals |
| Scan chains | 8, balanced within 5% | 557 to 558 flops each, each led by a falling-edge lane flop, 5 lockup latches; shift passes on all 8 chains of the ECO's netlist | `make window-checks`, run 33 |
| Flops behind clock gates | at least 90% | 96.1% (4,287 of 4,459) [96.0%] | `make window-checks`, run 33 |
| No unknown control output after reset | none | 0 of 3,407 samples | `make window-checks`, run 33 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20; the ECO's survivor 102 and 1.2's mutants 25 and 106 proved to change no output of their unit | ECO sign-off run 33, mutants; `make eco-mutant-proofs`, `make mutant-proofs` |
| Coverage | 90% lines and branches | 96.9% lines, 92.0% branches [92.2%] | ECO sign-off run 33, coverage |
| Idle standard-cell power | at most 15% of full load | 13.5% of 19.64 mW (typical), 0.29 mW to spare [14.1% of 18.53 mW, 0.17 mW] | `make window-checks`, run 33 |
| Partial-load standard-cell power | at most 45% of full load | 44.0%, 0.19 mW to spare [44.4%, 0.12 mW] | `make window-checks`, run 33 |
| Chip power at full load | reported | 24.90 mW (clock 8.69, flops 6.40, pads 4.50, logic 4.19, macros 1.11) [23.81 mW] | sign-off run 33, power |
| Static IR drop per core rail | 1.6% at full load (2% at 1.25 x) | 0.57% VDD, 0.50% VSS at full load; 0.72% VDD and 0.63% VSS scaled to 1.25 x [0.55%, 0.49%; 0.69%, 0.61%] | sign-off run 33, ir; `make window-ir-checks` |
| Supply current density at 1.25 x full load | under 70% of the DC limit | 25.3% (Metal5, VSS) [23.7%] | `make window-ir-checks`, run 33 |
| Core clock skew and insertion | 0.5 ns skew, 2.5 ns insertion, slow corner | core_clk 1.42 to 3.80 ns over register and macro pins (2.38 ns) [1.41 to 3.74 ns], missed | `6_final_clocks.rpt` of the ECO, run 33 |
| Clock-pin slew | 150 ps at typical | 131.59 ps at `u_line_proc.y3[2]`, 0 of 4,465 pins over [132.77 ps] | sign-off run 33, clocks |
| Shift port skew | 1.2 ns | 0.889 ns [0.865 ns] | sign-off run 33, clocks |
| Electrical limits | none over | 0 pins over in every mode and corner; the ECO's clock leaves drive at most 8 | sign-off run 33, electrical |
| Clock gate enables at the gates' early clock | no negative slack | coarse gates and band clones +5.342 ns, the ECO's and synthesis's gates +1.183 ns (slow) [+4.924 and +1.122 ns] | `runs/gate_enables_eco.rst` from sign-off run 33 |
| BIST and bench on the final netlist | pass | 24 of 24 runs pass on both netlists | sign-off run 33, gatesim |
| LVS | clean | 25 of 25 items pass | sign-off run 33, lvs |
| DRC and density | clean | 0 markers in the kit's main and density decks; extra rules left out (4 of their 6 parts 0 markers on this GDS, 2 unfinished) | sign-off run 33, drc |
| Antenna | ratio 200 | clean | sign-off run 33, antenna |
| Frozen (ECO against 1.2) | ports, pins, pin order, outline kept | 0 changes; 8,872 cells added, 4,857 removed, 187 resized, 2,661 moved, 32,508 nets rerouted | ECO sign-off run 33, frozen |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL (`rtl/`, frozen, with
the changes listed in the specification's section RTL freeze), the testbench (`tb/`, cases in
`tests/cases/`, locked beside the limits), constraints for the `func`, `shift` and `bist` modes
(`constraints/`), the flow from synthesis to a filled, sealed GDS with a scripted ECO in four
sessions (`flow/`), the project's own checks (`scripts/`), clean-checkout runs of the whole flow
(runs 18, 21 to 30 and 33), release 1.2 and release 1.3. Release 1.3 is the functional ECO of
`eco/` on 1.2's final database: the RTL, model and bench patches applied to a copy, the window's
new logic swapped in on the routed database, and the ECO's own sign-off configuration with a
`[frozen]` table. Review row S2 closes with it (`doc/design_review.rst`, rows W1 to W11 from the
review of the changed sections). Its hand-off views, built by `make signoff` in
`build/handoff_eco/` (1.2's in `build/handoff/`), are the GDS, abstract LEF, Liberty at three
corners each written in a session of its own, the netlist, SPEF per corner, the SDC of each mode,
the three workloads' power reports with their activity and SRAM select counts, and the IR and
current-density maps. Sign-off passes on run 33 for both configurations: setup and hold in all
three modes at all three corners, clocks (slew, port skew), electrical, crossings, equivalence,
RTL register matching, antenna, LVS, DRC, IR, power, the goals, the record and, for the ECO, the
frozen check; so do all of the project's own checks on both databases, and `signoff/pending` is
empty. The specification's Clock distribution section describes the tree, and review rows D1 to
D8 of `doc/design_review.rst`, from a review of the clocking sections with it, found no fault in
the design. Rows C1 to C17, from the review of the clock-gating section, found none in the RTL.
Review row S11 (placement by data flow) is closed, not taken (`runs/placement_regions.rst`).
`doc/integration.rst` gives the pads, bring-up order, pin timing by mode (run 28) and the open
items for chip integration.

Open:
- Power margins: on 1.3, idle 13.5% and partial load 44.0% of full load pass by 0.29 and
  0.19 mW (1.2: 0.17 and 0.12 mW), still less than the 0.3 mW by which two trees of one
  design have differed. Before 1.1 three gating changes were tried (`runs/power_workloads.rst`);
  after 1.1 the split by clock gate (`runs/power_groups.rst`) led to the enables of `846db3f`, and
  the tree's 300 um stages took 2.9 mW off full load. Smaller clock buffers (trial fo4: the
  builder sizes each tree after its `sg13g2_buf_16` root) take 2.9 mW more off full load at the
  tree stage but barely widen the margins, and their routed run (run 29) failed sign-off on one
  clock pin at 158.64 ps and one macro output at 66.2 fF (`runs/release_1_2.rst`).
- Clock distribution: the project's skew and insertion targets (0.5 and 2.5 ns) are missed:
  core_clk 1.42 to 3.80 ns (2.38 ns) on 1.3 and 1.41 to 3.74 ns (2.32 ns) on 1.2. Attempts: the
  trunk, one gate level and gate clusters of run 16 (`runs/clock_trunk.rst`), gate clones by band
  (runs 11 and 12), the balance of the ungated registers (run 23), and a distribution that builds
  both gate levels and their buffers itself (`make clock-distribution-trial`, trial cd21), which
  reaches 0.400 ns of skew at the tree stage (latest pin 3.13 ns) but reads idle 15.4% and partial
  load 46.4% there, against 14.3% and 44.5% for the flow's tree on the same RTL
  (`runs/clock_distribution.rst`). No trial meets both the clock and the power targets, and the
  chip keeps the tree that meets the power budgets.
- Mutant survivors, the same five since commit `d4edd36` (bars met at 27 of 30 and 18 of 20, on
  1.2's RTL and on the ECO's). `runs/mutant_survivors.rst` reads each: the gain adder mutant
  changes no gain that the chip can form (`model/gain_adder_mutant.py`), the BIST collar hold bit
  is redundant with the counter's own hold, and the clock-gate enable stuck open changes only
  power; none of the three can be caught at the pins. The launch mux's test input (mutant 25,
  with `test_mode` static while `rst_n` is high) and the `coinc_window` energy write of entry 3
  (mutant 106) are proved to change no output of their unit by `make mutant-proofs` (k-induction,
  each seen failing on a bad input; mutant 25 in functional and in test mode, which its earlier
  miter did not reach). On the ECO's RTL the window's survivor is mutant 102, proved the same way
  by `make eco-mutant-proofs`. Sign-off still counts all of them as survivors.
- The kit's extra DRC rules: sign-off's configuration leaves them out (`extra_rules = false`). One
  `signoff run --only drc` with them switched on (`-j 4`) on the ECO's filled GDS (run 32's, the
  same layout as run 33's) from 22:37: the extra parts 1, 2, 3 and 5 ended with 0 markers (22:56
  to 23:24), the main deck with only the 817 pad-frame markers that sign-off does not count,
  density 0; parts 0 (front-end rules from NW.a on) and 4 (the latch-up rules LU.c and LU.c1) were
  still running at 04:00 (5 h 23 min), as on 1.1's and 1.2's layouts (`runs/release_1_3.rst`). Not signed
  off.

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang), SymbiYosys with Yices, Verilator,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-checks, bench with mutants, the two mutant proofs, coverage, placement with scan stitching and the floorplan check, trial global route, reset and clock-gate checks, signoff early run, and the patched copy's bench, its failing run on 1.2's RTL and its mutant proof |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the bench with mutants |
| `make mutant-proofs` | proofs that mutants 25 and 106 change no output of their unit, with bad inputs that must fail |
| `make model` | reference model self-checks |
| `make vectors` | regenerates `tests/cases` from the model |
| `make synth`, `make floorplan`, `make place` | the flow, each stage saved under `build/flow` |
| `make global-route` | trial global route of the placed database |
| `make cts`, `make route`, `make eco`, `make finish` | clock tree, routing, the shift-mode hold stage and timing ECO on the routed database, and finish, outside CI |
| `make sealring`, `make metal-fill`, `make density` | seal ring, fill and the kit's density rules on the final GDS |
| `make routed-image`, `make clock-image` | pictures of the routed chip and of the core_clk distribution (`runs/routed.png`, `runs/clock_tree_run28.png`; 1.1's tree in `runs/clock_tree_run24.png`) |
| `make handoff` | hand-off views in `build/handoff`: GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC of each mode |
| `make signoff` | every stage from a clean checkout to 1.2's filled GDS and hand-off views, the ECO beside 1.2's full `signoff run` and own checks, then the ECO configuration's sign-off and own checks |
| `make xcheck-reset`, `make gated-share`, `make chip-report` | the project's own checks on the placed database |
| `make scan-shift`, `make power-ratio`, `make current-density`, `make ir-maps`, `make final-checks` | the project's own checks on the final database (current density and maps after a full sign-off run) |
| `make power-groups` | the power check's standard-cell power split by clock gate (after `make power-ratio`) |
| `make gate-enables`, `make window-gate-enables` | setup at every clock gate's enable pin in each mode and corner, from 1.2's or the ECO's sign-off run (`runs/gate_enables.rst`, `runs/gate_enables_eco.rst`) |
| `make clock-distribution-trial` | the designed two-level clock distribution (trial cd21) through the clock-tree stage of a variant |
| `make clock-trunk-trial` | clock trunk trial on a variant's placement, with `CLOCK_TRUNK_TRIAL=stock`, `trunk`, `folded` or `clustered` |
| `make early` | `signoff run --early` on the placed database |
| `make eco-copy`, `make eco-synth` | the patched copy of the project under `build/eco/src` (release 1.3's patches in `eco/`) and its synthesis |
| `make eco-bench`, `make eco-bench-unfixed`, `make eco-mutants`, `make eco-mutant-proofs` | sign-off's bench on the patched copy; the bench patch alone on 1.2's RTL, which must fail in the S2 runs only; the mutants; the proof of the copy's surviving mutant 102 |
| `make window-eco`, `make window-finish`, `make window-handoff` | the functional ECO on 1.2's final database, its fill, GDS, seal ring and metal fill, and its hand-off views |
| `make window-signoff-run`, `make window-checks`, `make window-ir-checks` | sign-off of the ECO configuration and the project's own checks on the ECO's database |
| `make window-loop`, `make window-image` | the window loop's setup at each corner on 1.2's and the ECO's databases; the picture with the ECO's cells marked |

`.ci/run` runs the same steps and prints a closing `N passed, N failed` line. Its run on a clean
clone of commit `3bf86ab`, release 1.2's, with an empty HOME passed 10 of 10 steps in 980 s. With
the ECO's three steps (the patched copy's bench, the same bench on 1.2's RTL and the proof of
mutant 102) clean clones of `062ba5b`, `8ca0578`, `5652c63`, `790fce1` and `3111fc6` (release
1.3's records) passed 13 of 13 in 1,337 s, 1,507 s, 1,058 s, 1,039 s and 1,845 s (all but the
fourth while a layout, sign-off or DRC run shared the machine); the patched copy's mutants do not fit in CI and run in `make signoff` (the ECO
configuration's sign-off).
`build/` is a scratch folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macro, clock gate, clock mux and synchronizer wrappers |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, case generator and its self-checks |
| `tests/cases/` | bench vectors generated by `model/gen_cases.py` |
| `constraints/` | SDC for each mode |
| `flow/` | ORFS configuration and the Tcl flow library |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations (1.2's and the ECO's, with their shared settings) and the specification's locked limits |
| `eco/` | release 1.3's functional ECO: RTL and bench patches, netlist swap, database edit, proof of mutant 102, make targets |
| `doc/` | specification, interface, review table, integration notes, flow notes |
| `runs/` | run table, run records, layout picture |
