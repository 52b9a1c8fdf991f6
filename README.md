# Cordoba-TDI

Cordoba-TDI is a photon-counting TDI processor for a CdTe X-ray line-scan module. One chip serves
a 64-column, 8-row sensor segment. It takes events from two 10-bit DDR lanes, calibrates them,
merges charge shared between neighboring pixels, counts hits per pixel in four energy bins,
corrects the counts for dead time and integrates each object line over the eight rows. Finished
lines leave with a CRC-16 on an 8-bit DDR output lane. The chip is one flat design in IHP SG13G2:
64 pads, eight SRAM macros, about 32,000 standard cells and a 115 MHz core clock.

![Routed chip](runs/routed.png)

Release 1.4 is **signed off**. Run 35, its release run, is one `make signoff` of commit `8576121`
from a clean checkout with an empty `build/` and nothing copied in: it built the chip from synthesis
to the filled, sealed GDS, ran the full `signoff run`, wrote the hand-off views from sign-off's
extraction of each corner and ran the project's own checks, in 101 minutes at 8 threads, and `make
signoff` exited with status 0. Sign-off ended **SIGNOFF PASS** with 29 checks, `signoff run
--release` on the same build ended SIGNOFF PASS with 30 checks, record 21 of 21 included, and every
one of the project's own checks passes. `runs/release_1_4.rst` is the run's record and
`doc/release.rst` the release notes; the hand-off views are in `build/handoff`
(`doc/integration.rst`).

Release 1.4 is release 1.3's design built from synthesis, with three RTL faults and two flow
faults mended. Release 1.3's window fix (13 entries, review row S2) is now in `rtl/`, so the
functional ECO of `eco/` is no longer needed; its scripts, patches and configuration stay in the
tree and run at commit `d2a64eb`. The RTL mends: after a LANE_RESET every lane word from the 16th
lane cycle on is served at every legal `WINDOW_DEPTH` (the lane FIFO has sixteen entries above
depth 8; the chip, at depth 8, keeps eight), a trigger held high across the release of `rst_n` is
no longer counted in IGNORED_TRIGGERS, and BIST_START clears the merge, the window and the binner.
Each has a directed test in the bench that fails on 1.3's RTL and passes on 1.4's. The flow
mends: the output-lane reports read the functional constraints and show the lane from the clock
tree on, and each corner's hand-off SPEF and timing model come from sign-off's extraction of that
corner. The first layout of 1.4 (run 34) failed sign-off on two shift-mode items, which the shift
ECO session now repairs (`runs/release_1_4.rst`).

Release 1.3 (run 33, commit `4d2eff6`) stays signed off. The project's clock skew and insertion
targets are still missed; this and the other open items are listed below.

## Targets

Figures are from run 35, the release run of 1.4 (clean checkout of commit `8576121`), on its final
database, which is the hand-off; the project's own checks ran in the same `make signoff`. Release
1.3's figures (run 33) are in brackets where they differ.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained input | 100 Mevents/s | 100.000 at COINC_TIME 32, every hit paired | sign-off run 35, bench (test=workload) |
| Lost events at full and partial load | 0, WINDOW_FULL 0 | 0 and 0 in both | bench, test=workload and test=partial |
| Neighbors within the coincidence time merged at the longest time (review row S2) | none unmerged | 0 unmerged, WINDOW_FULL 0 | sign-off run 35, goals |
| Lane words served after LANE_RESET | from the 16th lane cycle, none lost | every lane cycle from h+9 on served, LOST_EVENTS 0, at `WINDOW_DEPTH` 8 (chip) and 18 to 24 (core alone); core side released 36 core cycles after the request at depth 24 (bound 38), 20 at depth 8 (bound 22) [1.3: h+17 to h+20 lost at depth 24] | bench `lane_reset`; `make lane-reset-depth` |
| Trigger latency | at most 28 core cycles | 23 in the worst phase | bench, test=trigger and test=workload |
| Routed setup, all three modes | no negative slack | met at all three corners: 0 ns at a lockup latch's time borrowing (sign-off's worst item); shift output setup +0.291 ns at `out_frame` [+0.350 ns]; functional output setup +1.873 ns [+2.439 ns] | sign-off run 35, slack |
| Routed hold, all three modes | no negative slack | +0.133 slow, +0.082 typical, +0.044 ns fast [+0.141, +0.077, +0.051]; removal +0.193 ns in shift, +0.342 ns in func (fast) | sign-off run 35, slack |
| Size | about 32,000 logic cells | 34,611 (4,461 registers) [34,502 and 4,459] | sign-off run 35, size |
| Utilization | 53% at floorplan | 54.3% at floorplan (within the check's 2 points), 59.3% routed [53.1% at 1.2's floorplan, 59.7% routed] | floorplan check (CI of `ce93adc`); `make final-checks`, run 35 |
| Routing | no overflow, no violation | 0 router violations, 2,518,522 um of signal wire, none on TopMetal1 or TopMetal2 | sign-off run 35, routing and goals |
| Scan chains | 8, balanced within 5% | 557 to 558 flops each; shift passes on all 8 chains of the final netlist | `make final-checks`, run 35 |
| Flops behind clock gates | at least 90% | 96.1% (4,289 of 4,461) | `make final-checks`, run 35 |
| No unknown control output after reset | none | 0 of 3,407 samples | `make final-checks`, run 35 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 [27, 18]; survivors 25 and 103 proved to change no output of their unit | sign-off run 35, mutants; `make mutant-proofs` |
| Coverage | 90% lines and branches | 96.9% lines, 92.2% branches [92.0%] | sign-off run 35, coverage |
| Idle standard-cell power | at most 15% of full load | 12.7% of 19.54 mW (typical), 0.45 mW to spare [13.5% of 19.64 mW, 0.29 mW] | `make final-checks`, run 35 |
| Partial-load standard-cell power | at most 45% of full load | 43.4%, 0.32 mW to spare [44.0%, 0.19 mW] | `make final-checks`, run 35 |
| Chip power at full load | reported | 24.78 mW (clock 8.69, flops 6.47, pads 4.50, logic 4.00, macros 1.12) [24.90 mW] | sign-off run 35, power |
| Static IR drop per core rail | 1.6% at full load (2% at 1.25 x) | 0.54% VDD, 0.48% VSS at full load; 0.68% VDD and 0.61% VSS scaled to 1.25 x [0.57%, 0.50%; 0.72%, 0.63%] | sign-off run 35, ir; `make ir-maps` |
| Supply current density at 1.25 x full load | under 70% of the DC limit | 24.7% (Metal5, VSS) [25.3%] | `make current-density`, run 35 |
| Core clock skew and insertion | 0.5 ns skew, 2.5 ns insertion, slow corner | core_clk 1.40 to 3.57 ns over register and macro pins (2.18 ns) [1.42 to 3.80 ns], missed | `6_final_clocks.rpt`, run 35 |
| Clock-pin slew | 150 ps at typical | 125.75 ps, 0 of 4,466 pins over [131.59 ps] | sign-off run 35, clocks |
| Shift port skew | 1.2 ns | 0.875 ns [0.889 ns] | sign-off run 35, clocks |
| Electrical limits | none over | 0 pins over in every mode and corner | sign-off run 35, electrical |
| Clock gate enables at the gates' early clock | no negative slack | coarse gates and band clones +4.606 ns, macro port gates +2.216 ns, synthesis's gates +0.200 ns (slow) [+5.342 ns for coarse gates and clones, +1.183 ns for the others] | `runs/gate_enables.rst` from sign-off run 35 |
| BIST and bench on the final netlist | pass | 24 of 24 runs pass on both netlists, the directed tests included | sign-off run 35, gatesim |
| LVS | clean | 25 of 25 items pass | sign-off run 35, lvs |
| DRC and density | clean | 0 markers in the kit's main and density decks; extra rules left out | sign-off run 35, drc |
| Antenna | ratio 200 | clean | sign-off run 35, antenna |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL (`rtl/`, frozen, with
the changes listed in the specification's section RTL freeze), the testbench (`tb/`, cases in
`tests/cases/`, with the directed tests `lane_reset`, `trigger_reset` and `bist_clear`),
constraints for the `func`, `shift` and `bist` modes (`constraints/`), the flow from synthesis to a
filled, sealed GDS with a scripted ECO in four sessions on the routed database (`flow/`), the
project's own checks (`scripts/`), clean-checkout runs of the whole flow (runs 18, 21 to 30 and 33
to 35), and releases 1.2, 1.3 and 1.4. Release 1.4's hand-off views, built by `make signoff` in
`build/handoff/`, are the GDS, abstract LEF, Liberty at three corners each written in a session of
its own from sign-off's extraction of that corner, that extraction as each corner's SPEF, the
netlist, the SDC of each mode, the three workloads' power reports with their activity and SRAM
select counts, and the IR and current-density maps. Sign-off passes on run 35: setup and hold in
all three modes at all three corners, clocks (slew, port skew), electrical, crossings,
equivalence, RTL register matching, antenna, LVS, DRC, IR, power, the goals and, with
`--release`, the record; so do all of the project's own checks, and `signoff/pending` is empty.
Review rows S2 and S4 are closed by this RTL (`doc/design_review.rst`). The specification's Clock
distribution section describes the tree, and review rows D1 to D8, from a review of the clocking
sections with it, found no fault in the design; rows C1 to C17, from the review of the
clock-gating section, found none in the RTL. Review row S11 (placement by data flow) is closed,
not taken (`runs/placement_regions.rst`). `doc/integration.rst` gives the pads, bring-up order,
pin timing by mode (run 35) and the open items for chip integration.

Open:
- Clock distribution: the project's skew and insertion targets (0.5 and 2.5 ns) are missed:
  core_clk 1.40 to 3.57 ns (2.18 ns) on 1.4 and 1.42 to 3.80 ns (2.38 ns) on 1.3. Attempts: the
  trunk, one gate level and gate clusters of run 16 (`runs/clock_trunk.rst`), gate clones by band
  (runs 11 and 12), the balance of the ungated registers (run 23), and a distribution that builds
  both gate levels and their buffers itself (`make clock-distribution-trial`, trial cd21), which
  reaches 0.400 ns of skew at the tree stage (latest pin 3.13 ns) but reads idle 15.4% and partial
  load 46.4% there, against 14.3% and 44.5% for the flow's tree on the same RTL
  (`runs/clock_distribution.rst`). No trial meets both the clock and the power targets, and the
  chip keeps the tree that meets the power budgets.
- Power margins: on 1.4 idle 12.7% and partial load 43.4% of full load pass by 0.45 and 0.32 mW,
  just over the 0.3 mW by which two trees of one design have differed (1.3: 0.29 and 0.19 mW).
  The power split by clock gate (`runs/power_groups.rst`) and the trials before it
  (`runs/power_workloads.rst`, trial fo4 in `runs/release_1_2.rst`) are where the margins came
  from.
- Mutant survivors: 22, 25, 30 and 103 on this RTL (bars met at 27 of 30 and 19 of 20).
  `runs/mutant_survivors.rst` reads each: the clock-gate enable stuck open changes only power, and
  the gain adder mutant changes no gain that the chip can form (`model/gain_adder_mutant.py`);
  neither can be caught at the pins. The launch mux's test input (25, with `test_mode` static
  while `rst_n` is high) and the window's position write held open (103) are proved to change no
  output of their unit by `make mutant-proofs` (k-induction, each seen failing on a bad input).
  Sign-off still counts all four as survivors.
- The kit's extra DRC rules: sign-off's configuration leaves them out (`extra_rules = false`). One
  `signoff run --only drc` with them switched on (scratch configuration, `-j 4`, own `--out`) on
  run 35's filled GDS from 16:04: parts 1, 2, 3 and 5 ended with 0 markers (16:14 to 16:28), the
  main deck with only the 817 pad-frame markers that sign-off does not count, density 0; parts 0
  (front-end rules) and 4 (latch-up) were still running when it was stopped at 16:37, as on 1.1
  to 1.3, where they ran for over 5 hours (`runs/release_1_4.rst`). Not signed off.
- A trigger that rises after `rst_n` rises but before the core's first sample after its release
  (up to the third or fourth rising edge of `core_clk`) is neither accepted nor counted, since the
  core cannot tell it from one that rose while `rst_n` was low. The interface states this
  boundary.

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang), SymbiYosys with Yices, Verilator,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-checks, bench with mutants, the two mutant proofs, coverage, the LANE_RESET test at five window depths, placement with scan stitching and the floorplan check, trial global route, reset and clock-gate checks, and the signoff early run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the bench with mutants |
| `make mutant-proofs` | proofs that mutants 25 and 103 change no output of their unit, with bad inputs that must fail |
| `make lane-reset-depth` | the bench's `lane_reset` test on `cordoba_core` built at `WINDOW_DEPTH` 24, 22, 20, 18 and 8 |
| `make model` | reference model self-checks |
| `make vectors` | regenerates `tests/cases` from the model |
| `make synth`, `make floorplan`, `make place` | the flow, each stage saved under `build/flow` |
| `make global-route` | trial global route of the placed database |
| `make cts`, `make route`, `make eco`, `make finish` | clock tree, routing, the shift-mode hold stage and timing ECO on the routed database, and finish, outside CI |
| `make sealring`, `make metal-fill`, `make density` | seal ring, fill and the kit's density rules on the final GDS |
| `make routed-image`, `make clock-image` | pictures of the routed chip and of the core_clk distribution (`runs/routed.png` from run 35; 1.2's tree in `runs/clock_tree_run28.png`, 1.1's in `runs/clock_tree_run24.png`) |
| `make handoff` | hand-off views in `build/handoff` after a sign-off run: GDS, LEF, Liberty and SPEF of each corner from sign-off's extraction of that corner, netlist, SDC of each mode |
| `make signoff` | every stage from a clean checkout to the filled, sealed GDS, the full `signoff run`, the hand-off views, the picture and the project's own checks |
| `make xcheck-reset`, `make gated-share`, `make chip-report` | the project's own checks on the placed database |
| `make scan-shift`, `make power-ratio`, `make current-density`, `make ir-maps`, `make final-checks` | the project's own checks on the final database (current density and maps after a full sign-off run) |
| `make power-groups` | the power check's standard-cell power split by clock gate (after `make power-ratio`) |
| `make gate-enables` | setup at every clock gate's enable pin in each mode and corner, from the sign-off run (`runs/gate_enables.rst`) |
| `make clock-distribution-trial` | the designed two-level clock distribution (trial cd21) through the clock-tree stage of a variant |
| `make clock-trunk-trial` | clock trunk trial on a variant's placement, with `CLOCK_TRUNK_TRIAL=stock`, `trunk`, `folded` or `clustered` |
| `make early` | `signoff run --early` on the placed database |

`.ci/run` runs the same steps and prints a closing `N passed, N failed` line. Its runs on clean
clones of commit `8576121` (run 35's), `ce93adc` (release 1.4's records) and `077802a` with an
empty HOME passed 11 of 11 steps in 930 s, 808 s and 839 s (the first beside run 35, the second
beside a DRC run with the kit's extra rules). Release 1.3's functional ECO (`eco/`, its make targets and
`signoff/cordoba_chip_eco.toml`) runs at commit `d2a64eb`; this release is built from synthesis
and needs none of it, so it is outside `make` and CI.
`build/` is a scratch folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macro, clock gate, clock mux and synchronizer wrappers |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, case generator and its self-checks |
| `tests/cases/` | bench vectors generated by `model/gen_cases.py`, and the directed tests' description |
| `constraints/` | SDC for each mode |
| `flow/` | ORFS configuration and the Tcl flow library |
| `scripts/` | the project's own checks |
| `formal/` | miters of the mutant proofs |
| `signoff/` | sign-off configuration, release 1.3's ECO configuration, their shared settings and the specification's locked limits |
| `eco/` | release 1.3's functional ECO, which runs at commit `d2a64eb`: RTL and bench patches, netlist swap, database edit, make targets |
| `doc/` | specification, interface, review table, integration notes, flow notes |
| `runs/` | run table, run records, layout picture |
