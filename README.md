# Cordoba-TDI

Cordoba-TDI is a photon-counting TDI processor for a CdTe X-ray line-scan module. One chip serves
a 64-column, 8-row sensor segment. It takes events from two 10-bit DDR lanes, calibrates them,
merges charge shared between neighboring pixels, counts hits per pixel in four energy bins,
corrects the counts for dead time and integrates each object line over the eight rows. Finished
lines leave with a CRC-16 on an 8-bit DDR output lane. The chip is one flat design in IHP SG13G2:
64 pads, eight SRAM macros, about 32,000 standard cells and a 115 MHz core clock.

![Routed chip](runs/routed.png)

Release 1.2 is **signed off**: run 28, its release run, is one `make signoff` of commit `3bf86ab`
from a clean checkout with an empty `build/` and nothing copied in, every stage from synthesis to
the filled, sealed GDS, the hand-off views, the full `signoff run` in all three modes at the slow,
typical and fast corners, and the project's own checks, in 161 minutes at 7 threads. It ended
**SIGNOFF PASS** with 29 checks passing (frozen, rebuilt, levels and faults not applicable, and
record, since the run renewed the recorded figures for the changed design), `signoff run
--release` on the same build ended SIGNOFF PASS with 30 checks, record included, and every one of
the project's own checks passes, the power ratio for the first time (`runs/release_1_2.rst`,
`doc/release.rst`). `make signoff` exited with status 0. The project's clock skew and insertion
targets are still missed, and the power ratios pass by less than the 0.3 mW by which two trees of
one design have differed; both are listed below.

Release 1.3 is **not released yet**: it is 1.2 with the coincidence window's fix for review row
S2 (13 entries instead of 8, so that no legal input fills the window, and one unmasked FIFO
term), made as a functional ECO on 1.2's routed database (`eco/`, `signoff/cordoba_chip_eco.toml`,
`runs/window_eco.rst`). The patched RTL passes the bench with the new S2 case (0 unmerged
neighbors, WINDOW_FULL 0; on 1.2's RTL the same case leaves 149 neighbor pairs unmerged), the
mutant bars and a design review (rows W1 to W11). After four attempts that missed, the ECO's fifth
layout (run 32, ECO stages of `08a950b` on run 30's build of 1.2) passes every check of the ECO's
sign-off configuration: its sign-off run at `8093cb8` failed only on the pending row that it no
longer needed, removed in `5652c63`, and `signoff run --release` on the same build at
`5652c63` ended **SIGNOFF PASS** with 31 checks (1.2's configuration there: SIGNOFF PASS with
`--release`, 30 checks). Every own check passes on it.
The release run, one `make signoff` from a clean checkout that builds 1.2 and the ECO together,
has not been made, so 1.2 stays the release and the hand-off; run 32's ECO views
(`build/handoff_eco`) are the candidate for 1.3. The before-and-after table against 1.2 is in
`runs/window_eco.rst`: 34,502 logic cells and 4,459 registers, the window loop +1.087 ns at the
slow corner (1.2: +0.122 ns), hold +0.051 ns fast, 24.90 mW at full load (1.2: 23.81 mW), idle
13.5% and partial load 44.0% of 19.64 mW.

Against 1.1 (run 26), 1.2 lays out the counter, time reference and merge enables of `846db3f`, a
clock tree with 300 um stages whose over-fanout buffers are split and whose delay strings end in a
buffer (`c967af4`, `6aae45d`), and a power check that gives 97.5% of the pins their simulated
activity (93.9% before). Chip power at full load falls from 30.08 to 23.81 mW, and partial load
from 48.6% to 44.4% of full load.

## Targets

Layout and sign-off figures are from run 28, the release run of 1.2 (clean checkout of commit
`3bf86ab`, RTL `846db3f`), unless the row says otherwise; the project's own checks ran in the same
`make signoff` on its final database.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained input | 100 Mevents/s | 100.000 at COINC_TIME 32, every hit paired | bench, test=workload |
| Lost events at full and partial load | 0, WINDOW_FULL 0 | 0 and 0 in both | bench, test=workload and test=partial |
| Trigger to first count word | at most 28 core cycles | 23 in the worst phase | bench, test=trigger and test=workload |
| Routed setup, all three modes | no negative slack | met at all three corners: 0 ns at a lockup latch's time borrowing (sign-off's worst item); worst flip-flop +0.122 ns at the slow corner in func and BIST (`event_energy[6]` to `entry_old[5]`, the window's loop); shift output setup +0.386 ns at `out_frame` | sign-off run 28, slack |
| Routed hold, all three modes | no negative slack | +0.173 slow, +0.081 typical, +0.050 ns fast in every mode; removal +0.254 ns in shift | sign-off run 28, slack |
| Size | about 32,000 logic cells | 32,244 (4,259 registers) | sign-off run 28, size |
| Utilization | 53% at floorplan | 53.1% at floorplan, 57.9% routed | floorplan check (CI of `3bf86ab`) and `make chip-report`, run 28 |
| Routing | no overflow, no violation | 0 router violations, 2,317,295 um of signal wire, none on TopMetal1 or TopMetal2 | sign-off run 28, routing and goals |
| Scan chains | 8, balanced within 5% | each led by a falling-edge lane flop, 5 lockup latches; shift passes on all 8 chains of run 28's netlist | floorplan check; `make scan-shift`, run 28 |
| Flops behind clock gates | at least 90% | 96.0% (4,087 of 4,259) | `make gated-share`, run 28 |
| No unknown control output after reset | none | 0 of 3,407 samples | `make xcheck-reset`, run 28 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20; mutants 25 and 106 proved to change no output of their unit | sign-off run 28, mutants; `make mutant-proofs` |
| Coverage | 90% lines and branches | 96.9% lines, 92.2% branches | sign-off run 28, coverage |
| Idle standard-cell power | at most 15% of full load | 14.1% of 18.53 mW (typical), 0.17 mW to spare | `make power-ratio`, run 28 |
| Partial-load standard-cell power | at most 45% of full load | 44.4%, 0.12 mW to spare (1.1: 48.6%) | `make power-ratio`, run 28 |
| Chip power at full load | reported | 23.81 mW (clock 8.56, flops 6.35, pads 4.50, logic 3.27, macros 1.12; 1.1: 30.08 mW) | sign-off run 28, power |
| Static IR drop per core rail | 1.6% at full load (2% at 1.25 x) | 0.55% VDD, 0.49% VSS at full load; 0.69% VDD and 0.61% VSS scaled to 1.25 x | sign-off run 28, ir; `make ir-maps`, run 28 |
| Supply current density at 1.25 x full load | under 70% of the DC limit | 23.7% (Metal5, VSS) | `make current-density`, run 28 |
| Core clock skew and insertion | 0.5 ns skew, 2.5 ns insertion, slow corner | core_clk 1.41 to 3.74 ns over register and macro pins (2.32 ns), missed; picture `runs/clock_tree_run28.png` | `6_final_clocks.rpt`, run 28 |
| Clock-pin slew | 150 ps at typical | 132.77 ps at `u_line_proc.y3[2]`, 0 of 4,264 pins over (run 27: 192.26 ps) | sign-off run 28, clocks |
| Shift port skew | 1.2 ns | 0.865 ns (1.1: 0.997 ns) | sign-off run 28, clocks |
| Electrical limits | none over | 0 pins over in every mode and corner (run 27: 15 clock buffers at fanout 16) | sign-off run 28, electrical |
| Clock gate enables at the gates' early clock | no negative slack | coarse gates and band clones +4.924 ns, synthesis gates +1.122 ns (slow) | `runs/gate_enables.rst` from sign-off run 28 |
| BIST and bench on the final netlist | pass | 24 of 24 runs pass on both netlists | sign-off run 28, gatesim |
| LVS | clean | 25 of 25 items pass | sign-off run 28, lvs |
| DRC and density | clean | 0 markers in the kit's main and density decks; extra rules left out (4 of their 6 parts 0 markers on the 1.2 GDS, 2 unfinished) | sign-off run 28, drc |
| Antenna | ratio 200 | clean | sign-off run 28, antenna |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL (`rtl/`, frozen, with
the changes listed in the specification's section RTL freeze), the testbench (`tb/`, cases in
`tests/cases/`, locked beside the limits), constraints for the `func`, `shift` and `bist` modes
(`constraints/`), the flow from synthesis to a filled, sealed GDS with a scripted ECO in four
sessions (`flow/`), the project's own checks (`scripts/`), clean-checkout runs of the whole flow
(runs 18, 21 to 29), and release 1.2 with the hand-off views that `make signoff` builds in
`build/handoff/`: the GDS, abstract LEF, Liberty at three corners each written in a session of its
own, the netlist, SPEF per corner, the SDC of each mode, the three workloads' power reports with
their activity and SRAM select counts, and the IR and current-density maps. Sign-off passes on run
28: setup and hold in all three modes at all three corners, clocks (slew, port skew), electrical,
crossings, equivalence, RTL register matching, antenna, LVS, DRC, IR, power, the goals and the
record; so do all of the project's own checks, and `signoff/pending` is empty. The specification's
Clock distribution section describes the tree, and review rows D1 to D8 of
`doc/design_review.rst`, from a review of the clocking sections with it, found no fault in the
design. Rows C1 to C17, from the review of the clock-gating section, found none in the RTL. Review
row S11 (placement by data flow) is closed, not taken (`runs/placement_regions.rst`). The
functional ECO of release 1.3 (`eco/`) closes its layout: run 32's ECO database passes the ECO
configuration's sign-off with `--release` and every own check, and its hand-off views are in
`build/handoff_eco`; its release run is still open (below).
`doc/integration.rst` gives the pads, bring-up order, pin timing by mode (run 28) and the open
items for chip integration.

Open:
- Power margins: idle 14.1% and partial load 44.4% of full load pass by 0.17 and 0.12 mW, less
  than the 0.3 mW by which two trees of one design have differed. Before 1.1 three gating changes
  were tried (`runs/power_workloads.rst`); after 1.1 the split by clock gate
  (`runs/power_groups.rst`) led to the enables of `846db3f`, and the tree's 300 um stages took
  2.9 mW off full load. Smaller clock buffers (trial fo4: the builder sizes each tree after its
  `sg13g2_buf_16` root) take 2.9 mW more off full load at the tree stage but barely widen the
  margins, and their routed run (run 29) failed sign-off on one clock pin at 158.64 ps and one
  macro output at 66.2 fF (`runs/release_1_2.rst`).
- Clock distribution: the project's skew and insertion targets (0.5 and 2.5 ns) are missed:
  core_clk 1.41 to 3.74 ns (2.32 ns). Attempts: the trunk, one gate level and gate clusters of run
  16 (`runs/clock_trunk.rst`), gate clones by band (runs 11 and 12), the balance of the ungated
  registers (run 23), and a distribution that builds both gate levels and their buffers itself
  (`make clock-distribution-trial`, trial cd21), which reaches 0.400 ns of skew at the tree stage
  (latest pin 3.13 ns) but reads idle 15.4% and partial load 46.4% there, against 14.3% and 44.5%
  for the flow's tree on the same RTL (`runs/clock_distribution.rst`). No trial meets both the
  clock and the power targets, and the chip keeps the tree that meets the power budgets.
- Mutant survivors, the same five since commit `d4edd36` (bars met at 27 of 30 and 18 of 20).
  `runs/mutant_survivors.rst` reads each: the gain adder mutant changes no gain that the chip can
  form (`model/gain_adder_mutant.py`), the BIST collar hold bit is redundant with the counter's own
  hold, and the clock-gate enable stuck open changes only power; none of the three can be caught
  at the pins. The launch mux's test input (mutant 25, with `test_mode` static while `rst_n` is
  high) and the `coinc_window` energy write of entry 3 (mutant 106) are proved to change no output
  of their unit by `make mutant-proofs` (k-induction, each seen failing on a bad input; mutant 25
  in functional and in test mode, which its earlier miter did not reach). Sign-off still counts
  all five as survivors.
- The kit's extra DRC rules: sign-off's configuration leaves them out (`extra_rules = false`). One
  `signoff run --only drc` with them switched on (`-j 4`) on the 1.2 GDS from 08:19: the extra
  parts 1, 2, 3 and 5 ended with 0 markers (08:37 to 09:00), the main deck with only the 817
  pad-frame markers that sign-off does not count, density 0; parts 0 (front-end rules from NW.a
  on) and 4 (the latch-up rules LU.c and LU.c1) were still running at 09:18, as on 1.1's layout
  after 5 h 05 min (`runs/release_1_2.rst`). Not signed off.
- Review row S2 in the signed-off release: 1.2 forces out an entry at the longest coincidence
  time with unmerged hits in every lane cycle (WINDOW_FULL counts it). The fix is release 1.3's
  ECO. Attempts 1 to 3 missed the window loop's or a status counter's setup (by 1.18, 1.13 and
  0.24 ns after the routed round, on long nets extracting at twice their estimate and on a string
  of 32 buffers that the resizer left); attempt 4 met timing but failed sign-off on the new clock
  gates' leaf fanout (up to 13, limit 8), the power workload's name and one Metal2 notch; attempt 5
  (run 32) passes. Open: the release run of 1.3 (one `make signoff` from a clean checkout), and
  with it the README's targets table and hand-off for 1.3.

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
| `make gate-enables` | setup at every clock gate's enable pin in each mode and corner, from the sign-off run's reports (`runs/gate_enables.rst`) |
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
mutant 102) clean clones of `062ba5b`, `8ca0578`, `5652c63` and `790fce1` passed 13 of 13 in
1,337 s, 1,507 s, 1,058 s and 1,039 s (the first three while a layout or sign-off run shared the
machine); the patched copy's mutants do not fit in CI and run in `make signoff` (the ECO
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
